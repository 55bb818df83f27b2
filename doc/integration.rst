Integration notes
=================

Fulmar-STE is delivered as the hardened top ``ste_top``, 477.36 x 238.68 um,
which holds four placed copies of the hardened lane ``ste_lane`` in a row on
its south edge and four line-buffer SRAMs under its north edge. You connect
it to the image rectifier, the memory fabric, the AXI4-Lite interconnect and
the chip's clock controller, and you feed its power grid from bumps on M9.
The ports and registers are described in the interface description, and the
stream orders in the specification.

The figures on this page come from the release 1.4 run (record "The top's
buffer ECO with a margin, and the top signed off" in ``runs/``), in which
both levels are signed off. The last section lists what is open.

Corners
-------

.. list-table::
   :header-rows: 1

   * - corner
     - supply
     - temperature
     - used for
   * - SS
     - 0.63 V
     - 100 C
     - setup and hold
   * - TT
     - 0.70 V
     - 25 C
     - power, port skew, hold
   * - FF
     - 0.77 V
     - 0 C
     - hold

Every check adds 5% of on-chip variation (10% on the SRAMs), 33 ps of setup
uncertainty and 8 ps of hold uncertainty. One set of extraction rules serves
every corner.

Ports
-----

Signals enter and leave on M4 on the west and east edges and on M5 on the
north edge, at least two tracks apart. The south edge has no signal pins.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - pins
     - side
   * - clock
     - ``clk``
     - 1
     - west, 118 to 122 um up, level with the lanes' clock gates
   * - core reset
     - ``rst_n``
     - 1
     - west
   * - left and right images (AXI4-Stream in)
     - ``s_left_*``, ``s_right_*``
     - 136
     - west
   * - plane rows and returned up rows (AXI4-Stream in)
     - ``s_plane_*``
     - 71
     - west
   * - winners (AXI4-Stream out)
     - ``m_plane_*``
     - 71
     - west
   * - registers (AXI4-Lite) and their reset
     - ``s_axil_*``
     - 113
     - north
   * - interrupt
     - ``irq``
     - 1
     - north
   * - register clock enable
     - ``lite_clk_en``
     - 1
     - north
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - 42
     - east

Every output comes from a register next to its pin, except
``scan_out[19:4]``, which is the lanes' scan output gated by ``test_mode``,
and the constant outputs below.

.. list-table::
   :header-rows: 1

   * - ports
     - state
     - reason
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - constant 0
     - every register access completes with OKAY
   * - ``m_plane_tdata[63:55]``, ``m_plane_tdest[2]``
     - 0 on every beat
     - a winner fills bits 54:0, and TDEST names one of four lanes
   * - ``s_left_tlast``, ``s_right_tlast``, ``s_plane_tlast``
     - not read
     - rows are counted from the configured width
   * - ``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]``
     - not read
     - the registers are 32-bit words
   * - ``s_axil_awprot``, ``s_axil_arprot``
     - not read
     - every access has the same rights

Clocks
------

Drive ``clk`` at 900 MHz (1,111 ps) from the chip's core clock. The block's
clock tree starts at the pin. The mean arrival of ``clk`` at the top's
port registers is 735.3 ps at SS, 552.4 ps at TT and 448.9 ps at
FF, and that of ``lite_clk`` 726.4, 537.4 and 430.5 ps. The
port budgets below count from these arrivals, so your clock must reach the
registers that talk to the block's ports that much earlier than the block's
pin.

Drive ``lite_clk_en`` from the clock controller in the ``clk`` domain. It
must be high in the ``clk`` cycle that starts at each rising edge of the
AXI4-Lite master's 450 MHz clock and low in the cycle after. The block gates
``clk`` with a registered copy of the enable. If the enable is high in the
cycle that starts at ``clk`` edge 0, the block's ``lite_clk`` rises at edge
2, together with the master's next rising edge, and the AXI4-Lite ports
follow the master's phase. An enable one cycle later puts ``lite_clk`` in
antiphase to the master, and the master can then repeat a write that the
block has already taken.

In shift mode, run ``clk`` at 100 MHz.

Resets
------

Both resets are synchronous and active low. Hold ``rst_n`` for at least 16
``clk`` cycles. Hold ``s_axil_aresetn`` for at least 16 ``clk`` cycles with
``lite_clk_en`` toggling, which gives the register interface eight
``lite_clk`` edges.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - The frame is aborted, every stream's TREADY and TVALID are held low and every lane clock gate is opened. The registers stay readable and report the core in reset.
   * - ``s_axil_aresetn`` alone
     - The registers return to their reset values and the AXI4-Lite ready and valid outputs are held low. A running frame finishes, and its completion is not reported.
   * - both
     - Both of the above.

