Lane views, lane balance and the lane's hold buffers
====================================================

The clean rebuild at ``68c3682`` signed off both levels, and three of the
project's own checks stayed open: flat timing (SS setup -25.1 ps over 14
endpoints into ``u_lane3``, FF hold -8.6 ps over 5 stream inputs), the lane's
floorplan check (58.0% utilization against a window of 46 to 56%) and the
hand-off Liberty check (162, 166 and 159 port checks over 5 ps at SS, TT and
FF, all output hold). This record finds the cause of each, follows the
fixes to two clean rebuilds, and closes the top's last 0.6 ps by an ECO
step.

Plane rows into u_lane3: the lane's view
----------------------------------------

The flat path (``make flat-timing`` on the 68c3682 rebuild, SS):

::

   place17253/Y (BUFx3_ASAP7_75t_R)        93.5  1546.6 ^
   wire18930/Y (BUFx3_ASAP7_75t_R)         66.7  1613.3 ^
   u_lane3/hold4538/Y (HB4xp67_ASAP7_75t_R) 175.0 1788.3 ^
   u_lane3/u_prow_rx.arrive_data[25]$_DFF_P_/D  3.6  1791.9 ^
   slack (VIOLATED)  -25.1

The lane's SS view gave ``prow_data[25]`` a scalar setup check of -58.1 ps
(rise). ``write_timing_model`` sets the derates aside and times each input
with the edge that the constraints give it, here an ideal one. Measured in
the lane's view session on its final database, with the derates on, the
same check reads:

.. list-table:: Setup check at ``prow_data[25]``, rise, SS, ps
   :header-rows: 1

   * - input edge
     - without derates (the old view)
     - with derates
   * - 0
     - -58.1
     - -38.8
   * - 50
     -
     - -19.6
   * - 100
     -
     - +0.2

The edge at ``u_lane3/prow_data[25]`` was 64.3 ps in the top's timing. Over
all 434 inputs, the new checks at a 5 ps edge are 17.8 to 67.3 ps (median
23.2 ps) tighter than the old ones, and at 100 ps 47.1 to 104.3 ps (median
60.3 ps); hold at a 5 ps edge 6.7 to 24.8 ps larger (median 20.0 ps).

``flow/views.tcl`` now measures every input's setup and hold check again
in the view session, as ``write_timing_model`` does (arrival at the
register less its clock latency plus its setup time, the worst path) with
the derates on, at input edges of 5, 25, 50 and 100 ps, and writes them as
tables over ``constrained_pin_transition``. Timed by the top's own timing
on the same 68c3682 top (``SIGNOFF_MODE=func``, SS, the top's sign-off
SPEF):

.. list-table:: Setup into the lanes with each view, SS, ps
   :header-rows: 1

   * - endpoint
     - old view
     - new view
     - flat timing
   * - ``u_lane3/prow_data[25]``
     - +15.9
     - -28.2
     - -25.1
   * - lane inputs under 30 ps
     - 10
     - 30
     -

So the top's flow and its sign-off now see the plane rows' miss, within
3.1 ps of flat timing.

Stream input hold in flat timing: the lanes' balance
-----------------------------------------------------

Flat timing takes the port budgets' reference from the register clocked
nearest the mean of all registers, the lanes' 18,532 among them; sign-off
counts the top's 4,074 alone. The tree stage had balanced the lanes by the
view's longest clock path (288.0 ps at SS, without derates) and held them
20 ps behind the top's registers. The lane's registers sit 191.6 to 263.9 ps
behind its clock pin at SS with derates, 220.6 ps on average, so by their
mean they were some 41 ps early at the tree stage, and 17 to 18 ps early
once routed (``make clock-report``: 799.5 against 817.8 ps at SS, 18.7 ps
at FF). That offset moved flat timing's reference earlier, and the stream
input hold paths read 8.6 ps short at FF where sign-off passed them.

On the 68c3682 top's final database, the same measure read:

.. list-table:: Mean clock arrival at SS, ps, 68c3682 top
   :header-rows: 1

   * - parasitics
     - top's registers
     - lanes' registers, by the longest path
   * - placement estimate
     - 706.1
     - 732.6
   * - extracted (flow SPEF)
     - 710.0
     - 760.6

The lanes' clock pins come out 28.0 ps later against the estimate, the top's
registers 3.9 ps later. A global-route estimate on the same tree read the
same as placement's (706.9 against 734.7 ps), so the balance cannot be
judged there either. The view stage now writes the registers' clock
arrivals beside the view, and the tree stage balances the lanes by their
mean to 24 ps ahead of the top's registers, within 10 ps.

The lane's hold buffers and the floorplan check
-----------------------------------------------

