The top's global route: hold repair time and setup after the re-route
=====================================================================

The clean rebuild's top (``2026-12-24-clean-rebuild.rst``) stopped in its
global-route stage, in a hold repair. These runs find why that stage took
hours and change it. All of them start from the top's tree-stage database
built with ``-distance_between_buffers 45`` on the clean rebuild's lane and
placement, which is the database that ``fcfc7e2`` gives (its tree options
are that trial's; only the comment above them changed). Figures are at SS
for setup and at SS and FF for hold, on global-route parasitics unless
stated. Each run used 4 or 8 threads and wrote its log under
``/var/cache/holdexp`` on the build machine (not committed).

Where the time went
-------------------

The stage's first repair runs outside incremental routing (the top's
``flow/grt_top.tcl``). A copy of that sequence, with ``-verbose`` on the
hold repair and the clock time printed between steps, read:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - global route
     - 4 min 50 s
     - setup -170.6 ps (252 endpoints), hold -22.0 ps at SS, -18.1 ps at FF
   * - slew repair, then setup repair with 10 ps of margin
     - 5 min 25 s
     - setup -37.4 ps (12 endpoints)
   * - hold repair with 15 ps of margin
     - stopped after 35 min
     - 1,340 endpoints under the margin, worst -28.7 ps; 140 iterations,
       some 50 buffers, worst +2.2 ps when stopped

The hold repair takes about 15 s an iteration there and runs the detailed
placer between its steps. With ``-allow_setup_violations`` (no setup check
of each buffer) the same repair ran at about the same rate (110 iterations
in 20 minutes), so the setup checks are not the cost. At the tree stage, on
placement parasitics, the same command over 2,699 endpoints takes about two
minutes.

Hold margin at the tree stage
-----------------------------

The tree stage's own repair leaves hold at -11.9 ps at SS and -2.2 ps at FF
on this tree (its margin is 10 ps). A hold repair to 25 ps on placement
parasitics, run on that database, took 2 minutes; global route's hold
repair then had little left:

.. list-table::
   :header-rows: 1

   * - point
     - setup (ps)
     - hold SS / FF (ps)
   * - tree stage, as built
     - -24.4 (5 endpoints)
     - -11.9 / -2.2
   * - after the hold repair to 25 ps (3,403 more instances)
     - -13.4 (14 endpoints)
     - +27.6 / +24.1
   * - global route
     - -212.5 (275 endpoints)
     - +7.2 / +5.0
   * - after slew and setup repair
     - -33.4 (10 endpoints)
     -
   * - after the hold repair with 15 ps of margin (58 endpoints, 19
       buffers, 14 s)
     - -33.4
     - +21.9 / +15.0

This repair is now the end of the top's tree stage
(``flow/cts_hold_top.tcl``, ``TOP_CTS_HOLD_MARGIN = 25``). The 3,403
instances it adds are 0.5% of the area that the resizer counts (macros
included).

Setup after the full re-route
-----------------------------

The first repair estimates the nets that it adds or changes, without a
route. Routed again in full, the database with -37.4 ps read -98.7 ps (124
endpoints) and hold -26.7 ps at SS. A setup repair with 10 ps of margin in
an incremental session on that route, which routes each net it touches,
took it to -50.9 ps (12 endpoints) in 2.5 minutes, and did not stop with
GRT-0229, the error that keeps the first repair out of incremental
routing. That repair is now in the second, incremental part of the stage.

Hold margin of the second repair
--------------------------------

With both changes, the stage at ``fcfc7e2`` plus the two files (a run of
``make top-final``) read -59.6 ps (46 endpoints) after the re-route, and
-29.3 ps (10 endpoints) after the incremental setup repair. Its hold repair
with 25 ps of margin then found 206 endpoints under the margin, one below
zero (-5.4 ps at ``u_regs.size_error``); it ran the detailed placer five
times in 12 minutes without finishing its first ten iterations, and was
stopped. The second repair now uses the first one's margin.

The stage then closed the incremental session. That route stopped with
GRT-0116 (overflow) although 11.8% of the routing resources were used in
all, and wrote no congestion report.

Run A: routed in full after the overflow, to sign-off
-----------------------------------------------------

In run A, ``flow/grt_top.tcl`` caught that error and routed the whole top
again with its 50 congestion iterations (no overflow), and the top went on
to its detailed route, ECO and GDS (``make top-final``, stages in seconds:
global route 1,620, detailed route 1,064, ECO about 300, final 42). The tree
stage is ``fcfc7e2``'s with ``flow/cts_hold_top.tcl`` added, as committed
in ``4bad148``; its global-route stage is that of ``4bad148`` except that it
routed in full where ``4bad148`` allows the overflow.

