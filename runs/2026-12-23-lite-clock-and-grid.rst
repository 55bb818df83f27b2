Register clock in the flow, the top's grid and the lane's strap offset
======================================================================

This record covers the runs behind commits ``7d9807b`` and ``0a86115``.
Figures are at SS with 5% OCV and 33 ps setup uncertainty; hold is given at
SS and FF.

The register clock in two-corner sessions
-----------------------------------------

The top's first sign-off run missed hold by -171.7 ps at SS and -117.4 ps at
FF from ``clk`` registers into the SI pins of ``lite_clk`` registers. The
flow had not seen those misses as they were. Its global route reported a
hold miss of -582 ps on the same endpoint (``config_weights[65]``), and the
hold repair gave up after 5 buffers with 57 endpoints failing. The clock
tree step had also added 13 delay buffers ahead of the ``lite_clk`` gate to
bring the ``lite_clk`` registers level with the ``clk`` registers, after
which sign-off found them about 290 ps behind at FF.

The flow's sessions hold the slow and fast corners as two scenes. A session
on the clock tree database read the clock arrival at that register as
follows.

.. list-table::
   :header-rows: 1

   * - session
     - clock arrival at FF (ps)
     - hold slack at FF (ps)
   * - both corners, ``lite_clk`` generated
     - 1,142.0
     - -554.8
   * - FF alone, ``lite_clk`` generated
     - 750.5
     - -122.6
   * - both corners, ``lite_clk`` left out (clk through the gate)
     - 750.5
     - -122.6

With both corners loaded, OpenSTA gives the generated clock the slow
corner's latency up to its gate at the fast corner too. The flow's
constraints now leave the generated clock out and time the 193 ``lite_clk``
registers on ``clk`` through their gate, with two-cycle paths among them, to
the register interface's own clock gates and to and from the AXI4-Lite
ports. Sign-off still times the generated clock. The clock tree step now
finds those registers in the netlist and measures them at SS alone: it
added 4 delay buffers (-61.4 ps to -2.9 ps), and global route repaired hold
with 1,490 buffers to +15 ps, leaving -1.3 ps at FF on one endpoint after
the full reroute.

A first run of these constraints missed the register interface's clock
gates, whose enable checks also end two-cycle paths: an AXI4-Lite address
input read -499.8 ps at one of them after the tree. They were added.

Port buffers
------------

Sign-off found 70 of the top's ports wired straight into logic and
``scan_out[0]`` at 513.5 ps of slew. Buffers put at the pins after global
placement left a west-edge input driving 150 um of wire to the plane
distribution, -99.1 ps at global route (``s_plane_tvalid`` to a clock gate's
enable). The buffers now go in ahead of global placement, which places each
between its port and its loads. The scan chains are stitched through them.

The top's drop
--------------

