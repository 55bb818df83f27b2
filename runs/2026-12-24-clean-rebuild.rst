Clean rebuild: ``make signoff`` from an empty build folder
=========================================================

``make signoff`` ran in a fresh clone of the repository whose ``build/``
pointed at an empty folder. It started at 14:39 UTC with ``3f972fa``
checked out. At 15:09, while the lane was still in global routing,
``f25443b`` was pulled into the clone. That commit changes one file,
``flow/lane_clock.tcl``, which only the top's tree stage reads, and the
top's tree stage started at 15:57, so every stage of this run ran from
``f25443b``'s content: the lane's stages have the same inputs at both
commits, and each stage's stamp hashes the content of its inputs. The lock
item reads "not applicable" in that clone, since it has no locked limits
beside it; in the development checkout it passes at both levels.

Lane
----

The lane was rebuilt from synthesis (``ste_lane`` stages, in seconds):

.. list-table::
   :header-rows: 1

   * - synthesis
     - floorplan
     - grid
     - scan
     - placement
     - tree
     - global route
     - detailed route
     - ECO
     - final
     - three views
   * - 31
     - 4
     - 17
     - 6
     - 91
     - 101
     - 649
     - 1,275
     - 113
     - 25
     - 71

Its whole ``signoff run`` (6 threads, 1,068 s to its last check) ended:

::

   SIGNOFF PASS ste_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=4184.8 ... power_mw=29.749 period_ns=1.111
            setup_slack_ns=0.014551 hold_slack_ns=0.013181 timed_endpoints=19666

Setup is +14.6 ps at SS and hold +13.2 ps at FF. The ``record`` item passed
(20 of 20): every figure is within its tolerance of the lane rows of
``runs/signoff.csv``, which come from the development build of the same
flow (setup +26.7 ps, hold +12.8 ps there). The two lane builds are not
bit-identical: the rebuilt lane's view gives 290.1 ps of insertion delay at
SS against 289.1 ps, so the top below is not the development top either.

Top
---

Stages (seconds): synthesis 17, floorplan 5, grid 142, scan 7, placement
136, tree 1,416. After the tree stage's repair, on placement parasitics:
setup -54.0 ps at SS (41 endpoints, -842.3 ps in all), hold +9.8 ps at FF,
38,150 instances and 3,982.2 um2 of cells.

Global routing did not finish in the time this run had. Its stage started
at 16:22. The first hold repair (1,084 endpoints inside the 15 ps margin)
ran from about 16:30 to 17:15 and inserted 5 buffers. After the re-route, on
global-route parasitics, setup was -107.7 ps at SS over 111 endpoints
(-2,583.8 ps in all) and hold +1.9 ps at FF. The second hold repair (2,591
endpoints inside the 25 ps margin) started at 17:31 and had printed nothing
more at 20:00, when these records were written; the top's detailed route,
ECO, GDS and whole sign-off, and with them ``idle_power_ratio``,
``flat_timing`` and the top's own scripts on the new tree, have no result
from this run. Earlier tops spent 12 to 32 minutes in the whole stage; this
one carried about a hundred setup endpoints into its hold repairs, which
try every buffer against setup too.

Verdicts
--------

* ``ste_lane``: SIGNOFF PASS (28 passed), from empty ``build/`` in about
  40 minutes of flow and 18 minutes of sign-off.
* ``ste_top``: none; the run was still in global routing.
* Own scripts: not reached (the make target runs them after both levels'
  sign-off).

``scripts/clock_spread.tcl`` read the tree stage's database
(``6_cts.odb``, SS, placement parasitics). Its 40 worst setup paths end at
clock gates' enables, captured at 650 to 710 ps, about 100 ps before the
registers' mean, and at registers fed from ungated registers clocked late.
It groups every top register by the tree builder's subtree and by the number
of wire-repair buffers (``wire*``, ``max_length*``, BUFx3 and BUFx4f, 30 to
40 ps each) on its clock path:

.. list-table::
   :header-rows: 1

   * - subtree
     - repair buffers on the clock path
     - registers
     - arrival min / mean / max (ps)
   * - gated and root tree
     - 0
     - 2,367
     - 680.5 / 718.9 / 780.6
   * - gated and root tree
     - 2
     - 4,794
     - 728.5 / 758.7 / 789.5
   * - ungated subtree
     - 1
     - 444
     - 755.7 / 763.9 / 772.3
   * - ungated subtree
     - 3
     - 159
     - 809.8 / 825.9 / 830.4
   * - ungated subtree
     - 4
     - 102
     - 814.8 / 861.5 / 867.5

(Counts are of register data pins, scan inputs included.) The 29 repair
buffers come from ``repair_clock_nets -max_wire_length 50`` after the tree
builder has balanced its tree, so each branch that gets them runs 30 to
40 ps later per buffer, up to 140 ps between subtrees. That is the cause to
take up next: the tree builder should buffer its own wires to 50 um so that
its balancing sees them, or the branches should be balanced again after the
repair.

The tree builder's wire spacing, tried at the tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's tree stage was run again on the clean rebuild's placement and
lane, with only the top's tree options changed (``flow/clock_plan_top.tcl``
in a separate checkout; not committed as flow), to see whether wire buffers
that the tree builder places itself, and so balances, take the place of
the repair buffers:

.. list-table:: Tree stage, SS, placement parasitics
   :header-rows: 1

   * - tree options
     - port registers before branches: mean / latest (ps)
     - branches, head cells
     - BUFx2 on early port registers
     - setup after repair (ps)
     - hold after repair, FF (ps)
   * - ``-distance_between_buffers 60`` (the rebuild)
     - 770.0 / 913.8
     - 11, 28
     - 131
     - -54.0 (41 endpoints, -842.3 in all)
     - +9.8
   * - ``-distance_between_buffers 45``
     - 764.6 / 824.0
     - 2, 0
     - 141
     - -24.4 (5 endpoints, -51.2 in all)
     - -2.2 (4 endpoints)
   * - ``-distance_between_buffers 45 -sink_clustering_max_diameter 40``
     - 768.1 / 837.6
     - 5, 11
     - 47
     - -53.0 (19 endpoints, -633.5 in all)
     - +7.3

With 45 um between the tree builder's wire buffers, ``scripts/clock_spread.tcl``
counted 23 repair buffers on clock nets (29 in the rebuild) and 48 ungated
registers behind two or more of them (261 in the rebuild); its worst
setup endpoints were three clock-gate enables at -13.6 to -6.8 ps. Taken on
to global routing in the same checkout, the top with that setting read
-170.6 ps of setup at SS before repair and -37.4 ps after it (12 endpoints,
-259.6 ps in all), where the rebuild read -608.1 ps and -94.7 ps (33
endpoints, -1,078.6 ps in all) at the same points. The setting is not in
the flow of the clean rebuild.
