Closing the lane and routing the top
====================================

This record covers the runs that decided the changes of commits ``4132f2f``
to ``ae5dd55``: the lane's power grid, a timing ECO stage, and the top's
floorplan, clock tree and global route. Figures are at SS with 5% OCV and
33 ps setup uncertainty; hold is given at SS and FF.

Lane drop: the third attempt
----------------------------

The lane's static drop was 0.445% at a 5.4 um M5 pitch and 0.384% at 2.7 um,
against 0.3%, worst at ``clkbuf_2_1_0_clk_regs`` (45.47, 36.99 um). That
buffer stands at the east end of a row that stops 1.08 um short of the odd
image SRAM; the row's rails are fed from the west only, and the nearest VDD
strap is 1.4 um away. The voltage file shows 1.54 mV already at the strap
and 1.15 mV more along the rails.

Each variant below was judged by tearing the grid off the lane's final
database (``fdb6653`` build), building it again with the changed strap,
and running the sign-off's own drop script on it with the sign-off's
instance power and M6 feed points (``build/signoff/ste_lane/ir``). The
unchanged grid gave 0.38% and 0.33%, as the sign-off did.

.. list-table::
   :header-rows: 1

   * - M5 straps
     - offsets tried (um)
     - VDD drop
     - VSS drop
   * - 0.12 um, 2.7 um pitch (built)
     - 0.3
     - 0.38%
     - 0.33%
   * - 0.216 um, 2.7 um pitch
     - 0.3, 1.2, 2.1
     - 0.18% to 0.38%
     - 0.18% to 0.26%
   * - 0.216 um, 2.16 um pitch
     - 0.3
     - 0.25%
     - 0.26%
   * - 0.12 um, 1.8 um pitch
     - 0.3, 0.75, 1.2, 1.65
     - 0.18% to 0.28%
     - 0.18% to 0.27%
   * - 0.12 um, 1.35 um pitch (chosen)
     - 0.3, 0.75, 1.2
     - 0.18% to 0.19%
     - 0.18% to 0.19%
   * - 0.216 um, 2.7 um, M6 0.576 um
     - 0.3
     - 0.26%
     - 0.26%

Only the 1.35 um pitch stays clear of the limit wherever the straps fall,
since no row end is then more than about 1 um from a strap; at 0.18% the
worst point moves under the plane-row SRAMs, whose own grid is unchanged.
The lane was rebuilt from its floorplan with it.

Timing ECO on the routed database
---------------------------------

The lane at ``fdb6653`` missed setup by 57.9 ps at 2 endpoints and slew by
31 ps on one net after detailed routing, where global route had read
+9.6 ps. An extraction of the routed database in the flow reproduced the
sign-off's figures exactly (-57.9 ps setup, +4.9 ps hold at FF, both slew
misses), so the ECO works on its own extraction.

Three ways were tried on that database:

* Repair with buffers (27 cells), tear up the 58 changed nets and route
  them again: the router reported 427,175 violations at 30% of its first
  round. The extractor had run in the same session, and it reorders the
  database's wires (the sign-off's layout notes say it drops the router's
  patches).
* The same with the extraction in a session of its own: 1,208 violations
  after the first round, 596, 443, 134, 67, then 63 and 63 after rounds 5
  and 6, when it was stopped. A detailed route of the unchanged routed
  database alone also began with 67 violations.
* Flavour swaps only (``flow/eco.tcl`` as committed): 4 R-to-L swaps on the
  setup paths and 2 on the drivers of the slow nets (NAND5xp2). Setup went
  from -57.9 ps to +28.7 ps, both slew misses cleared, hold stayed +4.9 ps
  at FF. No cell moved and no wire changed, so no routing is needed.

The ECO also swaps L cells on failing hold paths to R where setup allows.
With 20 ps of extra hold uncertainty on the same lane (502 misses) it
swapped 4 cells and cleared 2 misses: most hold paths run through R cells
already, so this is no general hold repair, and a hold miss after routing
stays a miss.

Top: floorplan, tree and global route
-------------------------------------

These runs used the lane views of the ``fdb6653`` build in a scratch top
build, so that the top could be judged while the lane was rebuilt.