After a core reset alone, the stream inputs stay not ready until software
writes the next start. The fabric must abandon the aborted frame before that
start, because it may be waiting for winners that the block will never send. A
source can keep a beat that it held on TVALID during the reset. A source whose
first beat of the aborted frame has moved, or was on TVALID at the edge where
the reset came, can even go on with the rest of that frame, which the block
drops. Any other source drops the rest of that frame. The block drops every beat of a stream until
the one with TUSER high, at a cost of at most one cycle a beat.

Streams
-------

Set TUSER on the first beat of every frame on ``s_left``, ``s_right`` and
``s_plane``. The fabric must return the winners of pass rows 3, 7, 11 and so
on, which leave on ``m_plane_*``, as up rows on ``s_plane_*`` with TDEST 4,
within ``(W - 10) * 48`` cycles of their output, counted from the plane
output's handshake of the later winner of an up beat to that beat's handshake
on the plane input, to keep lane 0 from stalling. It must never reorder the plane input, and it may read a plane only
after its latest write has completed, including where the pass order
reverses and for lane 0's up row, because the block cannot tell a stale plane
from a new one. The block stalls but loses no data when a stream is slow.
The beat orders are given in the specification.

Port budgets
------------

The block assumes that each input arrives, and each output is taken, within
the budget below after the mean clock arrival given under Clocks. Hold
assumes 0 ps outside at every port. The inputs are timed with a ``BUFx4``
driver and the outputs with a 4 fF load, and every pin is held to a
transition of 320 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block, func mode
     - outside the block, shift mode
   * - ``s_left_*``, ``s_right_*``
     - ``clk``
     - 444 ps of 1,111
     - 3,000 ps of 10,000
   * - ``s_plane_*``, ``m_plane_*``
     - ``clk``
     - 555 ps of 1,111
     - 3,000 ps of 10,000
   * - ``s_axil_*``, ``irq``
     - ``lite_clk``, two ``clk`` cycles
     - 1,000 ps of 2,222
     - 3,000 ps of 10,000
   * - ``rst_n``, ``lite_clk_en``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 555 ps of 1,111
     - 3,000 ps of 10,000

The constraints that the hand-off writes for each mode state these budgets
against the register clock pin nearest the mean arrival. They serve with the
block's netlist or database, not with its Liberty view.

Power grid and bumps
--------------------

The block has one supply, VDD, and its ground, VSS. Its rails run on M1 and
M2 and its straps on M5 to M9. M8 straps are 2.0 um wide on an 8 um pitch and
M9 straps 1.6 um wide on a 25 um pitch. The chip feeds M9 through 16 um
bumps. The drop analysis feeds each bump at nine points 2 um apart along the
strap under it. ``make bump-sources`` writes these points from the top's
grid and fails unless they equal the ones in the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps
     - bump centres x (um)
     - bump centres y (um)
   * - VDD
     - 50
     - 9.632 + 50 i, i = 0 to 9
     - 19.34 + 50 j, j = 0 to 4
   * - VSS
     - 36
     - 31.432 + 50 i, i = 0 to 8
     - 44.34 + 50 j, j = 0 to 3

The block's static drop must stay within 2% of the supply on each rail,
shared out as 1.7% at the top and 0.3% inside each lane. The analysis is
static, with ideal supplies at the bump points, so the package and the
chip's own grid come on top. It rests on the SRAMs' typical-only power, so
the figures are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - share
   * - top
     - 1.42%
     - 1.59%
     - 1.7%
   * - lane
     - 0.19%
     - 0.18%
     - 0.3%

Power
-----

.. list-table:: Standard-cell power, TT
   :header-rows: 1

   * - run
     - all standard cells
     - of which clock network
   * - workload
     - 25.6177 mW
     - 10.3849 mW
   * - idle, clocks running between frames
     - 3.3154 mW
     - 2.6642 mW

The workload is a 64 x 32 frame with 24 disparities, 152,074 cycles. The
idle run draws 12.94% of the workload's standard-cell power
(``make idle-power``). Sign-off's power analysis of the top in the same
workload at TT gives 156.8 mW in all. Of that, 118.8 mW is
the four lanes (29.69 mW each, SRAMs included), and the rest of the
macros' power is the four line-buffer SRAMs. The SRAMs' power
comes from their typical-only views, so every power figure that includes
them is an estimate.

Scan and test
-------------

Scan is full and muxed. There are 20 chains: the top's own four on
``scan_in[3:0]`` and ``scan_out[3:0]``, and lane ``k``'s four on
``scan_in[4k+7:4k+4]`` and ``scan_out[4k+7:4k+4]``. In shift mode hold
``test_mode`` and ``scan_en`` high, which opens every clock gate, and run
``clk`` at 100 MHz. In func mode hold both low. The lanes' chains reach the
test ports only while ``test_mode`` is high. The shift constraints that the
hand-off writes hold ``scan_en`` at 1 and leave ``test_mode`` free, because
a timer passes no clock edge through a clock gate whose test enable is held
at 1. Keep it free in your own shift mode too, so that every scan path and
the scan ports are timed.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - output
   * - top chains 0, 1, 2
     - 1,068 each
     - inverted
   * - top chain 3
     - 1,066
     - not inverted
   * - lane chains 0, 1, 2, in every lane
     - 1,158 each
     - not inverted
   * - lane chain 3, in every lane
     - 1,155
     - inverted

