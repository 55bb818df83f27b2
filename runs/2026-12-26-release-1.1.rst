Release 1.1: new-user trial and the clean rebuild at e9ed6a6
============================================================

Release 1.1 is the signed-off state of the clean rebuild at ``cf17612``,
made again from the release candidate so that every hand-off document reads
from one run. This record gives the trial of the README as a new user would
follow it, the mends that it led to, the clean rebuild of the mended commit
``e9ed6a6`` and the runs on its databases.

New-user trial
--------------

A fresh clone of ``1a77d71`` was laid out as CI lays out its checkout. Its
build folder was a copy of the ``cf17612`` rebuild's, so that the trial
could reach the hand-off views without a rebuild, and every flow stage
reported "inputs unchanged" in it. The README was then followed from the top.

.. list-table::
   :header-rows: 1

   * - step
     - what happened
     - mend
   * - ``make ci``
     - passed in 7.7 minutes (``lock`` judged and passed at both levels)
     - none
   * - ``make cases``, ``make schedule``, ``make model-check``
     - passed, and ``make cases`` left the committed vectors unchanged
     - none
   * - ``make handoff`` after ``make ci``
     - ``make ci`` had written the lane's views from its placement, so the
       lane's view stages ran again from the final lane (147 and 161 s at TT
       and FF; the SS stage had run in the step below). The views came out
       as before, since every top stage, whose inputs include them, then
       read "inputs unchanged"
     - README: the effect is stated
   * - ``make bump-sources`` beside ``make handoff``
     - both runs reached the lane's SS view stage at once and wrote the same
       files, and one failed its own check (``views: no input pin or no
       check found``)
     - README: one ``make`` at a time in a build folder
   * - ``make handoff``
     - one session at a time, the first 10 of the 42 port sessions took 20
       minutes; with eight jobs the whole target took 5.0 minutes, and the
       23 views equal those written at ``3d24f00`` on the same databases
     - ``make handoff`` runs eight sessions side by side (``HANDOFF_JOBS``)
   * - ``make handoff-liberty-check``
     - took 9.3 minutes and ended in failure, with the 4 port checks of ``handoff_liberty`` over 5 ps at each of SS, TT and FF, as listed; the README did not say that it fails
     - README: it fails while ``handoff_liberty`` is open
   * - ``make flat-shift-hold``, ``make clock-report``, ``make
       flow-vs-signoff``, ``make pictures-final``
     - passed with the figures of the ``cf17612`` rebuild; the routed
       pictures came out byte for byte as committed
     - README: they read sign-off's parasitics, so they follow ``make
       signoff``
   * - the release bars
     - the README gave no command for them
     - ``make signoff-release`` runs ``signoff run --release`` at both levels,
       each in its own folder
   * - order, time and room
     - the README gave the commands in a table but not their order, the time
       of ``make signoff`` or the room that a build takes
     - README: a section that takes a fresh clone to the hand-off views

The mends to the Makefile and ``mk/handoff.mk`` are in ``e9ed6a6``. They
change no flow stage, so no stage's inputs moved. The README's mends follow
in the release commit.

The clean rebuild
-----------------

``e9ed6a6`` was cloned afresh and laid out as CI lays out its checkout, so
that sign-off found the locked files and compared them. The build folder was
an empty folder on another disk, linked as ``build``. ``make signoff`` then
ran on the machine's 15 cores with the thread counts that the Makefile pins,
beside the end of the trial above and two measurement jobs of at most four
threads each on another build, so its times are not those of an idle
machine. It started at 02:06 UTC on 2026-12-26 and ended after
130 minutes with status 0.

.. list-table::
   :header-rows: 1

   * - part
     - from
     - to
     - minutes
   * - approved cell list and both syntheses
     - 02:06
     - 02:07
     - 1
   * - lane, floorplan to GDS
     - 02:07
     - 02:36
     - 29
   * - lane views at SS, TT and FF
     - 02:36
     - 02:44
     - 9
   * - lane ``signoff run``, beside the views and the top's first stages
     - 02:36
     - 02:50
     - 14
   * - top, floorplan to GDS
     - 02:44
     - 03:33
     - 49
   * - top ``signoff run``, with the own checks of the final netlists beside it
     - 03:33
     - 03:57
     - 24
   * - ``make idle-power`` and ``make flat-timing``, side by side
     - 03:57
     - 04:17
     - 20

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - passed
     - not applicable
   * - ``ste_lane``
     - SIGNOFF PASS
     - 29
     - frozen, antenna, rebuilt, levels, faults
   * - ``ste_top``
     - SIGNOFF PASS
     - 30
     - frozen, antenna, rebuilt, faults

