Global route against detailed route at the top
================================================

In the clean rebuild at ``cf17612`` the top read +9.8 ps of setup at SS at
the end of global route and -72.5 ps on the routed database before the ECO,
which then moved 450 cells to LVT (and one back to RVT for hold). This record
measures where the 82 ps go.
Every figure comes from that rebuild's databases, measured with
``make route-gap`` (``scripts/route_gap.tcl`` and ``scripts/route_gap.py``).
The release 1.1 rebuild at ``e9ed6a6`` repeats that rebuild: its tree-stage
database, route guides, netlists and routed DEF are equal to ``cf17612``'s
(``runs/2026-12-26-release-1.1.rst``), so these figures hold for release 1.1.

Method
------

The 20 worst setup endpoints at SS are taken from ``7_route.odb`` with the
extraction that the ECO stage reads. The global route cannot be timed from
``7_grt.odb`` alone: the saved guides carry no estimate (GRT-0008), and a
fresh full route of ``7_grt.odb`` reads -16.7 ps, not +9.8 ps, because the
stage's last routes are incremental. So the global route stage is replayed
from ``6_cts.odb`` with ``flow/grt.tcl``. The replay ends at +9.8 ps, with
the same cells and a guide file identical to the rebuild's, and its estimate
is written as SPEF. No cell differs between ``7_grt.odb`` and
``7_route.odb`` on any of the paths, so the gap is parasitics alone.

Each path is then timed on ``7_route.odb`` with a chain of SPEF files that
starts at the global estimate and turns one cause at a time into the routed
one: the clock nets, then for every data net its length, its layers and its
vias under the estimate's own layer RC, then the extracted ground and
coupling capacitance, the extracted resistance, the extracted network in
full, and last every other net.

Results
-------

.. list-table:: Slack change from global route to detailed route, ps at SS
   :header-rows: 1

   * - cause
     - worst path (``u_lane3/prow_data[55]``)
     - mean of the 20 paths
   * - estimate read back from SPEF
     - +6.3
     - +10.3
   * - clock nets
     - +3.3
     - -1.6
   * - length (routed 8,453 um against 9,066 um)
     - +29.4
     - +30.1
   * - layers
     - -2.2
     - -0.4
   * - vias (3,908 routed against 2,514)
     - -3.5
     - -7.7
   * - capacitance, ground and coupling together
     - -131.5
     - -76.8
   * - resistance
     - +4.1
     - +10.6
   * - spread of R and C along the net
     - -6.5
     - -12.6
   * - total
     - -100.7 (+28.2 to -72.5)
     - -48.9

The capacitance is the cause. On the path nets the extraction gives
1,746 fF (1,146 fF of it coupling) where the estimate gives 1,489 fF. Per um
of M6, where 4,020 of the 8,453 um run, it finds 0.062 fF to ground and
0.158 fF of coupling against the estimate's 0.176 fF (25% more), and on M7
0.207 fF against 0.147 fF. Over the whole top the extraction is only 4%
above the estimate per um. Of the coupling, 833 fF is to nets driven by
repair buffers, the other long repeated nets that run beside them. The
layers agree with the guides (M6 4,020 um routed against 4,165 um), and the
resistance per via is the same (17.0 ohm against 17.2). Where a net runs
longer than its half-perimeter (up to 2.5 times, on multi-pin nets of the
plane merge), its global route is longer still, so the detours gain slack.

Of the stage delay that routing added, 870 of 956 ps sits on stages within
15 um of a lane's north edge, where the plane row buses run from the
registers on the west edge to ``u_lane3`` and where the plane output merge
runs. None sits within 10 um of an SRAM, and 33 ps is on the last wire into
a lane pin. The clock arrives 20 to 27 ps later at launch and 19 to 24 ps
later at capture on the routed database, which costs 1.6 ps on average.

Fix
---

The cause is the global route's parasitics model (layer capacitance on M6
and M7). It holds an average neighbour density, and these buses are routed
on adjacent tracks with both neighbours filled. A fix at the cause spaces
the long bus nets out with a non-default rule of double spacing on M4 to M7
before global route, since the top uses few tracks, and sets the top's
layer capacitance from its own extraction for the nets that keep minimum
spacing. This would not recover the extra vias, the spread along the net,
the clock shift, or the plane merge paths' own route east and back west.
Raising the estimate for every net, or letting the global route's repair
swap flavours, would close the gap without saving any leakage.

Not measured
------------

The fix was not tried. Hold and the FF corner were not split by cause. The
steps are taken in one order. The ground and coupling steps are only
meaningful together, because the estimate has no coupling term of its own.