.. list-table::
   :header-rows: 1

   * - point
     - setup at SS (ps)
     - hold SS / FF (ps)
   * - after the full re-route (global-route parasitics)
     - -75.9 (41 endpoints)
     - +22.7 / -0.8
   * - detailed route (0 violations after the first pass), before the ECO
     - -73.6 (49 endpoints)
     - +19.3 / -4.3
   * - after the ECO (314 cells to the faster flavour for setup, 2 to the
       slower for hold, a few more for slew)
     - -55.0 (15 endpoints)
     - +19.3 / -4.3

42,139 instances and 4,400.7 um2 of cells after global routing (taps
included). Run A's global-route log was later overwritten when a make
target in the same build folder started that stage again (it was stopped
after three minutes, before writing a database); the figures above were
read from the log before that. The ECO
left 23 pins over their slew limits, 15 of them lane data inputs (worst
``u_lane3/prow_data[38]``, 285 ps against the lanes' 100 ps): the full
re-route had undone the routes that the slew repair was judged on.

Whole ``signoff run`` of run A (10 threads, 1,846 s to its last check):

::

   SIGNOFF FAIL ste_top (not signed off): 25 passed; failed: ir, electrical, record; open: slack, clocks

* ``slack``: setup -55.0 ps at SS, 15 of 11,464 endpoints, all clock-gate
  enables fed from ``g_link[2].u_link_fifo.u_credits.count[2]``, whose
  clock runs through three wire-repair buffers (1,014 ps) while the gates
  are clocked at about 702 ps; hold -1.8 ps at FF at one endpoint,
  ``s_right_tdata[62]`` to ``u_right_buffer.beat_data[62]``, in both modes.
* ``clocks``: port skew 71.9 ps at SS against 55.6 ps, at
  ``u_plane_merge.rows_seen[15]`` (1 of 274 port registers); e2e3aa1 read
  95.4 ps over 2.
* ``ir``: the drop is met, 1.43% on VDD (at ``u_lane1``) and 1.59% on VSS
  (at ``u_lane2``) against 1.7%; e2e3aa1 read 2.21% at the clock root. The
  item fails only because ``signoff/pending`` still held the row for it.
* ``electrical``: the 23 slew violators above, at all three corners.
* ``record``: cell area, setup and wire length differ from the e2e3aa1
  figures in ``runs/signoff.csv``.
* Everything else passed: routing, DRC, LVS, equivalence, gate simulation,
  mutants, coverage, crossings, goals (die 113,936.3 um2).

Own checks on run A's final netlists (the clean rebuild's lane):

* ``flat_timing``: FAIL. SS setup -55.0 ps (27 endpoints), SS hold -39.5 ps
  (11 endpoints, worst ``scan_in[2]`` to ``config_weights[59]``), FF hold
  -23.3 ps (13 endpoints, worst ``s_right_tdata[62]`` to
  ``u_right_buffer.beat_data[62]``). Port paths into the lanes: worst
  setup -22.9 ps into ``u_lane3`` from ``prow_data[63]``.
* ``scan_shift``: FAIL, top chain 2 (1,067 stages) delivers its first known
  bit one cycle early (186 mismatches); the other 19 top chains and the
  lane's 4 pass. Not diagnosed in this run.
* ``cells``: PASS (0 SLVT, 0 banned; top 224,511 cells flat, lane 68,480).
* ``floorplan``: the top passes; the lane FAILS, 58.0% utilization on its
  final database against the check's window of 46 to 56%.
* ``x_after_reset``: PASS.
* ``idle_power_ratio``: PASS, ratio 0.1280 at TT (idle 3.3105 mW, of which
  the clock network 2.6603 mW; workload 25.8693 mW, clock network
  10.4737 mW), 98.64% of the top's and 99.90% of each lane's standard-cell
  output pins annotated. The e2e3aa1 top read 0.1518 (idle 3.9944 mW,
  workload 26.3115 mW).

``make clock-report`` on run A (flat, sign-off SPEF, SS):

.. list-table::
   :header-rows: 1

   * - group
     - min / mean / max (ps)
     - spread (ps)
     - count
   * - top registers
     - 801.3 / 882.7 / 1,015.4
     - 214.1
     - 4,074
   * - port registers
     - 872.0 / 904.7 / 959.3
     - 87.3
     - 467
   * - lane clock pins
     - 546.7 / 554.4 / 564.6
     - 17.9
     - 4
   * - lane registers
     - 755.0 / 802.9 / 857.4
     - 102.4
     - 18,532
   * - line-buffer SRAMs
     - 752.8 / 753.7 / 755.2
     - 2.4
     - 4
   * - lite_clk registers
     - 872.0 / 887.5 / 893.8
     - 21.9
     - 193

