The top's buffer ECO with a margin, and the top signed off
==========================================================

The run of ``e89446d`` (``runs/2026-12-26-held-beat-rows-shift-and-size.rst``)
left the top at -14.7 ps of setup at SS on two plane output registers and
with two pins over their slew limit. Its buffer ECO had buffered only the
nets over 150 ps of slew on the paths that failed before its fresh detailed
route. That route moves the wires of every net, and afterwards
``m_plane_tdata[51]`` failed on another path, behind an ``OA21x2`` at 141 ps
that the ECO had not touched. One slew miss was the ECO's own delay cell
ahead of a lane input (``u_lane2/nbr_in_data[12]``, 257.6 ps against the
lane view's 100 ps); the other, ``m_plane_tdata[30]/D`` at 340.2 ps against
320 ps, was at the end of a long wire behind a ``BUFx10``, which has no
faster twin.

What changed
------------

``flow/eco_buffer.tcl`` at ``28840c6``, on the same routed database:

- a slow net is one whose driver is over 100 ps of slew (150 before) on a
  setup path at SS within 20 ps of failing (0 before), so that the paths
  that the fresh route may push over are buffered too;
- the buffer is a ``BUFx12f`` where the driver is over 150 ps, else a
  ``BUFx6f`` (a ``BUFx4`` before, which drove the 29 fF net of
  ``m_plane_tdata[51]`` at 105 ps);
- a net with a pin over its slew limit gets a ``BUFx12f`` halfway between
  its driver and the farthest such pin, which takes the loads beyond the
  halfway point;
- a lane input gets no delay cell;
- the stage extracts the routed result in a session of its own and reports
  its slack and its slew and capacitance violators.

The stage (``make top-final``, 21 minutes at 8 threads) buffered 15 slow
nets (7 with a ``BUFx12f``), put one repeater on the net of
``m_plane_tdata[30]/D`` and 45 delay cells ahead of registers behind input
ports, and routed every signal net again with no violation. It ended at
+9.5 ps setup at SS (``u_plane_merge.count[7]`` to ``m_plane_tdata[50]``),
+7.3 ps hold at FF and no slew or capacitance violator,
where the flavour ECO alone had left -29.4 ps.

A setup margin of 40 ps on the top's repair on its rerouted global routes
was tried at the same time in a build of its own, from ``8d6a9de``
with the top's tree stage of ``e89446d``. The repair reached
+15.3 ps in its incremental session, but the closing route took the plane
output paths to +2.1 ps (``m_plane_tdata[51]``) and +3.9 ps, below the
+7.4 ps of ``e89446d``. The run was stopped in detailed routing once the ECO
above had met timing at its stage, and the change is not in the flow.

Sign-off
--------

``make signoff`` at ``28840c6``, started at 22:54 UTC on 2026-12-26 in the
build folder of ``e89446d``, on 15 cores. Every stage up to the top's route
read "inputs unchanged", and the top's ECO and final stages had run from
this commit's files. It ended after 68 minutes with status 1:

- ``ste_lane``: SIGNOFF PASS (29 passed), setup +30.2 ps at SS, hold
  +10.2 ps at FF, as in the run of ``e89446d``.
- ``ste_top``: SIGNOFF FAIL (27 passed; failed ``slack`` and
  ``electrical``; ``record`` open). Each of ``slack`` and ``electrical``
  failed on one item alone, a pending row with nothing left under it
  ("nothing fails under the pending row ste_top:slack:setup/func/SS: remove
  the row", and the same for ``ste_top:electrical:slew/*``). ``record``
  failed on the synthesized cells, 17,764 against the 18,306 recorded for
  release 1.1, as its pending row said.

Every timing item passed: setup +9.5 ps at SS, +144.4 ps at TT, +215.5 ps
at FF; hold +7.3 ps at FF, +23.6 ps at TT, +34.3 ps at SS, in both modes; no
pin over its slew or capacitance limit (worst slew ``u_lane1/prow_data[60]``
93.5 ps at SS against 100 ps); port skew 47.7 ps at SS against 55.6 ps
(``m_plane_tdata[0]``); clock slew 32.7 ps at TT; drop 1.42% on VDD and
1.59% on VSS; 156.8 mW; ``size`` 17,572 cells against 18,000; 32,380 placed
cells.

The own checks on the same final netlists all passed: ``flat_timing`` (SS
setup +9.5 ps, SS hold +17.0 ps, FF hold +5.6 ps), ``flat_shift_hold``
(all 22,786 scan inputs timed; FF +10.2 ps in the lanes, +15.6 ps from
``clk`` and +23.5 ps from ``lite_clk`` at the top), ``idle_power_ratio``
(0.1294 at TT, idle 3.3154 mW against 25.6177 mW), ``scan_shift`` (20
chains at the top, 4 in the lane), ``x_after_reset``, ``cells`` and
``floorplan``.

The two pending rows and the record's row were then taken out, and the top
was signed off again on the same databases with the record renewed:
``signoff run signoff/ste_top.toml --record`` gave SIGNOFF PASS (29 passed;
``record`` not applicable, "20 figures were written to runs/signoff.csv,
not compared") with the same figures. The recorded setup slack moved from
+16.0 ps to +9.5 ps, hold from +7.4 ps to +7.3 ps, the synthesized cells
from 18,306 to 17,764 and the timed endpoints from 23,160 to 23,336.

.. list-table:: The top at sign-off, SS unless marked
   :header-rows: 1

   * - figure
     - ``e89446d``
     - ``28840c6``
   * - setup
     - -14.7 ps (2 endpoints)
     - +9.5 ps
   * - hold at FF
     - +6.8 ps
     - +7.3 ps
   * - pins over their slew limit
     - 2 (257.6 ps against 100 ps, 340.2 ps against 320 ps)
     - 0 (worst 93.5 ps against 100 ps)
   * - port skew
     - 49.1 ps
     - 47.7 ps
   * - flat timing, setup and FF hold
     - -14.7 ps, +5.5 ps
     - +9.5 ps, +5.6 ps
   * - placed cells
     - 32,368
     - 32,380

Views
-----

``make handoff`` wrote 23 views from these databases, and ``make
handoff-liberty-check`` failed at each of SS, TT and FF with 8 port checks
over 5 ps, all setup at the first and the last scan output of each lane,
where the view is pessimistic by up to 11.7 ps at SS (``scan_out[15]``,
-100.5 ps in the view against -88.8 ps flat). The views of release 1.1
differed at the first outputs alone. The last outputs' difference was not
analysed, and ``handoff_liberty`` stays open.

Clean rebuild and release bars
------------------------------

``make signoff`` in a fresh clone of ``28840c6`` with an empty build folder,
started at 22:55 UTC alongside the runs above, ended after 190 minutes with
status 0. Commit ``6a3e0a5`` (``signoff/pending`` without the top's rows,
the renewed ``runs/signoff.csv`` and two pictures) was pulled into the clone
before its top sign-off began. Both levels gave SIGNOFF PASS (lane 29
passed, top 30 passed with ``record`` compared), and every own check
passed. The top's netlist and DEF are byte for byte those of the first
build, the stage logs differ only in run times, and every figure in both
levels' ``report.json`` is equal. The stages took 132 minutes in all, the
top's global route 24 and its ECO 26 on a shared machine.

``make signoff-release`` on the first build's databases gave SIGNOFF PASS
at both levels (lane 29 passed, top 30 passed).

Not run: ``make clock-report``, ``make power-groups`` and ``make
flavour-share`` on these databases, and ``make handoff`` on the clean
rebuild's.
