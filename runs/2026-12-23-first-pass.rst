First pass to GDS on the derived outlines
=========================================

The lane was rebuilt from its floorplan on the derived 104.544 x 110.16 um
core with the frozen RTL, routed, filled and streamed, and signed off whole
at commit ``262786a``. The top was taken through its clock tree and global
route on the same lane, and its detailed route was running when this was
written.

Lane
----

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS
     - SS hold
     - FF hold
     - instances
     - utilization
   * - placement
     - +30.3 ps
     -
     -
     - 31,697
     - 49.2%
   * - clock tree, repaired
     - -25.1 ps
     - +9.6 ps
     - +5.6 ps
     - 35,366
     - 55.5%
   * - global route, repaired
     - -2.1 ps (4 endpoints)
     - +17.5 ps
     - +8.0 ps
     - 35,601
     - 55.9%
   * - detailed route
     - 
     - 
     - 
     - 35,601, 0 violations, 0 antenna violations
     - 55.9%

The whole sign-off run (``build/signoff/ste_lane``) passed gatesim, equiv,
rtl, structure, crossings, placement, macros, grid, routing, antenna, power,
drc, lvs, corners, parasitics, clocks, bench, coverage (100% lines and
branches) and mutants (90% and 95%). It left three checks open::

    fail setup/func/SS: -0.011058 ns (at least 0), held[2]$_SDFF_PP0_/QN to
      u_interp.g_sample[0].u_level1.g_group[0].g_cell[2].u_cell.in0$_DFF_P_/D;
      2 of 9737 endpoints miss, by 0.02059 ns in all
    fail slew/func/SS: 1 pins over; worst ...u_cell.in0$_DFF_P_/D 0.3216 ns (at most 0.32)
    fail drop/VDD: 0.44529 % (at most 0.3), 3.12 mV at clkbuf_2_1_0_clk_regs (45.468, 36.99)
    fail drop/VSS: 0.35743 % (at most 0.3), 2.5 mV at clkbuf_2_1_0_clk_regs (45.468, 37.26)

The drop sits in the datapath column between the image SRAMs, where the M5
straps are 5.4 um apart and the rails run long between them. Halving the M5
pitch in the lane is the next change; it needs the lane rebuilt from its
power grid. The setup and slew misses are small and belong to an ECO on the
routed database. A first ECO script (repair with 15 ps setup and 10 ps hold
margins on the lane's own extraction, then incremental global and detailed
route) added 321 hold buffers and its detailed route reported broken
connectivity on clock and signal nets, so it is not in the flow.

Two faults were found and mended on the way:

* Placement could leave a buffered net named after ``scan_out[2]`` behind
  when the chain took the port, so the written netlist gave the port two
  drivers. The shift simulation showed lane chain 2 and the top chains
  through it broken. The chain script now renames such a net and the finish
  stage stops on one. After the fix all four lane chains shift clean.
* The route stage stopped after its database was written, on a wire-length
  sum that the database API returns as a pointer. The sum was dropped and
  the stage rerun.

Top
---

The top's tree took several tries, each judged at the clock tree stage.

.. list-table::
   :header-rows: 1

   * - try
     - what changed
     - result
   * - 1
     - lane gates on a trunk from the port, top's roots at the port
     - an ICGx1 gave each lane clock pin 255 ps of slew; gates became ICGx5
   * - 2
     - the balance compared the top's registers with the lanes' clock pins
     - the lanes' own 317 ps insertion delay was missing, so the top was 300 ps early
   * - 3
     - lane insertion added from the view
     - 10 delay buffers balanced the two within 3 ps at SS; a BUFx4 at the chain's end drove 51 fF with 156 ps of slew
   * - 4
     - test-port multicycles per capture clock
     - hold repair had strung 80 HB4xp67 on ``scan_en`` for a hold check that counted lite_clk cycles (-7,103 ps); gone
   * - 5
     - placement density 0.60 to 0.30
     - global routing needed 18 extra iterations in place of 30; at GRT the tree's root input still had 752 ps of slew
   * - 6
     - delay chain spread from the port to the roots
     - 17 buffers, top 656.9 ps against lanes 661.9 ps at SS; after repair SS setup -95.3 ps (clock gating checks), hold +10.4 ps SS and +7.9 ps FF

