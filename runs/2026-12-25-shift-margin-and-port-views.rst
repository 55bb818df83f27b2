Scan shift margin, measured port views and the clean rebuild at cf17612
=======================================================================

The clean rebuild at ``99f05fe`` (ECO of ``81a2f8f``) signed off both
levels, and three items stayed open: the lane's floorplan check (56.05%
against a window of 46 to 56%), the hand-off Liberty check (61, 57 and 63
port checks over 5 ps at SS, TT and FF) and the clean rebuild itself, whose
own ``make signoff`` run had ended with status 1. This record finds the
cause of the first two, follows the fixes, and gives the clean rebuild of
``cf17612`` in which ``make signoff`` ended with status 0.

The lane's hold buffers: a margin meant for flat timing
--------------------------------------------------------

In the lane of ``99f05fe``, 3,633 of the 4,781 hold buffers (248 of
344 um2) stand on scan shift paths, from one register's QN to the next
one's SI. A typical one at FF on global-route parasitics, from a gated
register to an ungated one:

::

   u_ref_window.columns[8][39]$_DFFE_PP_/CLK    134.3
   .../QN (SDFHx1_ASAP7_75t_L)                29.9  164.2
   hold7273/Y (HB4xp67_ASAP7_75t_R)            36.9  201.2
   hold4485/Y (HB2xp67_ASAP7_75t_R)            22.3  223.4
   _52412_/SI, clock at 191.8, uncertainty 8.0, library hold -3.3
   slack (MET)  27.0