Global route at ``628ea82`` had read setup -674.9 ps and hold -421.3 ps at
FF before repair. A count of the route guides a gcell showed the overflow
in the 12 um band between the lane row and the line-buffer SRAMs, from
x = 140 to 330 um, and in the logic column between the SRAM pairs. Along
that band the register tree's nets took detours: one level-3 net carried
75 to 81 fF to nine leaf buffers, whose clock then arrived 230 to 460 ps
late. Keeping the clock nets without a register pin on M4 to M7 halved
the clock detours (setup -609 ps, hold -189 ps at FF) but left the band
crowded; M5 to M7 did not route (GRT-0116).

.. list-table::
   :header-rows: 1

   * - run
     - after the tree
     - global route, before repair
     - global route, repaired
   * - SRAMs 12 um above the lanes (``628ea82``)
     - -68.0 ps; hold -8.1 SS, -27.7 FF
     - -674.9 ps; hold -421.3 FF
     - repair stopped (GRT-0229)
   * - SRAMs under the north edge, clock M4-M7, full reroute after repair
     - -35.6 ps; FF setup -35.4 ps
     - -106.1 ps; hold -29.2 FF
     - -69.6 ps; hold repair gave up at -866 ps
   * - as above, lite_clk gate rebalanced, slew limit on lane pins
     - -35.6 ps; FF setup +159.6 ps; hold +8.2 SS, +8.0 FF
     - -107.5 ps; hold -34.5 FF
     - -60.8 ps at 12 endpoints; hold +0.7 SS, +2.3 FF

With the SRAMs under the north edge the band between them and the lanes is
34.56 um tall. Global routing still needed 17 rounds to clear its overflow,
but the detours went: the slowest clock leaf no longer trails its
neighbours by hundreds of ps.

The hold repair at global route gave up at -866 ps because the tree builder
had put 25 to 36 delay buffers ahead of the gate that makes ``lite_clk``.
In a session with the FF corner alone the ``lite_clk`` registers were
clocked 432 ps after the ``clk`` registers that feed them (hold -322 ps at
``u_regs.size_error``). The tree stage now takes that chain out and adds
delay buffers back one at a time: ten of them put the ``lite_clk``
registers 5.8 ps ahead of the ``clk`` registers at SS.

The lanes' Liberty views give their inputs scalar setup and hold checks and
no slew limit, so nothing in the flow saw a 1,105 ps slew at
``u_lane3/prow_data[3]``, at the end of a 200 um wire. The top's SDC now
sets 320 ps on the whole design.

The setup paths left at global route start at the stream ports on the west
edge (``s_plane_tuser`` into ``u_plane_dist``, 34.8 fF of input wire) and at
the AXI4-Lite read data; the plane distribution was placed toward the
middle of the die, not in the west strip that the plan gives it. No fence
was tried.

The flow's ``report_slack`` takes the first of the paths that
``find_timing_paths -group_path_count 1`` returns, which is one path group's
worst, not the worst of all. At the top, where ``lite_clk`` is a second
group, the first scratch run printed -32.9 ps of FF hold while the hold
repair started from -866 ps at a ``lite_clk`` register, and the second
printed +2.3 ps beside 33 failing hold endpoints. The counts of failing
endpoints cover every group, and the sign-off times every group.
The script is shared with the lane's stages, so it was left as it is while
the lane was being rebuilt.

Lane rebuild with M5 straps 1.35 um apart
-----------------------------------------

The lane was rebuilt from its floorplan at ``4132f2f`` with the denser M5
grid. Placement and the tree came out as before (placement +30.3 ps,
49.2%; after the tree -25.1 ps, hold +9.6 ps SS and +5.6 ps FF); global
route repaired to +6.9 ps with hold +12.1 ps SS and +8.0 ps FF, 35,643
instances, 55.9%. Detailed routing did not converge: 19,321 violations
after its first round against 15,112 at the 2.7 um pitch, 7 after about
two hours, then a single M2 short from round 30 on through round 53, with
the later rounds taking up to 20 minutes each beside the top's runs. It was
stopped after 3 h 50 min without a database, so the lane in ``build/`` and
in every figure below is still the ``fdb6653`` build, and the ECO and the
new grid have not reached a routed lane.