``lock`` was judged at both levels and passed (8 locked files, no pending
row beyond the locked list, the locked limits included). The own checks in
the same run:

.. code-block:: text

   cells: build/ste_lane/8_final.v: 71126 standard cells, 0 SLVT (0.0%), 0 banned
   floorplan: utilization 55.0% (cells 4016 um2, free core 7303 um2)
   floorplan: PASS ste_lane
   cells: build/ste_top/8_final.v: 223780 standard cells, 0 SLVT (0.0%), 0 banned
   floorplan: utilization 8.3% (cells 4324 um2, free core 52231 um2)
   floorplan: PASS ste_top
   x_after_reset: PASS, no control output unknown in 256 cycles after reset
   scan_shift: PASS
   flat_timing: PASS SS setup WNS 11.8 ps TNS 0.0 ps (0 endpoints), hold worst 24.4 ps (0 endpoints), SPEF
   flat_timing: PASS FF hold worst 7.4 ps (0 endpoints), SPEF
   idle_power_ratio: PASS ratio 0.1243 (idle 3.1765 mW, workload 25.5573 mW)

Release bars and the runs on the same databases
-----------------------------------------------

After ``make signoff``, on the same databases and with the same clone:

.. list-table::
   :header-rows: 1

   * - run
     - from
     - minutes
     - outcome
   * - ``make signoff-release`` (``signoff run --release`` at both levels, side by side, folders ``ste_lane_release`` and ``ste_top_release``)
     - 04:04
     - 18 (lane), 29 (top)
     - SIGNOFF PASS at both levels (29 and 30 passed, ``release`` true in both reports), every figure equal to the run in ``make signoff``
   * - ``make flat-shift-hold``
     - 04:20
     - 3
     - PASS: lanes +10.1 ps at FF and +24.4 ps at SS over 18,516 scan inputs, top +16.8 and +41.7 ps; 193 scan inputs launched on ``lite_clk`` not judged
   * - ``make clock-report``
     - 04:23
     - 5
     - the same arrivals as at ``cf17612`` in every group and corner (top registers 792.5, 595.7 and 484.2 ps at SS, TT and FF)
   * - ``make handoff``
     - 04:20
     - 8
     - all 23 views, ``MANIFEST.txt`` at ``e9ed6a6``; every view equal to those of ``cf17612`` but the SPEF files' ``*DATE`` line
   * - ``make handoff-liberty-check``
     - 04:28
     - 11
     - ends in failure as listed in ``signoff/pending`` (``handoff_liberty``): 4 port checks over 5 ps at each of SS, TT and FF, all at setup on ``scan_out[4]``, ``[8]``, ``[12]`` and ``[16]``, the view pessimistic by up to 11.5 ps at SS; the three reports equal those of ``cf17612`` byte for byte
   * - ``make pictures``, ``make pictures-final``
     - 04:39
     - 1
     - the routed and clock-tree pictures equal the committed ones; the placed top is drawn anew from this rebuild
   * - ``signoff run signoff/ste_top.toml --only constrained --record``
     - 04:41
     - 3
     - ``timed_endpoints`` 23,160 written to ``runs/signoff.csv``

The release runs started beside ``make idle-power`` at the end of ``make
signoff``, and ``make flat-shift-hold``, ``make clock-report``, ``make
handoff`` and ``make handoff-liberty-check`` ran beside them, so these times
are longer than on an idle machine (``make handoff`` took 5.0 minutes in the
trial).

The review table's figures for the ``s_axil_*`` ports come from a session
of the flow's timer (``flow/setup.tcl``, the top's ``8_final.odb``, sign-off's
SPEF at SS and FF, ``constraints/ste_top.sdc`` in func mode) with
``report_checks -from`` the register interface's inputs and ``-to`` its
outputs. It is not a project check and is not committed. Its worst paths
agree with the sign-off items that it shares (output hold +97.0 ps at SS at
``s_axil_rdata[25]``):

.. code-block:: text

   s_axil_rdata[0]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 2910.4 2766.8  143.6 (MET)   SS setup, lite_clk
   config_width[1]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  437.5  484.5   47.0 (MET)   FF hold, lite_clk
   s_axil_rdata[25] (output)                             412.1  458.6   46.5 (MET)   FF hold, lite_clk

Against the clean rebuild at cf17612
------------------------------------

Every flow script is the same in both commits, and so is every stage's
command line, so each stage's stamp (the hash of its inputs' content and
command) shows whether its inputs were equal. The outputs were compared by
checksum.

Every stage's stamp equals that of ``cf17612`` at both levels from
synthesis to global route. Each later stamp differs because an input file
differs, while the design in it does not:

* The lane's global-route stage writes a database that differs from
  ``cf17612``'s, and so does the top's. Their DEF, netlist and route guides
  are equal. Read with OpenDB's Python API, the instances' preferred access
  points are equal too, and the only difference is the pin-access pattern
  number of 580 of the lane's hold buffers and 20 of the top's instances,
  all inserted by the stage itself. The numbers swap between patterns
  that give the same preferred access points (2 and 3, for example). The
  stage's ``pin_access`` runs on four threads, and numbering in the order
  that threads finish is the likely cause; it was not traced further.
* The detailed-route, ECO and final databases differ for that reason, but
  the final DEF and netlist of each level equal ``cf17612``'s, and so do the
  SPEF files apart from their ``*DATE`` line.
* The GDS files differ only in the dates that each structure carries.
* The lane's views, whose stamps read the lane's SPEF, come out equal byte
  for byte, and so the top's stamps up to global route are equal as well.

Every figure of both sign-off runs equals that of ``cf17612``: each item's
text and each recorded figure, with two differences that are not figures.
``lock`` is judged and passes where ``cf17612`` read it as not applicable,
which gives each level one item more in the count (29 and 30 passed, against
28 and 29), and the ``levels`` item names the lane's report by a relative
path. The own checks' lines are the same, and so are the tree stage's and
the ECO's logs.

Against the rebuild of 1a77d71 on another machine
--------------------------------------------------

A clean ``make signoff`` of ``1a77d71`` on another machine of the same
kind (15 cores) ended with status 0 after 160 minutes, with ``lock``
judged. Its figures equal this rebuild's: setup +19.2 and +16.0 ps, hold
+10.1 and +7.4 ps, power 29.706 and 156.708 mW, cell area 3,964.1 and
4,038.0 um2, flat timing +11.8, +24.4 and +7.4 ps and idle ratio 0.1243,
with 29 and 30 items passed. The flow stages of ``1a77d71`` and ``e9ed6a6``
are the same: ``e9ed6a6`` changes only the hand-off rule and adds the
release target. This rebuild took 130 minutes. The other machine's stage
times were not available here, so the 30 minutes between the two are not
attributed. Both runs give 23,160 timed endpoints at the top.

The top's timed endpoints: 23,192 and 23,160
--------------------------------------------

``runs/signoff.csv`` holds 23,192 for the top's ``timed_endpoints``, and
the top's sign-off in this rebuild counts 23,160, as the other machine's
did. The figure in the file was written by the top's whole sign-off run of
``e2e3aa1`` with ``--record`` (commit ``7d08c49``). Every later record of
the top ran with ``--only`` on the slack, power, routing, size and placement
checks, which renews those checks' figures alone, while
``timed_endpoints`` is a figure of ``constrained``. The record item allows
2% (23,160 is 0.14% under), so it passed on every run since and nothing
showed the stale figure.

The 32 endpoints are clock-gate checks. The ``e2e3aa1`` top was built on the
placement that the flow of ``436b36c`` made, since ``e2e3aa1`` changed no
placement script, and that placement made 21 copies of clock gates for far
registers (the placement row of
``runs/2026-12-24-lane-pass-and-top-ports.rst``). The placement of this
rebuild makes 5 (``gate_clones: 5 copies of 152 clock gates, 38 registers
moved to them``), so its final netlist holds 157 ICGx cells against 173.
Each ICGx cell has setup and hold checks on both ENA and SE in the library,
so 16 fewer copies give 32 fewer timed endpoints. The top's ``constrained``
figures were recorded again from this rebuild with ``signoff run
signoff/ste_top.toml --only constrained --record``, so the file now holds
23,160.

The tagged commit
-----------------

The tagged commit differs from the rebuilt commit ``e9ed6a6`` in README.md,
doc/ and runs/ only (``git diff --stat e9ed6a6 v1.1``):

.. code-block:: text

    README.md                       | 365 +++++++++++++++++++++++-----------------
    doc/design_review.rst           | 132 ++++++++++-----
    doc/integration.rst             |  14 +-
    doc/ste_top_placed.png          | Bin 21904 -> 23068 bytes
    runs/2026-12-26-release-1.1.rst | 315 ++++++++++++++++++++++++++++++++++
    runs/README.rst                 |  23 +++
    runs/signoff.csv                |   2 +-
    7 files changed, 648 insertions(+), 203 deletions(-)

Not run
-------

* The hand-off views were not read into another tool than OpenROAD and
  OpenSTA.
* ``make flat-shift-hold`` leaves the 193 scan inputs launched on
  ``lite_clk`` unjudged, as before.
* The 30 minutes between this rebuild and the other machine's were not
  attributed, and the pin-access numbering was not traced into the tool.
* The figures of this record rest on the SRAMs' typical-only views where
  they touch them, as every sign-off figure does, and are estimates there.
