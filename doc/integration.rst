Integration notes
=================

Fulmar-STE is delivered as the hardened top ``ste_top``, 477.36 x 238.68 um,
which holds four placed copies of the hardened lane ``ste_lane`` in a row on
its south edge and four line-buffer SRAMs under its north edge. You connect
it to the image rectifier, the memory fabric, the AXI4-Lite interconnect and
the chip's clock controller, and you feed its power grid from bumps on M9.
This page lists what the chip must provide and what the block assumes. The
ports and registers are described in the interface description, and the
stream orders in the specification.

Unless a table says otherwise, the figures on this page come from run B of
``runs/2026-12-24-top-global-route.rst``: the top built with the flow of
``78f25dc`` on the lane of the clean rebuild at ``f25443b``. That top is not
signed off (see the last section).

Ports
-----

Every output is registered at its pin. Signals enter and leave on M4 (west
and east edges) and M5 (north edge), at least two tracks apart.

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
   * - plane rows in (AXI4-Stream in)
     - ``s_plane_*``
     - 71
     - west
   * - winners out (AXI4-Stream out)
     - ``m_plane_*``
     - 71
     - west
   * - register interface (AXI4-Lite) and its reset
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

The south edge has no signal pins. ``s_left_tlast``, ``s_right_tlast`` and
``s_plane_tlast`` are not read, because rows are counted from the configured
width.

Clocks
------

Drive ``clk`` at 900 MHz (1,111 ps) from the chip's core clock. The block's
clock tree starts at the pin, and the mean arrival of ``clk`` at the top's
registers is 822.5 ps at SS, 607.6 ps at TT and 487.3 ps at FF. Every port
budget below counts from that mean arrival, so your clock tree must deliver
the edge that launches or captures at the block's ports that much earlier at
the pin.

Drive ``lite_clk_en`` from the clock controller in the ``clk`` domain, high
in the ``clk`` cycle that starts at each rising edge of the AXI4-Lite
master's 450 MHz clock and low in the cycle after. The block gates ``clk``
with a registered copy of ``lite_clk_en``, so its internal ``lite_clk``
rises two ``clk`` edges after the cycle that enabled it, together with the
master's next rising edge. The AXI4-Lite ports then follow the master's
phase. An enable one cycle later puts ``lite_clk`` in antiphase to the
master, and the master can then repeat a write that the block has already
taken.

In shift mode, run ``clk`` at 100 MHz.

Resets
------

Both resets are synchronous and active low, and each must be held for at
least 16 ``clk`` cycles with ``lite_clk_en`` toggling.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
     - what the stream partners must do
   * - ``rst_n`` alone
     - aborts the frame, holds every TREADY and TVALID low, opens every lane clock gate; registers stay readable and report the core in reset
     - The fabric must abandon the aborted frame before software writes the next start. A source can keep a beat that it held on TVALID during the reset, because the block drops every beat until the one with TUSER high.
   * - ``s_axil_aresetn`` alone
     - returns the registers to their reset values and holds the AXI4-Lite ready and valid outputs low; a running frame finishes, and its completion is not reported
     - none
   * - both
     - both of the above
     - as for ``rst_n``

Set TUSER on the first beat of every frame on ``s_left``, ``s_right`` and
``s_plane``. The fabric must return the winners of pass rows 3, 7, 11 and so
on from ``m_plane_*`` within ``(W - 10) * 48`` cycles of their output to keep
lane 0 from stalling, and it must never reorder the plane input. It may read
a plane only after its latest write has completed, including where the pass
order reverses and for lane 0's up row, because the block cannot tell a
stale plane from a new one. The block stalls but loses no data when a
stream is slow.

Port budgets
------------

The block assumes that each input arrives, and each output is taken, within
the budget below after the mean clock arrival given under Clocks. Hold
assumes 0 ps outside at every port. The inputs are timed with a ``BUFx4``
driver and the outputs with a 4 fF load.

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

The constraints that the hand-off writes for each mode (``make handoff``)
state these budgets as plain SDC around the block.

Power
-----