On the 68c3682 lane, 4,781 hold buffers, all HB4xp67, took 488 um2, 6.7
points of the 58.0%. 3,632 of them stood on shift paths into SI pins, 841
on D pins (most behind the lane's inputs). Read on the final database with
its SPEF:

.. list-table:: Hold slack at the hold buffers, and what a smaller one gives up
   :header-rows: 1

   * - corner
     - most hold buffers' paths
     - HB1xp67 in place of HB4xp67
     - HB2xp67
     - HB3xp67
   * - FF
     - +40 to +60 ps
     - -28.5 ps on average (400 sampled)
     - -18.1 ps
     - -9.0 ps
   * - SS
     - +125 ps and more
     - -53.3 ps
     - -35.3 ps
     - -17.8 ps

Hold repair inserts the buffer with the most delay for its area wherever a
path is short, however little it lacks.

First attempt (``99f05fe``): at global route, after the repair, each hold
buffer goes to the smallest size whose paths keep the repair's margin (18 ps)
at both corners and 10 ps of setup. On the 68c3682 lane's tree stage: 2,195
HB1, 1,472 HB2, 336 HB3 and 778 HB4 were left, and the lane read 4,093 um2,
56.0% at global route, 56.05% at the end: the check fails by 0.05 points.

Second attempt (``465d051``): placement stitches the chains by location
before the tree exists, and 3,452 of the 4,625 shift paths joined flops on
different leaf buffers. ``flow/scan_reorder.tcl`` stitches each chain again
by clock leaf once the tree is built, keeping its flops and its first and
last flop. On the same placement:

.. list-table:: The lane's hold buffers and utilization, same placement
   :header-rows: 1

   * - flow
     - leaf changes in the chains
     - cells added by the tree stage's repair
     - hold buffers at global route
     - utilization at global route
   * - ``68c3682``
     - 3,452
     - 3,267
     - 4,781 (all HB4)
     - 58.0%
   * - ``99f05fe`` (sized down)
     - 3,452
     - 3,267
     - 4,781 (2,195 HB1, 1,472 HB2, 336 HB3, 778 HB4)
     - 56.0%
   * - ``465d051`` (and stitched by leaf)
     - 654
     - 1,440
     - 4,242 (2,889 HB1, 562 HB2, 167 HB3, 624 HB4)
     - 55.3%

Most shift paths still need a buffer where both flops share a leaf: their
clock-to-output at FF (about 25 ps) is short of the hold uncertainty (8 ps)
and the repair's 18 ps margin, so the leaf order turns HB2 to HB4 into HB1
rather than removing them.

Hand-off Liberty: an early view
-------------------------------

``write_timing_model`` gives each output one clocked arc, from its latest
path, and the integrator's hold check at the output then used the latest
clock-to-output. ``scripts/handoff_liberty.tcl`` now also writes
``ste_top_CORNER_early.lib``: the same model with each output's clocked
delay tables moved by the difference between the output's earliest and
latest arrival from a register (without derates, at 4 fF, paths from the
inputs left out), up to 45.0 ps at SS. The check reads it with
``read_liberty -min``. On the views of the 68c3682 rebuild:

.. list-table:: Port checks over 5 ps in ``make handoff-liberty-check``
   :header-rows: 1

   * - views
     - SS
     - TT
     - FF
   * - one view a corner
     - 162
     - 166
     - 159
   * - with the early views
     - 61
     - 67
     - 60

What is left are the plane outputs behind the lanes (6 to 8 ps, setup and
hold) and the lanes' own scan ports (10 to 23 ps), both through the lanes'
views.

Clean rebuild at 99f05fe
------------------------

``make signoff`` ran in a fresh clone of ``99f05fe`` with an empty build
folder from 14:54 UTC and ended after 163 minutes with status 1. The flow
took 36 minutes for the lane to GDS and 11 minutes for its three views,
then 71 minutes for the top; a second clean rebuild (below) shared the
machine for an hour of it.

::

   ste_lane: SIGNOFF FAIL (not signed off): 27 passed; failed: record
           fail cell_area_um2: 4040.9, recorded as 4184.8 (within 83.7)
   ste_top:  SIGNOFF FAIL (not signed off): 27 passed; failed: slack, levels
           fail setup/func/SS: -0.000617 ns, u_plane_merge.pointer[1]$_SDFFE_PN0P_/QN to m_plane_tdata[13]$_DFFE_PP_/D; 1 of 11460 endpoints miss
   flat_timing: FAIL SS setup WNS -0.6 ps TNS -0.6 ps (1 endpoints), hold worst 24.0 ps (0 endpoints), SPEF
   flat_timing: PASS FF hold worst 1.8 ps (0 endpoints), SPEF
   floorplan: check: utilization 56.0% is not within 46 to 56%

The lane's record item failed on the smaller cell area that the sizing gave;
its figures were written again with ``signoff run --record`` on the same
databases (``d60e030``). The top's ``levels`` item follows the lane's report.
Its one setup miss is also flat timing's one miss, a path inside the top
whose cells all had the faster flavour, so the ECO's flavour swaps had
nothing left on it. Its capture register stands behind two BUFx2 of the
tree stage's port padding. At ``81a2f8f`` the ECO stage gives such a cell
the slower flavour when the register still misses setup and its input hold
and output setup keep 10 ps over the margins:

::

   eco: m_plane_tdata[13]$_DFFE_PP_ clocked later, port_delay11119864 to BUFx2_ASAP7_75t_R (hold 52.2 ps, output setup 358.3 ps before)
   eco_after: ss max worst slack 4.3 ps

The clone was moved to ``81a2f8f`` and ``make top-final`` ran the two ECO
stages and the top's GDS again (the lane's ECO wrote the same database, so
its GDS stood).

