Runs
====

Each row is a run of the flow that decided something. Figures are at the SS
corner with 5% OCV and 33 ps setup uncertainty, with parasitics estimated
from placement, or from the global route where that stage was reached. Hold
is given at SS and FF once the clock tree is built. Stages not yet reached
are left blank. A record of each deciding
run is in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - instances
     - standard-cell area (um2)
   * - first count, S = 5, flat synthesis
     - snapshot before ``083cf11``
     - lane
     - placement
     - -169.4
     - -1,193.7
     -
     -
     -
     - 27,512
     - 3,371
   * - first count, S = 4
     - snapshot before ``083cf11``
     - lane
     - placement
     - -123.3
     - -734.9
     -
     -
     -
     - 29,106
     - 3,541
   * - first count, S = 3
     - snapshot before ``083cf11``
     - lane
     - placement
     - -139.2
     - -1,273.2
     -
     -
     -
     - 26,819
     - 3,327
   * - pipelined lane, S = 5
     - ``083cf11``
     - lane
     - placement
     - +8.2
     - 0
     -
     -
     -
     - 33,891
     - 3,757
   * - pipelined lane, S = 4
     - ``083cf11`` with S = 4
     - lane
     - placement
     - +44.7
     - 0
     -
     -
     -
     - 34,578
     - 3,855
   * - pipelined lane, S = 3
     - ``083cf11`` with S = 3
     - lane
     - placement
     - +28.6
     - 0
     -
     -
     -
     - 31,694
     - 3,580
   * - trial netlist, S = 3
     - ``1d00467``
     - lane
     - placement
     - +14.7
     - 0
     -
     -
     -
     - 31,596
     - 3,570
   * - trial netlist, S = 3
     - ``1d00467``
     - top
     - placement
     - +77.8
     - 0
     -
     -
     -
     - 29,772
     - 3,065
   * - lane clock tree, S = 3
     - ``4605598``
     - lane
     - clock tree
     - -11.2
     - -21.2
     - +18.1 SS, +6.3 FF
     -
     -
     - 35,516
     - 4,061
   * - lane global route, S = 3
     - ``4605598``
     - lane
     - global route
     - -10.8
     - -44.4
     - +18.4 SS, +7.3 FF
     - 0
     -
     -
     -
   * - lane detailed route, stopped unfinished
     - ``4605598``
     - lane
     - detailed route, iteration 8 of the router
     -
     -
     -
     - 0
     - 43
     -
     -
   * - first lane route after the split
     - ``01f5da2``
     - lane
     - detailed route, stopped at once (DRT-0509, a deprecated layer option)
     -
     -
     -
     -
     -
     -
     -
   * - top, placement density 0.60, tree-stage lane views
     - ``f5be8fc``
     - top
     - global route, stopped by hand in repair
     - -1,094.6 (before repair)
     - -231,142.1
     - -385.3 SS, -391.8 FF
     - cleared after 30 extra iterations
     -
     -
     -
   * - top, placement density 0.30, tree-stage lane views
     - ``262786a``
     - top
     - global route, stopped by hand in repair
     - -483.4 (before repair)
     - -71,279.4
     - -190.5 SS, -169.8 FF
     - cleared after 18 extra iterations
     -
     -
     -
   * - derived outline, frozen RTL
     - ``262786a``
     - lane
     - detailed route, GDS, whole sign-off
     - -11.1 (sign-off)
     - -20.6
     - met SS and FF
     - 0
     - 0 (routing), deck clean
     - 35,601
     - 4,080
   * - derived outline, tree try 6
     - ``f5be8fc`` with the spread chain, committed in ``fdb6653``
     - top
     - clock tree
     - -95.3
     - -432.0
     - +10.4 SS, +7.9 FF
     -
     -
     - 34,434
     - 3,649
   * - M5 straps at 2.7 um, repair margins
     - ``fdb6653``
     - lane
     - detailed route, GDS, whole sign-off
     - -57.9 (sign-off)
     - -75.1
     - +4.9
     - 0
     - 0 (routing), deck clean
     - 35,633
     - 4,085
   * - final lane views, clock pin at the gate row
     - ``63f1b5b``
     - top
     - clock tree
     - -53.9
     - -583.4
     - -7.0 SS, -26.6 FF
     -
     -
     - 34,552
     - 3,659
   * - trunk repeated every 30 um
     - ``628ea82``
     - top
     - global route, stopped in repair (GRT-0229)
     - -68.0 (tree), -674.9 (global route)
     - -1,281.5 (tree)
     - -421.3 FF at global route, before repair
     - cleared after extra iterations
     -
     - 34,815
     - 3,689

   * - line buffers under the north edge, lite_clk rebalanced, clock M4-M7
     - ``ef9df0b`` on the ``fdb6653`` lane, ECO of ``4bb602c``
     - top
     - detailed route, ECO, GDS, whole sign-off
     - -279.4 (sign-off, test ports); -8.8 (global route)
     - -774.5 (sign-off, 12 endpoints)
     - -171.7 SS, -117.4 FF (sign-off, 51 and 171 endpoints)
     - cleared
     - 0 (routing), deck clean
     - 35,895
     - 3,776
   * - lane grid with M5 straps 1.35 um apart
     - ``4132f2f``
     - lane
     - detailed route, stopped after 3 h 50 min with 1 violation
     - +6.9 (global route)
     - 0
     - +12.1 SS, +8.0 FF (global route)
     - 0
     - 1 (router, M2 short)
     - 35,643
     -
   * - lane M5 straps at a 1.65 um offset, router without a round limit
     - ``7d9807b``
     - lane
     - detailed route, stopped after 40 rounds with 2 violations
     - +7.5 (global route)
     - 0
     - +11.6 SS, +8.0 FF (global route)
     - 0
     - 2 (router, M2 and M3 spacing)
     - 35,671
     - 4,088
   * - port buffers at the pins after global placement, flow without lite_clk
     - ``7d9807b`` with the new constraints, ``fdb6653`` lane
     - top
     - global route, for judging only
     - -99.1 (global route, s_plane_tvalid to a clock gate)
     - -253.9
     - +12.0 SS, -14.6 FF (global route)
     - cleared
     -
     -
     -
   * - lane M5 straps at a 1.65 um offset, router stopped at 20 rounds, ECO
     - ``0a86115``
     - lane
     - detailed route, ECO, GDS, whole sign-off
     - +1.1 (sign-off); +7.5 (global route)
     - 0
     - +19.8 SS, -0.4 FF (sign-off, 1 endpoint)
     - 0
     - 4 (sign-off, M2 end of line); 12 (router); deck clean
     - 35,671
     - 4,088
   * - register clock on clk in the flow, port buffers, denser upper grid
     - ``0a86115`` on the ``fdb6653`` lane
     - top
     - detailed route, ECO, GDS, whole sign-off
     - -266.4 (sign-off, test ports); -60.2 (global route)
     - -1,125 (sign-off, 8 endpoints)
     - -10.4 SS, -21.1 FF (sign-off, 1 and 12 endpoints)
     - cleared
     - 0 (routing), deck clean
     - 37,020
     - 3,882

   * - lane rebuilt from an empty build folder; one clean-up round near the router's markers, flop swaps in the ECO's hold round
     - ``b01371a``
     - lane
     - detailed route, ECO, GDS, whole sign-off
     - +27.2 (sign-off); +9.7 (global route)
     - 0
     - +12.5 SS, +2.9 FF (sign-off)
     - 0
     - 17 (sign-off routing, 2 shorts); 20 (router); deck 2 (M4 bend)
     - 35,453
     - 4,057
   * - top with the test-port gating and clock wires of at most 50 um, on lane views from the clock tree stage
     - ``b01371a``
     - top
     - global route, for judging only
     - -43.2 (global route)
     - -210.0
     - +19.4 SS, +0.0 FF (global route)
     - cleared
     -
     -
     -
   * - and 25 ps more hold uncertainty at the lanes' clock pins, at global route only
     - ``b01371a`` with ``1302ea6``'s constraints
     - top
     - global route, for judging only
     - -30.7 (global route)
     - -169.9
     - +18.3 SS, -7.5 FF (global route, 3 endpoints)
     - cleared
     -
     -
     -

   * - top on the rebuilt lane: test-port gating, lite_clk registers first in their chains, clock wires of at most 50 um, lane-pin hold uncertainty in the flow
     - ``1302ea6`` on the ``b01371a`` lane
     - top
     - detailed route, ECO, GDS, whole sign-off
     - -154.3 (sign-off, 1 endpoint); +11.0 (ECO); -51.3 (global route)
     - -154.3 (sign-off)
     - met SS, -8.4 FF (sign-off, 1 endpoint)
     - cleared
     - 0 (routing); deck 2 (lane 2's M4 short)
     - 37,150
     - 3,901

   * - lane tree without non-default rules, 64 loads a net at most
     - ``0ebf216``
     - lane
     - detailed route, ECO, GDS, whole sign-off (SIGNOFF PASS)
     - +18.0 (sign-off); -1.3 (global route)
     - 0
     - +0.6 FF (sign-off)
     - 0
     - 0 (router and sign-off)
     - 35,566
     - 4,017
   * - top trial on the earlier lane's views: scan ports in one cycle, gate copies, repair after the re-route, scan inputs left at the south end
     - uncommitted flow between ``a6120cc`` and ``436b36c``, on the ``b01371a`` lane
     - top
     - global route, for judging only
     - -77.2 (global route, 66 endpoints)
     - -1,943.4
     - +22.1 SS, +15.0 FF (global route)
     - cleared
     -
     -
     -
   * - top: scan ports in one cycle, scan inputs beside the test pins, gate copies, repair after the re-route
     - ``436b36c`` on the ``0ebf216`` lane
     - top
     - detailed route, ECO, GDS, whole sign-off
     - -14.2 (sign-off, 9 endpoints); -65.2 (global route)
     - -52.7 (sign-off)
     - -3.9 FF (sign-off, 3 endpoints)
     - 0
     - 0
     - 38,319
     - 3,744
   * - and early port registers padded, large clock buffers kept apart, wider margins after the re-route
     - ``e2e3aa1`` on the ``0ebf216`` lane
     - top
     - detailed route, ECO, GDS, whole sign-off
     - -17.5 (sign-off, 1 endpoint); +10.0 (ECO); -46.4 (global route)
     - -17.5 (sign-off)
     - met (sign-off)
     - 0
     - 0
     - 40,777
     - 4,017
   * - lane: hold margin of 18 ps on global route, ECO margins 10 and 10 ps, inputs at most 100 ps of transition in the views
     - ``ce2d497`` (development build)
     - lane
     - detailed route, ECO, GDS, whole sign-off (every design check passes)
     - +26.7 (sign-off)
     - 0
     - +12.8 FF (sign-off)
     - 0
     - 0
     - 37,200
     - 4,184.8
   * - top: one clock trunk, BUFx2 delay cells, SRAM-edge blockages and straps, lane port fences
     - ``3f972fa`` on the ``ce2d497`` lane
     - top
     - clock tree (stopped: latest port register 93.5 ps after the mean)
     - -32.7 (tree stage)
     - -125.8
     - -25.8 FF (tree stage)
     -
     -
     - 38,077
     - 3,956.6
   * - and late port registers on branches of their own
     - ``f25443b`` on the ``ce2d497`` lane
     - top
     - global route (stopped in its hold repair after 100 minutes)
     - -22.7 (tree stage); -40.3 (global route, after setup repair)
     - -336.7 (tree stage)
     - -32.8 FF (tree stage)
     - 0
     -
     - 37,792
     - 3,941.9
   * - clean rebuild, lane
     - ``f25443b`` (started at ``3f972fa``)
     - lane
     - detailed route, ECO, GDS, whole sign-off (SIGNOFF PASS)
     - +14.6 (sign-off)
     - 0
     - +13.2 FF (sign-off)
     - 0
     - 0
     - 37,200
     - 4,184.8
   * - clean rebuild, top
     - ``f25443b`` on the rebuilt lane
     - top
     - global route (second hold repair unfinished after 2.5 hours)
     - -54.0 (tree stage); -94.7 (global route, after setup repair); -107.7 (after the re-route)
     - -842.3 (tree stage)
     - +9.8 FF (tree stage); +1.9 FF (after the re-route)
     - 0
     -
     - 38,150
     - 3,982.2
   * - trial: tree builder's wire buffers 45 um apart
     - ``f25443b`` with ``flow/clock_plan_top.tcl`` changed, on the rebuilt lane
     - top
     - global route, for judging only
     - -24.4 (tree stage); -37.4 (global route, after setup repair)
     - -51.2 (tree stage)
     - -2.2 FF (tree stage)
     -
     -
     -
     -
   * - trial: BUFx2 inside the tree builder's delay chains, and late port registers' branches
     - ``9c1697d`` with the ``feae47e`` fix (taken out at ``aa39ad2``), on the ``ce2d497`` lane
     - top
     - clock tree, for judging only (stopped before global routing)
     - -312.4 (tree stage, before repair)
     - -32,142.2 (before repair)
     - -130.7 FF (before repair)
     -
     -
     -
     -
   * - trial: wire buffers 45 um apart and sink clusters of at most 40 um
     - ``f25443b`` with ``flow/clock_plan_top.tcl`` changed, on the rebuilt lane
     - top
     - clock tree, for judging only
     - -53.0 (tree stage)
     - -633.5 (tree stage)
     - +7.3 FF (tree stage)
     -
     -
     -
     -
   * - trial: hold repair on global-route parasitics, 15 ps margin
     - ``fcfc7e2`` tree (the 45 um trial's database)
     - top
     - global route, stopped in its hold repair after 35 minutes
     - -37.4
     - -259.6
     - +2.2 (still repairing)
     - 0
     -
     -
     -
   * - trial: hold repaired to 25 ps at the tree stage first
     - ``fcfc7e2`` tree with ``flow/cts_hold_top.tcl`` (``4bad148``)
     - top
     - global route, for judging only
     - -33.4
     - -173.2
     - +21.9 SS, +15.0 FF
     - 0
     -
     -
     -
   * - run A: full re-route after the incremental route overflowed
     - ``4bad148`` tree stage, global route as the first branch of ``78f25dc``
     - top
     - whole sign-off (SIGNOFF FAIL)
     - -55.0
     - -417.5
     - -1.8 FF
     - 0
     - 0
     - 42,139
     - 4,115.1
   * - run B: a second slew repair after the full re-route
     - ``78f25dc``
     - top
     - whole sign-off (SIGNOFF FAIL on a stale pending row; open: slack, clocks, record)
     - -42.1
     - -272.0
     - -4.6 FF
     - 0
     - 0
     - 42,255
     - 4,127.7
   * - clean rebuild at ``c389f1f``, lane
     - ``c389f1f``
     - lane
     - detailed route, ECO, GDS, whole sign-off (SIGNOFF PASS, also with ``--release``)
     - +32.5 (sign-off)
     - 0
     - +11.4 FF (sign-off)
     - 0
     - 0
     - 37,200
     - 4,184.8
   * - clean rebuild at ``c389f1f``, top
     - ``c389f1f`` on the rebuilt lane
     - top
     - global route (first setup repair unfinished at 05:30, two hours in)
     - -98.0 (tree stage); -581.3 (global route)
     - -3,675.7 (tree stage); -57,950.3 (global route)
     - +9.1 FF (tree stage); -20.6 FF (global route)
     - 0
     -
     - 37,871 (tree stage, before its second hold repair added 3,356 cells)
     - 3,949.3
   * - clean rebuild at ``a73d4e4``, lane
     - ``a73d4e4``
     - lane
     - detailed route, ECO, GDS, whole sign-off (SIGNOFF PASS)
     - +24.9 (sign-off)
     - 0
     - +10.4 FF (sign-off)
     - 0
     - 0
     -
     - 4,184.8
   * - clean rebuild at ``a73d4e4``, top
     - ``a73d4e4`` on the rebuilt lane
     - top
     - detailed route (no violation), ECO, GDS, whole sign-off (SIGNOFF FAIL on the stale port-skew row; open: slack, record; port skew 35.6 ps at SS, 37.0 ps at FF)
     - -52.7 (tree stage); -348.4 (first global route); -81.5 (end of global route); -60.9 (after the ECO)
     - -1,403.0 (tree stage); -458.1 (after the ECO)
     - -1.5 FF (end of global route); -11.3 FF (after the ECO)
     - 0
     - 0
     -
     -
   * - trial: lanes 20 ps behind, delay cell spread with the roots' chain (E1)
     - before ``e3abe3f``, on the ``a73d4e4`` placement and lane
     - top
     - tree stage, stopped: one delay cell moved 100 um from the lanes' branch added 119 ps, and the balance swung between the two sides
     -
     -
     -
     -
     -
     -
     -
   * - clean rebuild at ``e3abe3f``
     - ``e3abe3f``
     - both
     - lane whole sign-off (SIGNOFF PASS, setup +24.9 ps); top stopped in its global-route stage when the routing change superseded it; its tree stage database equals E2's
     - -8.3 (top tree stage); -160.1 (top first global route)
     -
     -
     -
     -
     -
     -
   * - late registers branched, lanes 20 ps behind (E2)
     - ``e3abe3f``, on the ``a73d4e4`` placement and lane
     - top
     - detailed route (no violation), ECO, GDS, whole sign-off (SIGNOFF FAIL: open slack, record; levels fails with no lane run of its own in that folder; electrical passes)
     - -8.3 (tree stage); -160.1 (first global route); -71.9 (end of global route); -33.8 (after the ECO and at sign-off)
     - -28.2 (tree stage); -68.4 (after the ECO)
     - +9.1 FF (end of global route); -6.5 FF (after the ECO and at sign-off)
     - 0
     - 0
     - 42,418 (detailed route)
     - 4,433.0
   * - layers by resistance on the full global routes (E3)
     - ``63f0454`` from the global route on, on E2's tree
     - top
     - detailed route (no violation), ECO, GDS, whole sign-off (SIGNOFF FAIL: 8 lane inputs over their slew limit; open slack, record; no lane run of its own for the levels check)
     - -66.3 (first global route); -70.3 (end of global route); -5.6 (after the ECO and at sign-off)
     - -134.7 (end of global route); -5.6 (after the ECO)
     - +15.0 FF (end of global route); +5.0 FF (after the ECO)
     - 0
     - 0
     - 42,068 (detailed route)
     - 4,379.6
   * - clean rebuild at ``68c3682``, lane
     - ``68c3682``
     - lane
     - detailed route, ECO, GDS, whole sign-off (SIGNOFF PASS, also with ``--release``); the final database equals ``a73d4e4``'s
     - +24.9 (sign-off)
     - 0
     - +10.4 FF (sign-off)
     - 0
     - 0
     -
     - 4,184.8
   * - clean rebuild at ``68c3682``, top
     - ``68c3682``, the global-route stage at ``0832cf3``
     - top
     - detailed route (no violation), ECO, GDS, whole sign-off (SIGNOFF OPEN, record only); figures written again at ``2e1281e``, then SIGNOFF PASS with ``--release``
     - -8.3 (tree stage); -66.3 (first global route); -5.5 (end of global route); +10.3 (after the ECO and at sign-off)
     - -7.0 (end of global route); 0 (after the ECO)
     - +15.0 FF (end of global route); +5.1 FF (sign-off)
     - 0
     - 0
     - 32,295 (sign-off's placed cells)
     - 4,096.3
   * - clean rebuild at ``99f05fe``, lane
     - ``99f05fe``
     - lane
     - detailed route (no violation), ECO, GDS, whole sign-off (SIGNOFF FAIL, record only: cell area); figures written again at ``d60e030``, then SIGNOFF PASS with ``--release``
     - -12.1 (tree stage); -97.8 (first global route); +21.2 (after the ECO and at sign-off)
     - 0 (after the ECO)
     - +10.6 FF (sign-off)
     - 0
     - 0
     - 37,200
     - 4,040.9
   * - clean rebuild at ``99f05fe``, top
     - ``99f05fe``; the ECO stage again at ``81a2f8f``
     - top
     - detailed route (no violation), ECO, GDS, whole sign-off (SIGNOFF FAIL: slack -0.6 ps, levels); after the ECO of ``81a2f8f`` SIGNOFF PASS with ``--release``
     - -23.5 (tree stage); -69.6 (first global route); +4.9 (end of global route); -0.6 (after the ECO, and at sign-off); +4.3 (after the ECO of ``81a2f8f``)
     - 0 (end of global route); -0.6 (after the ECO)
     - +15.2 FF (end of global route); +5.8 FF (sign-off)
     - 0
     - 0
     - 41,904
     - 4,070.4
   * - hold buffers sized down, on the ``68c3682`` lane's tree stage (trial)
     - ``99f05fe`` from global route, in a clone
     - lane
     - detailed route (no violation), ECO, GDS, views; floorplan check 56.05% (FAIL); sign-off not finished (stopped for the clean rebuild, which ran the same stages)
     - +21.2 (after the ECO)
     - 0
     - +10.6 FF (after the ECO)
     - 0
     - 0
     - 37,200
     - 4,093.2 (flow)
   * - chains by clock leaf, on the ``68c3682`` lane's placement (trial)
     - ``465d051`` less its keeping of the last flop, by hand
     - lane
     - tree stage and global route; 55.3% there; the clean rebuild at ``465d051`` followed
     - -2.2 (end of global route)
     - -4.1 (end of global route)
     - +16.0 FF (end of global route)
     - 0
     -
     - 36,669
     - 4,036.9 (flow)
   * - clean rebuild at ``465d051`` (chains by clock leaf), lane
     - ``465d051``
     - lane
     - detailed route (1 violation), ECO, GDS, whole sign-off (SIGNOFF FAIL: routing, one M3 spacing marker; record); stopped before its top finished, change reverted
     - +20.6 (after the ECO and at sign-off)
     - 0
     - +10.8 FF (sign-off)
     - 0
     - 1
     - 36,665
     - 3,984.8
   * - clean rebuild at ``cf17612`` (scan shift paths at 12 ps of hold margin), lane
     - ``cf17612``
     - lane
     - detailed route (no violation), ECO, GDS, whole sign-off in ``make signoff``: SIGNOFF PASS; floorplan check 55.0% (PASS)
     - -12.1 (tree stage); -97.8 (first global route); +8.9 (end of global route); +19.2 (sign-off)
     - 0 (end of global route)
     - +11.5 FF (end of global route); +10.1 FF (sign-off)
     - 0
     - 0
     - 36,149
     - 3,964.1
   * - clean rebuild at ``cf17612``, top
     - ``cf17612``
     - top
     - detailed route (no violation), ECO, GDS, whole sign-off in ``make signoff``: SIGNOFF PASS; every own check passed, status 0 after 125 minutes
     - -20.7 (tree stage); -56.3 (first global route); +9.8 (end of global route); -72.5 (routed); +16.0 (after the ECO and at sign-off)
     - 0 (after the ECO)
     - +15.1 FF (end of global route); +7.4 FF (sign-off)
     - 0
     - 0
     - 41,559
     - 4,038.0
   * - release 1.1 rebuild at ``e9ed6a6`` (fresh clone laid out as CI's, ``lock`` judged), lane
     - ``e9ed6a6``
     - lane
     - detailed route (no violation), ECO, GDS, whole sign-off in ``make signoff``: SIGNOFF PASS, 29 passed; also with ``--release``; every stage's figures equal those of ``cf17612``
     - -12.1 (tree stage); -97.8 (first global route); +8.9 (end of global route); +19.2 (sign-off)
     - 0 (end of global route)
     - +11.5 FF (end of global route); +10.1 FF (sign-off)
     - 0
     - 0
     - 36,149
     - 3,964.1
   * - release 1.1 rebuild at ``e9ed6a6``, top
     - ``e9ed6a6``
     - top
     - detailed route (no violation), ECO, GDS, whole sign-off in ``make signoff``: SIGNOFF PASS, 30 passed; also with ``--release``; every own check passed, status 0 after 130 minutes
     - -20.7 (tree stage); -56.3 (first global route); +9.8 (end of global route); -72.5 (routed); +16.0 (after the ECO and at sign-off)
     - 0 (after the ECO)
     - +15.1 FF (end of global route); +7.4 FF (sign-off)
     - 0
     - 0
     - 41,559
     - 4,038.0
   * - release 1.2, first run at ``fa23387``, top
     - ``fa23387``
     - top
     - detailed route (no violation), flavour ECO, GDS, whole sign-off in ``make signoff``: SIGNOFF FAIL on ``slack``; ``flat_timing`` failed FF hold; status 1 after 119 minutes
     - -73.4 (tree stage); -121.9 (first global route); -0.6 (end of global route); -45.2 (routed); -29.4 (after the ECO and at sign-off, 4 endpoints)
     - -32.5 (after the ECO)
     - +7.0 FF (sign-off); -1.2 FF flat
     - 0
     - 0
     - 42,112
     - 4,372.8
   * - release 1.2 run at ``e89446d``, top
     - ``e89446d``
     - top
     - the same routed top, then the buffer ECO (3 buffers, 46 delay cells, every signal net routed again, no violation), GDS, whole sign-off in ``make signoff``: SIGNOFF FAIL on ``slack``, ``electrical`` and ``record``; ``flat_timing`` failed SS setup
     - -14.7 (sign-off, 2 endpoints)
     - -19.2 (flat timing)
     - +6.8 FF (sign-off); +5.5 FF flat
     - 0
     - 0
     - 42,161
     - 
   * - release 1.2 runs, lane
     - ``fa23387``, ``e89446d``
     - lane
     - rebuilt from placement with ``test_mode`` buffered; whole sign-off: SIGNOFF PASS, 29 passed, in both runs
     - +30.2 (sign-off)
     - 0
     - +10.2 FF (sign-off)
     - 0
     - 0
     - 
     - 3,985.3
   * - top setup margin of 40 ps on the rerouted global routes (not adopted)
     - ``8d6a9de`` with the margin set in ``flow/grt_top.tcl``
     - top
     - global route, then stopped in detailed route once the ECO row below met timing at its stage
     - +15.3 (incremental repair); +2.1 (end of global route, ``m_plane_tdata[51]``)
     - 0
     - +11.6 FF
     - 0
     -
     -
     -
   * - release 1.4 run at ``28840c6``, top
     - ``28840c6``
     - top
     - the routed top of ``e89446d``, the flavour ECO, the buffer ECO with a 20 ps margin (15 buffers, 1 repeater, 45 delay cells, every signal net routed again, no violation), GDS, whole sign-off in ``make signoff``: SIGNOFF FAIL only on two stale pending rows and the record; with those rows out, ``signoff run --record`` on the same databases: SIGNOFF PASS
     - +9.5 (end of the ECO stage, sign-off and flat timing)
     - 0
     - +7.3 FF (sign-off); +5.6 FF flat
     - 0
     - 0
     - 42,173
     -
   * - release 1.4 clean rebuild, both levels
     - ``28840c6`` (with ``6a3e0a5`` pulled before the top's sign-off)
     - lane, top
     - ``make signoff`` from an empty build folder in a fresh clone, 190 minutes, status 0: SIGNOFF PASS at both levels and every own check; netlists, DEF and every sign-off figure equal to the run above
     - +30.2 lane, +9.5 top (sign-off)
     - 0
     - +10.2 FF lane, +7.3 FF top (sign-off); +5.6 FF flat
     - 0
     - 0
     - 42,173 (top)
     -

Records:

* ``2026-12-22-schedule.rst``: the pixel schedule at 3, 4 and 5 samples
* ``2026-12-22-samples.rst``: the cell count and the choice of ``SAMPLES``
* ``2026-12-22-placement.rst``: synthesis settings and the trial netlist at placement
* ``2026-12-22-lane-route.rst``: the lane's clock tree, SRAM clock taps and global route
* ``2026-12-22-mutants.rst``: mutants at both levels and what became of each survivor
* ``2026-12-23-first-pass.rst``: the lane to GDS and whole sign-off on the derived outline, and the top's clock tree
* ``2026-12-23-closure.rst``: the lane's drop study, the ECO trials, the top's floorplan and tree fixes, and the lane rebuild that did not route
* ``2026-12-23-lite-clock-and-grid.rst``: the register clock in two-corner sessions, port buffers, the top's drop and the lane's strap offset
* ``2026-12-23-rebuild-and-test-ports.rst``: both levels rebuilt, the test ports' gating, the register interface's chain, clock slew, gate simulation of ``min_resets`` and hold into the lanes
* ``2026-12-24-lane-pass-and-top-ports.rst``: the lane's clean route and SIGNOFF PASS, and two top builds for the scan ports, port skew, slew and hold
* ``2026-12-24-flow-vs-signoff.rst``: the flow's last timing against sign-off's on the top's worst paths
* ``2026-12-24-clock-plan.rst``: the top's clock tree before and after its redesign, the late port registers' branches and the delay-chain trial
* ``2026-12-24-clean-rebuild.rst``: ``make signoff`` from an empty build folder
* ``2026-12-24-top-global-route.rst``: why the top's global-route hold repair took hours, the tree-stage hold margin, setup after the re-route, and runs A and B of the top to sign-off
* ``2026-12-25-liberty-views.rst``: the top's Liberty views against flat timing, port by port
* ``2026-12-25-scan-chain-2.rst``: the scan chain that shifted one bit early in simulation, and the cell models' output delay
* ``2026-12-25-clean-rebuild.rst``: ``make signoff`` from an empty build folder at ``c389f1f`` and at ``a73d4e4``, the lane's SIGNOFF PASS, the top's tree and global route, and the scan stage that did not repeat
* ``2026-12-25-top-late-registers.rst``: the top's late registers and the lanes' balance, layers by resistance at global route, and the slew repair on the final routes
* ``2026-12-25-lane-views-and-balance.rst``: the lanes' views with derated input checks by input edge, the lanes balanced by their mean clock, the lane's hold buffers sized down, the chains stitched by clock leaf, the early Liberty views, the clean rebuilds at ``99f05fe`` and ``465d051``, and the ECO step that closed the top's last 0.6 ps
* ``2026-12-25-shift-margin-and-port-views.rst``: the lane's scan shift paths at a hold margin of their own, the hand-off views' measured ports, and the clean rebuild at ``cf17612`` in which ``make signoff`` passed
* ``2026-12-26-release-1.1.rst``: the README followed as a new user would, its mends, and the clean rebuild of release 1.1 at ``e9ed6a6`` with its release runs, against ``cf17612``; which run wrote the top's recorded 23,192 timed endpoints
* ``2026-12-26-power-and-clock.rst``: power by group in the workload and idle windows, clock arrival and stages by sink group, the top's insertion by stage kind, and the flavour share, on the release 1.1 rebuild
* ``2026-12-26-route-gap.rst``: the top's 82 ps between global route and the routed database, split by cause (layer capacitance on M6 and M7 under coupled buses)
* ``2026-12-26-held-beat-rows-shift-and-size.rst``: the held beat at a core reset, the rows at a pass start, shift mode through the clock gates, the size check, the top's buffer ECO, and the two sign-off runs of release 1.2
* ``2026-12-26-top-eco-margin.rst``: the top's buffer ECO with a setup margin and slew repeaters, a setup margin at global route that was not adopted, and the sign-off of both levels in release 1.4