The block has one supply, VDD at 0.7 V nominal, and VSS. The core's grid
runs on M1 to M7 and its straps on M8 (2.0 um wide, 8 um pitch) and M9
(1.6 um wide, 25 um pitch). The chip feeds it through 16 um bumps on a
50 um pitch for each rail: VDD bumps on the M9 straps at x = 9.632 um plus
multiples of 50 um, VSS bumps at x = 31.432 um plus multiples of 50 um,
each rail's rows 50 um apart. The feed points that the drop analysis uses
are written by ``make bump-sources`` from the top's grid.

Of the chip's 2% static drop, the block uses at most 1.7% at the top and
0.3% inside each lane. The top read 1.43% on VDD and 1.59% on VSS, and the
lane 0.19% in the clean rebuild at ``f25443b``.

.. list-table::
   :header-rows: 1

   * - run
     - standard cells
     - of which clock network
   * - workload (a full frame, TT)
     - 25.868 mW
     - 10.473 mW
   * - idle (clocks running between frames, TT)
     - 3.309 mW
     - 2.659 mW

The idle run draws 12.8% of the workload's standard-cell power
(``make idle-power``). Sign-off's power analysis of the same top gives
157.0 mW in all, of which 153.2 mW is in the SRAMs, whose models are
typical-only, so that figure is an estimate.

Scan and test
-------------

Scan is full and muxed. There are 20 chains: the top's own four on
``scan_in[3:0]`` and ``scan_out[3:0]``, and four in each lane on
``scan_in[4k+7:4k+4]`` and ``scan_out[4k+7:4k+4]`` for lane ``k``. In
shift mode, hold ``test_mode`` and ``scan_en`` high, which also opens every
clock gate. In func mode, hold both low. The lanes' chains reach the test
ports only while ``test_mode`` is high.

.. list-table::
   :header-rows: 1

   * - chains
     - length
     - output
   * - top chains 0, 1, 2
     - 1,067 flops each
     - inverted
   * - top chain 3
     - 1,066 flops
     - not inverted
   * - lane chains 0, 1, 2 (each lane)
     - 1,158 flops each
     - not inverted
   * - lane chain 3 (each lane)
     - 1,155 flops
     - inverted

Chain lengths come from ``make scan-shift``, which traces every chain in the
final netlists. The scan flops have only an inverted output, so a chain
inverts once for every inverting stage, as the table shows.

Cells and models
----------------

Every standard cell comes from the approved cell list, which
``scripts/approved_cells.py`` writes at build time from the installed
Liberty files (``build/cells/approved.txt`` and ``dont_use.txt``, copied to
the hand-off). It drops xp33 drives, AOI and OAI cells with three devices in
series, and SLVT flops, latches and clock gates. The final netlists contain
no dropped cell and no SLVT cell.

The SRAMs (``fakeram7`` models) have a typical view only. Sign-off times
them at every corner with 10% of derate in place of 5%, and their power and
timing figures are estimates.

Views
-----

``make handoff`` writes the views into ``build/handoff``: the top's GDS with
the lanes merged, its LEF abstract (pins, obstructions to M7, power pins on
M8 and M9), Liberty at SS, TT and FF, the Verilog netlists of both levels,
SPEF of both levels at each corner, the constraints of each mode, both
OpenROAD databases and the cell list. ``MANIFEST.txt`` gives the commit and
a checksum of each view.

The Liberty views carry no on-chip variation, because the tool that writes
them leaves the derates out, so apply your own 5% to the block as you do to
your logic. Each output has a single delay arc, taken from its latest path.
Its early path is up to 46.9 ps (SS) and 21.6 ps (FF) faster, so time hold
at a receiver of the block's outputs with the flat netlists and SPEF, or
allow that margin. ``make handoff-liberty-check`` compares the views with
flat timing port by port (``runs/2026-12-25-liberty-views.rst``).

What was not checked
--------------------

The top in these views is not signed off:

* Setup misses by 42.1 ps at SS at 11 clock-gate enables inside the top,
  hold by 4.6 ps at FF at ``s_right_tdata[62]``, and the port registers'
  clock skew reaches 71.1 ps at SS against a limit of 55.6 ps. The top's
  register tree runs late on long branches.
* Flat timing of both levels misses at SS and FF, and top scan chain 2
  gives its first bit one cycle early in simulation.
* The SRAM models have no layout, so their contents are not in the GDS and
  DRC and LVS see only their abstracts.
* Signal integrity, electromigration and dynamic drop were not analysed.