The port ``clk`` lies at the north end of the west edge (y = 213 um), far
from the lane row, which is why the trunk and the delay chain are long.
Moving it to the middle of the west edge is left for the next floorplan
change. The port registers are on the top's main tree, not on the early
branch that the plan names; with the lanes' 317 ps insertion delay an early
branch would put the whole skew on the 496 port-register paths.

Second lane build and the top at global route
---------------------------------------------

The lane was rebuilt at ``fdb6653`` with M5 straps 2.7 um apart and with
10 ps setup and 5 ps slew margins in the global-route repair. Global route
ended at +9.6 ps setup, +12.6 ps hold at SS and +6.5 ps at FF, with no
failing endpoint, and detailed routing reached 0 violations after twelve
iterations (25 violations stood for four of them) at 35,633 instances and
55.9%.

On the first lane, the top's global route turned a clean tree into SS setup
-595 ps and hold -263 ps SS and -285 ps FF before repair. The worst hold
path shows why: with routed parasitics each 60 um stage of the lane trunk
took 32, 45, 60 and 74 ps at FF, and the H's first stage 73 ps, against
about 20 ps at the tree stage, so the lane pins moved by some 250 ps::

     13.1    7.4   13.4   20.5 ^ lane_trunk0/Y (BUFx12f_ASAP7_75t_L)
     16.9    8.3   32.5   53.0 ^ lane_trunk1/Y (BUFx12f_ASAP7_75t_L)
     20.4    8.7   45.2   98.2 ^ lane_trunk2/Y (BUFx12f_ASAP7_75t_L)
     28.6   10.8   60.1  158.4 ^ lane_trunk3/Y (BUFx12f_ASAP7_75t_L)
     28.6   12.4   74.4  232.8 ^ lane_trunk4/Y (BUFx12f_ASAP7_75t_L)
     73.6   19.7   72.8  305.5 ^ lane_clock/Y (BUFx12f_ASAP7_75t_L)

The trunk was routed on the lower metals, whose resistance the tree stage's
M5 estimate does not see. Keeping every top clock net on M4 to M7 left
global routing with overflow that 50 iterations did not clear (GRT-0116),
because M4 was already the most crowded layer next to the lanes' pins. The
next try gives only the trunk, H and delay nets upper layers, by a
non-default rule or a dedicated run, and looks at the lane abstract, whose
fully blocked layers leave the gcells at the lanes' north pins with no
capacity (the overflow report shows capacity 0 there on M2 and M4).

With repeaters every 30 um on the trunk and on each run of the H (commit
after ``8c34fbb``), a diagnostic global route of the top's tree gave trunk
stages of 19 to 33 ps at FF in place of 32 to 74 ps, the lane pins arrived
within 30 ps of the top's registers at FF, and the worst hold path into a
lane read -11.6 ps before repair in place of -134 ps. The top's own tree
still misbehaved there: one leaf buffer of the register tree took 463 ps on
5.1 fF and one level-1 buffer 106 ps, so some of its nets are detoured
around the crowded gcells, and setup read -675 ps. In the flow run before
this change, the repair at global route stopped at its first step::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (356, 370) usage=65535 limit=3400

so the top has no global-route database yet.

The flow run at ``628ea82`` repeated that result on the real top: after the
tree (SS setup -68.0 ps, hold -8.1 ps SS and -27.7 ps FF), global route read
hold -421.3 ps at FF and -400.6 ps at SS before repair, and the repair
stopped again with GRT-0229 at its first step. The top's tree is not the
only cause, so the next session starts from the congestion at the lanes'
pins and the detoured nets of the top's own tree, and runs the repair
outside incremental mode to get past GRT-0229.