The top's registers are clocked 80 ps after the lanes' on average, where
the tree stage balanced them to within 10 ps on placement parasitics (its
mean top arrival was 811.1 ps). The top's tree is some 30 levels deep and
the lanes' branch about 10 above their gates, so the routed clock wires
add more delay to the top's tree than the tree stage's estimate
(``set_wire_rc -clock -layer M5``) gives it. That, and the wire-repair
buffers of the late branches, are what the next tree work has to take up.
Clock cells, flat, lanes included: 2,691 BUFx12f, 1,016 BUFx8, 153 BUFx2,
26 other buffers, 382 ICGx1 and 4 ICGx5.

Run B: a second slew repair after the full route, to sign-off
-------------------------------------------------------------

Run B is ``make top-final`` with the flow of ``78f25dc`` (the same tree
stage as run A). Its global-route stage overflowed at the incremental close
as run A did, routed in full (-75.9 ps, as in run A), and then repaired slew
once more in an incremental session: 101 violators, 116 buffers, and that
route closed without overflow. Setup then read -77.8 ps (37 endpoints) on
global-route parasitics.

.. list-table::
   :header-rows: 1

   * - point
     - setup at SS (ps)
     - hold SS / FF (ps)
   * - detailed route (0 violations after the first pass), before the ECO
     - -60.0 (38 endpoints)
     - +20.5 / -6.8
   * - after the ECO
     - -42.1 (11 endpoints)
     - +20.5 / -6.8

42,255 instances and 4,413.2 um2 of cells (taps included) after detailed
routing; no pin over a slew limit in the flow's report. Whole ``signoff
run`` (10 threads, 1,846 s to its last check), in a checkout at
``374835f`` whose stage stamps all read "inputs unchanged":

::

   SIGNOFF FAIL ste_top (not signed off): 25 passed; failed: electrical; open: slack, clocks, record

* ``slack``: setup -42.1 ps at SS, 11 of 11,464 endpoints, the same
  clock-gate enables as in run A; hold -4.6 ps at FF at the same input
  path, in both modes.
* ``clocks``: port skew 71.1 ps at SS at ``u_plane_merge.rows_seen[15]``
  (1 of 274); 48.8 ps at TT and 43.8 ps at FF pass.
* ``electrical``: no pin over a limit (worst ``u_lane3/prow_data[53]``,
  94.1 ps against 100 at SS); the item failed only because the pending row
  for run A's slew was still listed.
* ``ir``: 1.43% on VDD and 1.59% on VSS, met.
* ``record``: cell area 4,127.7 um2, setup and wire length differ from the
  e2e3aa1 figures.
* Everything else passed, DRC, LVS, routing, equivalence, gate simulation
  and mutants included.

Own checks on run B's final netlists: ``flat_timing`` FAIL (SS setup
-42.1 ps over 21 endpoints, -21.3 ps into ``u_lane3``; SS hold -37.8 ps;
FF hold -25.7 ps, worst ``s_right_tdata[62]`` to
``u_right_buffer.beat_data[62]``, which sign-off reads at -4.6 ps);
``idle_power_ratio`` PASS, 0.1279 (idle 3.3094 mW with 2.6591 mW in the
clock network, workload 25.8680 mW with 10.4725 mW); ``scan_shift`` FAIL,
top chain 2 again one bit early; ``cells`` PASS (top 224,680 cells flat, no
SLVT, none banned); ``floorplan`` PASS at the top, FAIL on the lane's 58.0%;
``x_after_reset`` PASS.

What is left, and its cause
---------------------------

* Setup at the clock-gate enables and the port skew: the top's tree. The
  wire-repair buffers that follow the tree builder make some branches
  100 ps and more late, and the routed top's registers run 80 ps after the
  lanes'. The tree stage balances on placement parasitics with M5's
  resistance; a balance against routed clock wires, or wire buffers placed
  by the tree builder itself on the leaf nets, is the next attempt.
* Hold at ``s_right_tdata[62]``: an input-port path, 4.6 ps short at FF;
  the ECO's flavour swaps found no cell to slow on it.
* Flat timing's input-port hold (-25.7 ps at FF) against sign-off's
  (-4.6 ps) on the same path: not explained yet.
* Scan chain 2: see ``signoff/pending``.
