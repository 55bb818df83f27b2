Lane signed off, top scan ports, gate copies and repair after the re-route
=========================================================================

This record covers the runs behind commits ``0ebf216`` to ``436b36c``. The
lane was built from placement with the flow of ``0ebf216``, and the top
from its floorplan with the flow of ``436b36c`` on that lane. Figures are at
SS with 5% OCV and 33 ps setup uncertainty; hold is given at FF.

The lane
--------

The lane's earlier router result left 20 violations in the datapath column
between the two ``fakeram_256x128``. Its markers sat on or beside one net,
``clknet_0__27616_``, the root of a gated branch: a BUFx12f at (31.6,
17.0) um driving four BUFx12f, routed on M2 along y = 16.9 um with the tree
builder's default non-default rule (double spacing, ``CTS_NDR_34``). One of
the two shorts was that net against ``image_even_data[19]``. The lane has
124 such root nets. The tree is now built with ``-apply_ndr none``; its nets
are at most some 100 um long at either level.

Its slew miss was one select net, ``net3749``: 115 loads on one BUFx10 that
placement's repair had inserted, 374.8 ps extracted against 320 ps.
Placement's repair now has a limit of 64 loads a net (20 fanout violations
were repaired in this run).

.. list-table::
   :header-rows: 1

   * - stage
     - setup, SS (ps)
     - hold, FF (ps)
     - note
   * - placement
     - 0.0
     -
     - 4,629 scan flops in four chains
   * - clock tree, repaired
     - -29.7
     - +4.8
     -
   * - global route, repaired
     - -1.3 (2 endpoints)
     - +5.3
     - no overflow
   * - detailed route
     -
     -
     - 0 violations after 16 rounds (13,574 at the first), 20 minutes
   * - ECO (2 flavour swaps)
     - +18.0
     - +0.6
     - on extracted parasitics, no slew violation left

The router's count went 13,574, 3,687, 568, 78, 20, 19, 1 and 0 by its
16th round. The whole sign-off run of this lane (``build/signoff/ste_lane``,
recorded in ``runs/signoff.csv``) ends:

.. code-block:: text

   SIGNOFF PASS ste_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A first whole run at ``0ebf216`` passed the same checks but failed routing,
LVS, the DRC deck and electrical, each only because its pending row had
nothing left to cover; the rows were removed at ``0e12030`` and the run was
repeated. Hold at FF is +0.6 ps, inside the 8 ps sign-off uncertainty but
with no margin for the few ps that a lane loses in flat timing.

.. list-table::
   :header-rows: 1

   * - figure
     - ``b01371a`` build
     - ``0ebf216`` build
   * - router violations
     - 20
     - 0
   * - sign-off markers, shorts
     - 17, 2
     - 0, 0
   * - slew pins over at SS
     - 39 (346.2 ps)
     - 0
   * - setup at SS
     - +27.2 ps
     - +18.0 ps
   * - hold at FF
     - +2.9 ps
     - +0.6 ps
   * - standard-cell area
     - 4,004.7 um2
     - 4,017.5 um2

The lane's own checks on its final netlist pass: ``scan-shift-ste_lane``
(4 chains), ``check_cells.py`` (67,661 cells, none banned, no SLVT) and
``check_floorplan.tcl``.

The top, first build (``436b36c``)
----------------------------------

The top's sign-off at ``1302ea6`` left five misses, each traced to a cause
in the flow:

* ``scan_in[1]`` into the first register of the top's own chain 1,
  -154.3 ps. The flow's constraints gave every scan port 10 ns, but in func
  mode sign-off times ``scan_in[3:0]`` to the first SI pin and the last
  register to ``scan_out[3:0]`` against their 555 ps budget, so those paths
  were never repaired. The flow now times them in one cycle (the lanes' scan
  ports, which pass the lanes' test_mode gates, keep 10 ns). Pin placement
  had also put ``scan_in[3:0]`` at the south end of the east edge, about
  200 um from the nearest top register; they now stand just above the other
  test pins, and each chain starts at its register nearest the port.
* Port skew at ``u_plane_dist.hold_dest[0]``, 99.6 ps late. Its clock gate's
  67 registers spread from x = 5 to 152 um, and the tree builder hung the
  three far ones on a leaf 97 um away. Registers more than 50 um from the
  middle of their gate's registers now move to a copy of the gate among
  them (21 copies, 124 registers). Equivalence and structure pass on the
  placed database with the copies.
* Slew at 117 pins and hold at one SRAM address pin. The top's repair on
  global route runs outside incremental routing, so it estimated over a
  thousand pins without a route (EST-0026), and nothing repaired slew once
  the full route ran again: 89 slew violators were left at global route.
  Slew and hold are now repaired again after that route, in an incremental
  session.

A trial of these changes on the earlier lane's views, taken only to global
route, still had ``scan_in[3:0]`` at the south end of the east edge. Its
scan inputs reached their chains' first registers about 400 um away and
missed setup by up to 60.6 ps after repair, which led to the pin move and
the chain heads. Its worst path (-77.2 ps, 66 endpoints) ran from a link
FIFO's count to clock-gate enables, a path that had +8.1 ps at global route
in the ``1302ea6`` build and differs between placements.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, SS (ps)
     - hold, FF (ps)
     - note
   * - placement
     - +0.1
     -
     - 21 gate copies; chains start 115 to 316 um from their ports
   * - clock tree, repaired
     - -27.2 (2 endpoints)
     - +7.7
     -
   * - global route, repaired
     - -65.2 (19 endpoints)
     - +15.0
     - scan inputs +39.2 to +130.6 ps; no slew violation in the estimate
   * - detailed route
     -
     -
     - 0 violations after 6 rounds (9,359 at the first)
   * - ECO (224 flavour swaps)
     - -14.2 (6 endpoints)
     - -14.5 (34 endpoints)
     - hold with the flow's 33 ps at the lanes' clock pins

Its whole sign-off run ended SIGNOFF FAIL:

.. code-block:: text

   FAIL  ir  drop/VSS: 2.1891 % (at most 1.7), 15.3 mV at clkbuf_0_clk (226.26, 150.66)
   OPEN  slack  setup/func/SS: -0.01419 ns, u_read_return.view to fill_data[107]; 9 of 11475 endpoints miss
   OPEN  slack  hold/func/FF: -0.003948 ns, s_left_tdata[62] to u_left_buffer.beat_data[62]; 3 endpoints miss
   OPEN  clocks  port_skew/func/SS/clk: 0.089261 ns (at most 0.05555), left_write_data[255] at 0.676, mean 0.7653
   OPEN  electrical  slew/func/SS: 31 pins over; worst u_lane3/prow_data[53] 0.358 ns (at most 0.32)
   SIGNOFF FAIL ste_top (not signed off): 23 passed; failed: ir, drc, levels; open: slack, clocks, electrical

DRC and levels failed only on stale pending rows (the lane's M4 short and
its open sign-off are gone). The scan inputs' setup and the SRAM hold miss
are cleared, and routing, LVS, equivalence, gate simulation (24 of 24) and
mutants pass. The drop is new: nine BUFx12f and BUFx8 of the clock tree,
its root among them, stood in one row within 22 um, and the worst 15
points of the analysis were all on that row's rails. Flat timing on this
build failed at SS by 97.6 ps on ``prow_data[8]`` into lane 3, through a
wire whose slew made the lane's input hold buffer take 270 ps, and by
1.0 ps of hold at FF.

The top, second build (``e2e3aa1``)
-----------------------------------

The second build starts from the first one's placement and adds three
steps. The tree step pads the clocks of port registers that are more than
25 ps ahead of their mean (267 registers measured at SS, 106 delay buffers
on 51 of them) and moves each BUFx8 or BUFx12f of the tree that stands
within 5 um of another in its row two or more rows away (284 of 1,124).
The repair after the full re-route takes 25% of slew and capacitance margin
(275 slew violations in the estimate, 377 buffers) and 25 ps of hold
margin.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, SS (ps)
     - hold, FF (ps)
     - note
   * - clock tree, repaired
     - -8.0 (1 endpoint)
     - +7.9
     -
   * - global route, repaired
     - -46.4 (30 endpoints)
     - +12.4
     -
   * - detailed route
     -
     -
     - 0 violations after 6 rounds (9,625 at the first)
   * - ECO (126 flavour swaps)
     - +10.0
     - +0.1
     - no slew violation on the flow's extraction

Sign-off of this build:

.. code-block:: text

   OPEN  slack  setup/func/SS: -0.017475 ns, prow_data[8]$_DFFE_PP_/QN to u_lane3/prow_data[8]; 1 of 11475 endpoints miss
   OPEN  clocks  port_skew/func/SS/clk: 0.095375 ns (at most 0.05555), left_write_data[255]$_DFFE_PP_/CLK at 0.6691, mean 0.7644; 2 of 273 port registers over
   OPEN  clocks  port_skew/func/TT/clk: 0.068507 ns (at most 0.05555), left_write_data[255]$_DFFE_PP_/CLK at 0.5014, mean 0.5699; 1 of 273 port registers over
   FAIL  ir  drop/VSS: 2.2059 % (at most 1.7), 15.4 mV at clkbuf_0_clk (226.26, 150.66)

This run failed the drop check outright, since no pending row named it.
With the rows brought up to date, the recorded whole run ends:

.. code-block:: text

   SIGNOFF OPEN ste_top (not signed off): 26 passed; open: ir, slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Slew and hold now pass. The port register left over is
``left_write_data[255]``, the last register of the top's chain 1, which
drives ``scan_out[1]``. Sign-off counts it as a port register in func mode;
the tree step leaves the scan ports out of its list, so it was never
measured. The setup miss runs from ``prow_data[8]``, whose clock gate sits
at the end of a long clock wire (about 90 ps after the mean), some 300 um to
lane 3 through a 118 ps hold buffer. The flow's own extraction after the ECO
read it above +10 ps, so no cell on it was swapped.

The drop did not move: the clock root and eight more large clock buffers
still stand in the row at y = 150.39 um, 3 um apart, directly below
``u_left_odd`` (bottom edge at 151.2 um). The step that spreads them tries
the rows above first, which lie under the SRAM, and legalization put each
one back in its row. The next attempt must only pick rows that are free,
and keep the tree's buffers out of the row under an SRAM's edge, where the
SRAM's halo leaves the rails without straps nearby.

Flat timing of this build (``make flat-timing``) fails at SS by 97.1 ps
(20 endpoints), worst ``prow_data[8]`` into lane 3 as above, where the
wire's slew makes the lane's input hold buffer take 270 ps, and by 47.2 ps
from ``u_sequencer.weights[79]`` into lane 0. Hold at FF passes (+1.7 ps).
The top's own checks on its final netlist pass: ``scan-shift-ste_top`` (20
chains with the lanes), ``x-after-reset`` (and it fails without reset),
``check_cells.py`` (221,716 cells, none banned, no SLVT) and
``check_floorplan.tcl``.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - ``1302ea6``
     - ``436b36c``
     - ``e2e3aa1``
   * - setup at SS
     - -154.3 ps (1)
     - -14.2 ps (9)
     - -17.5 ps (1)
   * - hold at FF
     - -8.4 ps (1)
     - -3.9 ps (3)
     - met
   * - slew pins over at SS
     - 117
     - 31
     - 0
   * - port skew at SS
     - 99.6 ps
     - 89.3 ps
     - 95.4 ps
   * - drop on VSS
     - within 1.7%
     - 2.19%
     - 2.21%