The top's sign-off drop was 8.70% on VDD and 5.15% on VSS against 1.7%. The
worst VDD points sat on the rail at y = 117.45 um, the first row above the
lanes, rising from 15 mV in the west to 61 mV above the east lane: the lanes'
power halo of 1 um cut the core's M5 straps short of that row, so its rails
were fed only from the channels. The VSS figure sat at the lanes' own supply
pins, fed through thin, resistive upper metal (0.4 ohm a square on M7 to M9
and 6 to 8 ohm a cut in the sign-off's analysis).

Each variant below was judged by tearing the grid off the routed top
(``ef9df0b``), building it again, and running the sign-off's own drop script
with its power and bump points.

.. list-table::
   :header-rows: 1

   * - variant
     - VDD drop
     - VSS drop
   * - as built: halo 1 um, M7 0.544 um at 10.8 um, M8 1.6 um at 25 um
     - 8.70%
     - 5.15%
   * - halo 0.27 um above and below the lanes
     - 2.94%
     - 5.15%
   * - and M7 at 5.4 um
     - 2.56%
     - 4.62%
   * - and M8 1.6 um at 12.5 um
     - 1.88%
     - 2.33%
   * - and M8 2 um at 12.5 um
     - 1.71%
     - 2.12%
   * - and M8 1.6 um at 8 um
     - 1.59%
     - 1.75%
   * - and M8 2 um at 8 um (built)
     - 1.42%
     - 1.59%
   * - and M7 0.8 um wide
     - 1.34%
     - 1.50%

M8 cannot be wider than 2 um. M8 carries no signals, so its density costs
no routing; M7 does, and stays at 0.544 um.

The lane's strap offset
-----------------------

On the ``fdb6653`` lane the drop depended on where the 2.7 um M5 straps fall
against the SRAM edges. At offsets of 0.3, 0.75, 1.2, 1.65 and 2.1 um the
what-if read 0.38%, 0.31%, 0.23%, 0.19% and 0.21% on VDD. The lane was
rebuilt with 1.65 um. Global route repaired to +7.5 ps setup and +8.0 ps
hold at FF. Detailed routing, stopped after 20 rounds, left 3 metal spacing
violations on M2 and M3 next to VSS strap vias in the datapath column
(x 31.8 to 34.4 um, y 16.6 to 17.3 um). Three rounds that removed the named
nets' wires and routed them again made it worse: 5, 7 and then 12
violations, on the same 4 nets and a neighbour. An earlier run of the same
grid without the 20-round stop was still at 2 violations after 40 rounds, at
9 minutes a round, and was stopped. The ECO stage took setup from -11.3 ps
to +16.2 ps with 19 flavour swaps.

The whole sign-off run of that lane (``build/signoff/ste_lane_offset``,
recorded in ``runs/signoff.csv``) ends with the drop and slew met and two
checks missing:

.. list-table::
   :header-rows: 1

   * - check
     - ``fdb6653`` lane
     - lane with the 1.65 um offset
   * - static drop, VDD and VSS
     - 0.384%, 0.326%
     - 0.192%, 0.189%
   * - setup, SS
     - -57.9 ps
     - +1.1 ps
   * - hold, FF
     - +4.9 ps
     - -0.4 ps at one endpoint
   * - slew, SS
     - 351.2 ps against 320 ps
     - 317.1 ps
   * - routing rules
     - none
     - 4 M2 end-of-line markers at (34.29, 16.58) um
   * - DRC deck
     - clean
     - clean

The top in this round is built on the ``fdb6653`` lane's views, since the
lane above was not ready when the top had to start.

The top at ``0a86115``
----------------------

The top was rebuilt from its power grid with the changes above, on the
``fdb6653`` lane's views. Detailed routing needed 20 rounds to reach no
violation. The ECO stage swapped 223 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ef9df0b``
     - ``0a86115``
   * - global route, repaired: setup, SS
     - -8.8 ps
     - -60.2 ps (33 endpoints)
   * - global route, repaired: hold, FF
     - -22.3 ps (57 endpoints)
     - -1.3 ps (1 endpoint)
   * - ECO: setup, SS
     - +13.6 ps
     - -19.4 ps (1 endpoint)
   * - sign-off: setup, SS
     - -279.4 ps (test ports)
     - -266.4 ps (test ports)
   * - sign-off: hold, SS and FF
     - -171.7 ps and -117.4 ps
     - -10.4 ps and -21.1 ps
   * - sign-off: drop, VDD and VSS
     - 8.70% and 5.15%
     - 1.42% and 1.59%
   * - sign-off: ports without a buffer
     - 70
     - 0
   * - sign-off: slew pins over at SS
     - 76 (513.5 ps)
     - 72 (433.2 ps)

The setup misses left at sign-off are the test ports in func mode, whose
budget of 555 ps is that of every port: ``scan_in[6]`` on the east edge feeds
lane 0 at the west end, 400 um away. The setup at global route is worse than
before because a hold buffer now sits at the start of a lane's credit-count
path (117 ps), and the ECO left one endpoint at -19.4 ps. Gate simulation
still fails ``min_resets`` on the final netlist, now at cycle 461, and has
not been traced.