So the drop stays open after three attempts: 0.445% at a 5.4 um pitch and
0.384% at 2.7 um, both signed off, and 0.18% to 0.19% for a 1.35 um pitch
in the what-if above, which this lane could not route. The 1.8 um pitch
(0.18% to 0.28% in the what-if, half the extra via stacks of 1.35 um) is
the next candidate; it has not been routed.

Idle power, first run end to end
--------------------------------

``scripts/idle_power.py`` ran end to end for the first time on the placed
netlists of ``628ea82`` (no tree, no parasitics), as a trial of the script.
Both windows annotated no pin at all (``Annotated 0 pin activities``), so
both read 30.70 mW and the ratio was 1.00: Verilator inlines the cells, its
SAIF lists each module's nets, and ``read_saif`` takes a net entry as a pin
of the instance that holds it. ``scripts/saif_pins.py`` now moves each net's
durations onto the output pin of the cell that drives it (29,895 of 30,714
nets of each lane); with it 119,580 pins were annotated and the trial read
idle 11.96 mW against a workload of 19.85 mW (ratio 0.60). That figure is
not the design's: the SAIF holds no nets of the top module itself, even
with the top and the lane kept out of inlining, so the top's cells sat at
default activity in both windows; a trial with ``$dumpvars`` over the whole
bench, not only ``ste_tb.dut``, gave the same file. ``saif_pins.py`` now fails on such a file,
so the check fails until the top's nets are traced.

Top to GDS and its first whole sign-off run
-------------------------------------------

The top was built from its floorplan at ``ef9df0b`` on the lane of the
``fdb6653`` build (the lane files in ``build/`` were still that build's).
After the tree: SS setup -25.7 ps at 4 endpoints. Global route repaired
(outside incremental mode, no GRT-0229): setup -8.8 ps, 57 failing hold
endpoints. Detailed route: 10,248 violations after the first round, 0 after
the last, about 45 minutes at 8 threads beside other runs.

The first ECO used the resizer's flavour swap and ended the router's
incremental session; the sign-off then found 163 open nets, all on swapped
cells: both steps destroy the wires of the nets they touch (shown on a lane
net: wires present after the swap, gone after ``-end_incremental``). The
ECO now swaps with its own rounds, leaves the session open and stops if any
net loses its wires; rerun on the same route it swapped 87 cells, setup
+13.6 ps, 180 hold misses left (the hold round swapped 1 cell).

The whole sign-off run (``build/signoff/ste_top``, both modes) passed
lock, size, design, bench, coverage, mutants, constrained, exceptions, sdc,
goals and, once the stale pending rows were dropped, routing, DRC, LVS,
equivalence, RTL, crossings, placement, macros, grid, antenna, power,
corners and parasitics. Open:

* gatesim: ``min_resets`` seed 1 on the final netlist, AXI4-Lite outputs
  changed on a clk edge that is not a ``lite_clk`` edge;
* ir: VDD 8.70% at ``lane_clock_1_1`` and VSS 5.15% inside ``u_lane2``,
  against 1.7%, fed from the bumps;
* slack: setup -279.4 ps from ``scan_in[6]`` into ``u_lane0`` and output
  setup -157.4 ps at ``scan_out[6]`` in func mode; hold -171.7 ps SS and
  -117.4 ps FF, worst ``seed[5]`` to ``config_weights[65]/SI``;
* clocks: slew 159.6 ps against 60 ps at TT on 3 clock pins;
* electrical: 76 pins over the slew limit at SS, worst ``scan_out[0]``; 70
  ports with no buffer;
* structure: 14 constant outputs and 13 unread inputs not yet allowed;
* levels (the lane is open) and record (no ``--record`` run yet).

Own checks on the final netlists: banned cells and SLVT share pass on both;
x after reset passes and fails without reset; flat timing fails (SS setup
-427.8 ps, hold -171.7 ps SS and -117.4 ps FF); scan shift passes on 18 of
20 chains, and chains 0 and 2, which run from ``clk`` into ``lite_clk``
registers without a lock-up latch, lose 3 and 44 bits, in line with the
sign-off's hold misses on those SI pins.