The scan flops have only an inverting output, so whether a chain inverts
depends on the inverters in its path. ``make scan-shift`` traces every chain
in the final netlists and shifts a pattern through each in a simulation.

Cells and models
----------------

Every standard cell comes from the approved cell list, which
``scripts/approved_cells.py`` writes at build time from the installed
Liberty files into ``build/cells``. It drops every xp33 drive, every AND-OR
and OR-AND cell with three or more transistors in series in its pull-up or
pull-down, and every SLVT flop, latch and clock gate. The hand-off copies the
list and the script. The final netlists of both levels contain no dropped cell and no SLVT
cell (``scripts/check_cells.py``).

The SRAMs have a typical view only: ``fakeram7_256x256`` at the top and
``fakeram_256x128`` and ``fakeram_256x64`` in the lanes. Sign-off times them
at every corner with 10% of derate, and every timing, power and drop figure
that rests on them is an estimate. They have no layout in the kit, so the GDS
holds their abstracts only.

Views
-----

``make handoff`` writes the views into ``build/handoff`` without rebuilding
any stage that is current: the top's GDS with the lanes merged, its LEF
abstract (pins, obstructions to M7, power pins on M8 and M9), Liberty at SS,
TT and FF with an early view for hold at each, the Verilog netlists of both levels, SPEF of both levels at each
corner, the constraints of each mode, both OpenROAD databases and the cell
list with its script. ``MANIFEST.txt`` gives the commit and a checksum of
each view.

Each corner has two Liberty views. ``ste_top_CORNER.lib`` gives each output
its clocked and combinational arcs at the latest arrival, and
``ste_top_CORNER_early.lib`` the same arcs at the earliest arrival. Read the
first for setup and the second for hold, for example ``read_liberty -min``.
The tool that writes the model, ``write_timing_model``, leaves the derates
out and fell short of the real arrival on long port nets, so the hand-off
measures the ports again (``scripts/handoff_ports.tcl``) and writes the
figures into both views:

* Each input's setup and hold check is measured with the sign-off derates
  (5% on cells and wires, 10% on the SRAMs), as the data's arrival at the
  capturing register or lane pin less its clock latency plus the library
  check, with an ideal input edge and no clock uncertainty. A derate that
  you apply does not reach these checks, so they carry the block's own.
* Each output arc is measured without derates at output loads of 1, 4, 8,
  16, 32, 64 and 128 fF, one session for each load, and written as a table
  over the output pin's capacitance in the view plus that load, which is how
  a timer indexes it. Apply your own derates to these arcs.
* Paths through the lanes are timed with lane views whose output arcs are
  measured the same way on the lane's sign-off parasitics, with an early
  lane view for the earliest arrivals.

``make handoff-liberty-check`` times the views in a wrapper and both levels
flat with their sign-off SPEF, each with an ideal clock edge, a 4 fF load
and the sign-off derates, and compares every port's worst setup and hold
slack. On the views of the release 1.4 run, 8 port checks at each of SS,
TT and FF differ by more than 5 ps, all at setup on the first and the last
scan output of each lane (``scan_out[4]``, ``[7]``, ``[8]``, ``[11]``,
``[12]``, ``[15]``, ``[16]`` and ``[19]``), where the view is pessimistic
by up to 11.7 ps at SS. On the release 1.1 views, where only the first
outputs differed, each was found to leave a lane's chain through a small
buffer onto a wire that crosses the lane's pin, which a Liberty view lumps
at the pin. The last outputs were not analysed. Every other
port agrees within 0.1 ps. Time the
block flat with the netlists and SPEF where your margins are thin.

What is open and what was not checked
-------------------------------------

Both levels are signed off by the sign-off command. One item is open
(``signoff/pending``): the Liberty views differ from flat timing at eight
scan outputs, as described under Views.

These were not checked, or only in part:

* Equivalence and the RTL comparison ran with ``scan_en`` and ``test_mode``
  low, and do not compare ``scan_out``. Hold on the scan chains rests on
  static timing in shift mode, and no simulation with SDF delays was run.
* DRC ran on 231 of 1,152 of the top's windows and
  36 of 132 of the lane's, drawn at random. Markers of the rules
  that stock blocks break too are not judged.
* The kit has no LVS deck and no antenna rules. LVS traced the metal and
  vias to the cells' pins and extracted no devices, and at the top it did
  not look inside the lanes.
* The drop analysis is static, and power leaves out glitches.
* Crossings were not searched in shift mode.