Idle power
----------

The gate-level bench traced no net of the top, because Verilator takes the
tracing of an instance's own nets from the line that instantiates it and the
whole testbench file was switched off. Tracing is now off for the testbench
except the lines of the ``ste_top`` instance, and the check fails when fewer
than 90% of any level's standard-cell output pins take their activity from
the file. Results at TT with sign-off SPEF:

.. list-table::
   :header-rows: 1

   * - netlists
     - idle (mW)
     - workload (mW)
     - ratio
     - top pins annotated
   * - ``1302ea6`` top, ``b01371a`` lane
     - 3.2017
     - 25.4716
     - 0.1257
     - 98.85%
   * - ``e2e3aa1`` top, ``0ebf216`` lane
     - 3.9944
     - 26.3115
     - 0.1518
     - 98.60%
   * - ``1302ea6`` top with the lane gates forced open (self-test)
     - 14.6815
     - 25.4716
     - 0.5764
     -

Each lane had 99.89% of its output pins annotated in every run. The
self-test forces open only the four lane clock gates, since forcing the
gates that synthesis made from register enables open fails the testbench;
it was run on the ``1302ea6`` netlists only. The ``e2e3aa1`` top misses the
limit: the 106 BUFx12f delay buffers of the tree step's port-register
padding sit on clocks that run between frames. The idle and workload runs
are zero-delay, so glitch power is left out, and the workload is the
bench's 64 x 32 case, not a full frame.