The global-route stage repaired every path to 18 ps of hold
(``LANE_GRT_HOLD_MARGIN``). That margin was raised from 8 ps because flat
timing reads a lane's functional hold a few ps worse than the lane alone.
Flat timing and the top's sign-off time the functional mode, where
``scan_en`` is 0, so a shift path inside a lane is timed by the lane's own
sign-off alone, in its shift mode, and the flat allowance does not apply to
it. The lane's registers also arrive over a wide range at FF (gated
152.5 to 187.0 ps, ungated 168.9 to 200.7 ps, on the final SPEF), so a chain
stitched by location crosses up to some 50 ps of skew (figures on the
flow's final SPEF of ``99f05fe``).

Fix (``cf17612``): the global-route stage repairs the functional paths
first with the SI pins' hold checks set aside (``set_false_path -hold -to``
every SI pin), then lets the SI pins back in at 12 ps
(``LANE_GRT_SHIFT_HOLD_MARGIN``: the 7.4 ps that sign-off read below the
global route's figure and some 5 ps more), and sizes each hold buffer that
feeds scan inputs alone against that margin. The top keeps one margin.

.. list-table:: The lane, same placement and tree (both clean rebuilds)
   :header-rows: 1

   * - figure
     - ``99f05fe``
     - ``cf17612``
   * - global-route hold repair, endpoints found
     - 1,599 at 18 ps
     - 329 at 18 ps (functional), then 153 at 12 ps (SI)
   * - hold buffers after sizing (HB1/HB2/HB3/HB4)
     - 4,781 (2,195/1,472/336/778)
     - 3,730 (2,001/734/308/687)
   * - of them on scan shift paths
     - 3,633, 248 um2
     - 2,509, 167 um2
   * - worst functional hold after the first repair, global route, FF
     - +16.6 ps (``reference[15]``, RSZ-0064)
     - +16.6 ps (same endpoint)
   * - floorplan check, final database
     - 56.05%, FAIL
     - 55.0% (4,016 of 7,303 um2), PASS
   * - sign-off setup at SS / hold at FF
     - +21.2 / +10.6 ps
     - +19.2 / +10.1 ps (shift hold +10.1 ps at FF too)

The shift paths are timed in place by ``make flat-shift-hold`` (both
levels' netlists and sign-off SPEF, shift mode, ``test_mode`` left free
because OpenSTA passes no edge through a clock gate whose test enable is
held at 1): on the ``cf17612`` rebuild the lanes' 18,516 scan inputs from
clk read +10.1 ps of hold at FF and +24.4 ps at SS, the top's 4,074 +16.8
and +41.7 ps; 193 scan inputs launched on lite_clk are counted and not
judged (the generated clock starts at its gate with no source latency in
that session). On the ``99f05fe`` rebuild the same run read +12.9 ps in the
lanes at FF. A 60 ps hold uncertainty makes it fail
(``make flat-shift-hold-self-test``: lanes -41.9 ps, 18,428 endpoints).

The hand-off Liberty views: measured ports
------------------------------------------

``make handoff-liberty-check`` compared the views with flat timing without
derates. Three causes stood behind the 61 to 63 differences:

* ``write_timing_model`` sets the derates aside, while the lanes' views,
  which the top's model is written through, give their input checks with
  derates. The test ports that enter the lanes differed most (``scan_en``
  setup 524.7 ps in the view, 557.9 ps flat without derates, 488.6 ps flat
  with them, at FF).
* The model's clocked output arcs fall short on long port nets.
  ``m_plane_tdata[42]`` is driven by a top register through ``output326``
  and 36 ps of wire to the west edge, with a 117 ps edge at the pin; its
  view gave 561.4 ps at hold against 569.6 ps flat, and a hierarchical
  session through the lane views gave 569.6 ps, so the model alone lost the
  8.2 ps. Its table (index by the pin's 16.65 fF plus the load) read
  567.8 ps at 4 fF, and was not monotonic when measured again.
* Measuring it again met a timer trap: once a port net's parasitics are
  reduced, a later ``set_load`` leaves its arrival unchanged
  (``m_plane_tdata[42]`` read 586.7 ps at FF at every load from 0 to 20 fF
  after a first one of 4 fF, and 636.3 ps at 2.88 fF after a first one of
  23.04 fF).

Fix (``5e8428d``): ``scripts/handoff_ports.tcl`` measures, in one session
for each output load (1, 4, 8, 16, 32, 64, 128 fF), the clocked and
combinational output arcs without derates, latest and earliest, with the
edge at the pin; in the session at the constraints' 4 fF it also measures
each input's setup and hold check with the derates, as the lanes' views do,
over the input's 200 worst endpoints at registers and lane or SRAM pins (a
path to an output port has an arc of its own: ``test_mode`` reaches
``scan_out[6]`` through an AND gate). The lane's output arcs are measured
the same way on its sign-off SPEF, giving hand-off lane views and an early
lane view, and the top is measured through them. ``scripts/handoff_liberty.tcl``
writes the figures into each view and its early view. The check now times
both sides with the sign-off derates (the views' checks carry them inside,
their arcs take them from the session, as an integrator's do) and shows
flat timing without derates beside.

.. list-table:: Port checks over 5 ps in ``make handoff-liberty-check``
   :header-rows: 1

   * - views
     - SS
     - TT
     - FF
   * - ``68c3682``, model as written, no early view
     - 162
     - 166
     - 159
   * - ``99f05fe``, early view by shifted tables
     - 61
     - 57
     - 63
   * - ``99f05fe`` databases, measured checks and clocked arcs
     - not run
     - not run
     - 16 (test_mode check at scan_out, scan_out[4] to [19])
   * - ``99f05fe`` databases, also combinational arcs and lane views measured
     - 4
     - 4
     - 4
   * - ``cf17612`` rebuild, as committed
     - 4 (up to 11.5 ps)
     - 4 (up to 10.5 ps)
     - 4 (up to 9.4 ps)

The four left are ``scan_out[4]``, ``[8]``, ``[12]`` and ``[16]`` at
setup, the first scan output of each lane, where the view is pessimistic:
at ``cf17612`` SS, ``scan_out[4]`` reads -428.6 ps in the view and -417.1 ps
flat (the check times every port on a 1,111 ps clock, the shift clock's
10 ns aside). The flat path runs from a lane register's QN through the lane's
``BUFx2`` onto 29.7 fF of wire that crosses the lane's pin into the top
(100.6 ps of wire delay at FF to the top's AND gate). A Liberty view lumps
the top's part of that wire at the lane's pin, where the lane's arc was
measured with a lumped load; the distributed wire is faster. Every other
port agrees within 0.1 ps. The self-test (the SS views against FF flat
timing) fails with 815 differences.

Clean rebuild at cf17612
------------------------

``make signoff`` in a fresh clone of ``cf17612`` with an empty build
folder, started at 19:34 UTC on 2026-12-25 on this machine (15 cores,
48 GiB), ended after 125 minutes with status 0. The flow took 29 minutes
for the lane to GDS, 10 for its three views and 47 for the top; the rest
went to the two sign-off runs and the own checks. Both levels were
deterministic up to the changed stage: the lane's global route read the
same figures as at ``99f05fe`` before its repair (SS setup -97.8 ps, FF
hold +0.3 ps).

::

   SIGNOFF PASS ste_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ste_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   floorplan: PASS ste_lane    (utilization 55.0%)
   floorplan: PASS ste_top     (utilization 8.3%)
   cells: PASS                 (lane 71,126 and top 223,780 cells, 0 SLVT, 0 banned)
   x_after_reset: PASS, no control output unknown in 256 cycles after reset
   scan_shift: PASS            (4 chains in the lane, 20 at the top)
   flat_timing: PASS SS setup WNS 11.8 ps TNS 0.0 ps (0 endpoints), hold worst 24.4 ps (0 endpoints), SPEF
   flat_timing: PASS FF hold worst 7.4 ps (0 endpoints), SPEF
   idle_power_ratio: PASS ratio 0.1243 (idle 3.1765 mW, workload 25.5573 mW)
   signoff: finished in 125 minutes, status 0

.. list-table:: Sign-off figures, ``99f05fe`` (ECO of ``81a2f8f``) against ``cf17612``
   :header-rows: 1

   * - figure
     - ``99f05fe``
     - ``cf17612``
   * - lane setup SS / hold FF
     - +21.2 / +10.6 ps
     - +19.2 / +10.1 ps
   * - lane cell area (sign-off's), power, drop
     - 4,040.9 um2, 29.73 mW, 0.19%
     - 3,964.1 um2, 29.71 mW, 0.19%
   * - top setup SS / hold FF
     - +4.3 / +5.8 ps
     - +16.0 / +7.4 ps
   * - top port skew SS / TT (limit 55.6 ps)
     - 49.6 / -
     - 47.1 / 32.2 ps
   * - top clock slew
     - 43.1 ps
     - 45.9 ps
   * - top drop VDD / VSS (limit 1.7%)
     - 1.43 / 1.59%
     - 1.42 / 1.59%
   * - top power
     - 156.9 mW
     - 156.7 mW
   * - flat timing SS setup / SS hold / FF hold
     - +4.3 / +24.0 / +1.8 ps
     - +11.8 / +24.4 / +7.4 ps
   * - idle ratio (clock share idle / workload)
     - 0.1256 (2.5901 / 10.4110 mW)
     - 0.1243 (2.5376 / 10.3473 mW)

``make clock-report`` on the same databases: the lanes' registers against
the top's by mean arrival, 6.4 ps later at SS (798.9 against 792.5 ps),
1.7 ps earlier at TT and 4.9 ps earlier at FF (``99f05fe``: 0.8, 5.1 and
6.4 ps earlier); the line-buffer SRAMs 103.9 ps ahead of the top's
registers at SS; port registers 466, the latest +49.3 ps from their mean at
SS (``u_left_buffer.row[4]``).

The top's ECO took 56 endpoints under its 15 ps setup margin in two rounds
(450 cells to the faster flavour) from -72.5 ps at SS to +16.0 ps in the
flow; sign-off read +16.0 ps. The lane's figures lie within the record
item's 2% of ``runs/signoff.csv``, which passed in both runs; the figures
were then written again from this rebuild with ``signoff run --record``.
``make handoff`` wrote the 23 views of this build in 5 minutes.

Not done
--------

* The 10 ps port skew aim at SS is missed (8.5 ps of margin, the plane row
  register ``u_left_buffer.row[4]`` the latest), and the 1.5% drop aim on
  VSS (1.59%); both pass their limits.
* The four lane scan outputs differ from flat timing by up to 11.5 ps in the
  Liberty views, pessimistic, as described above.
* The flow's own lane views (``flow/views.tcl``), which the top is built and
  signed off with, keep the model's output arcs; only the hand-off measures
  them again. Flat timing and ``make flat-shift-hold`` pass the paths out of
  the lanes in this rebuild.