.. list-table:: Flat timing, ps (endpoints), final netlists with sign-off SPEF
   :header-rows: 1

   * - check
     - ``68c3682``
     - ``99f05fe``
     - ``99f05fe`` with the ECO of ``81a2f8f``
   * - SS setup
     - -25.1 (14)
     - -0.6 (1)
     - +4.3
   * - worst SS setup through the lanes' data ports
     - -25.1 (``u_lane3``)
     - +15.9 (``u_lane3``)
     - +15.9
   * - SS hold
     - +9.9
     - +24.0
     - +24.0
   * - FF hold
     - -8.6 (5)
     - +1.8
     - +1.8

.. list-table:: ``make clock-report``, mean clock arrival, ps
   :header-rows: 1

   * - corner
     - top's registers
     - lanes' registers
     - lanes against the top, ``68c3682``
     - line buffers ahead of the top's registers
   * - SS
     - 791.4
     - 790.6
     - -18.3
     - 115.6
   * - TT
     - 593.3
     - 588.2
     - -19.3
     - 92.1
   * - FF
     - 481.0
     - 474.6
     - -18.7
     - 78.1

The tree stage read the lanes 19.0 ps ahead of the top's registers (665.3
against 684.3 ps, one delay cell), and routed they meet the top's mean within
1 ps at SS. Port registers: 466, worst +41.9 ps at SS against 55.6 ps.

The sign-off runs on those databases, the lane first (its record written
again at ``d60e030``), then the top:

::

   SIGNOFF PASS ste_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ste_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   slack setup/func/SS pass 0.004273 ns, u_plane_merge.pointer[1]$_SDFFE_PN0P_/QN to m_plane_tdata[13]$_DFFE_PP_/D
   slack hold/func/FF pass 0.005828 ns, s_axil_arready$_SDFF_PN0_/QN to g_link[1].u_link_fifo.send_data[9]$_DFFE_PP_/SI
   clocks port_skew/func/SS/clk pass 0.049615 ns (at most 0.05555), prow_data[26]$_DFFE_PP_/CLK at 0.7887, mean 0.7391

A first ``--release`` run of the top, started beside the lane's, failed
``levels`` and ``record`` (power 37.953 against 157.13 mW), because the
lane's run had emptied its folder and the top counted no lane power; run
after the lane's, it passed. The port registers' skew at SS, 49.6 ps
against 55.6 ps, leaves 6.0 ps where the clock plan aims at 10 ps (31.4 ps
at ``68c3682``); the latest are the plane row registers. ``make
idle-power``: ratio 0.1256 at TT (idle 3.2315 mW, of which clock 2.5901 mW;
workload 25.7270 mW, clock 10.4110 mW), against 0.1317 at ``68c3682``.
``make handoff`` wrote the 23 views, and ``make handoff-liberty-check`` on
them found 61, 57 and 63 port checks over 5 ps at SS, TT and FF: the plane
outputs behind the lanes (up to 8.2 ps) and the test ports that enter the
lanes (up to 64.1 ps at ``scan_en``), whose lane views now carry derates
that the comparison leaves out.

Second clean rebuild at 465d051 (scan chains by leaf)
-----------------------------------------------------

A second fresh clone, of ``465d051``, ran from 15:34 UTC beside the first.
Its lane read 55.3% utilization at global route and after the ECO, and its
whole ``signoff run`` passed setup (+20.6 ps) and hold (+10.8 ps) but
failed routing:

::

   route: 1 violations in the written database (round 0)
   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and _13752_ at 34.435 14.040 um

The marker sits in the datapath column between the two
``fakeram_256x128``, where earlier lanes had their router violations; the
route stage's clean-up round, which tears up every signal net within
0.5 um of a marker, kept it. The run was stopped before its top finished,
and the re-stitch was reverted (``12a1f0f``), so the floorplan check stays
open at 56.05% on the lane of ``99f05fe``.

Not done
--------

* The re-stitch still leaves a hold buffer on most shift paths at the
  18 ps margin (a same-leaf shift path has about 25 ps of clock-to-output
  at FF against 8 ps of uncertainty and the margin). Ordering each chain
  from later clock arrival to earlier, or a shift-path margin of its own,
  was not tried.
* The lanes' clock-to-output arcs keep the model's values without derates,
  so the top's own timing of paths out of the lanes reads better than flat
  timing; flat timing passes them in this rebuild.
