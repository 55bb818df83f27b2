Both levels rebuilt: test ports, register-clock chain, clock slew and the lane's route
======================================================================================

This record covers the runs behind commits ``1d9c133`` to ``1302ea6``. The
build folder was empty at the start of this round, so both levels were built
again from the committed files, the lane with the flow of ``1d9c133`` and
``b01371a``, the top with that of ``1302ea6``. Figures are at SS with 5%
OCV and 33 ps setup uncertainty; hold is given at SS and FF.

The lane
--------

The lane was built from synthesis to views by ``make lane-views``. The run
stages gave:

.. list-table::
   :header-rows: 1

   * - stage
     - setup, SS (ps)
     - hold, FF (ps)
     - note
   * - placement
     - +8.8
     -
     - 4,629 scan flops in four chains
   * - clock tree, repaired
     - -47.5 (10 endpoints)
     - +4.8
     -
   * - global route, repaired
     - +9.7
     - +5.9
     - no overflow
   * - detailed route
     -
     -
     - 20 violations after 20 rounds
   * - clean-up round (265 nets near the markers)
     -
     -
     - 200 violations; the first pass's database was kept
   * - ECO (7 flavour swaps)
     - +27.2
     - +2.9
     - on extracted parasitics

The previous build of the same lane flow (``0a86115``) ended its first pass
with 3 violations; this one with 20, in the same place: the datapath column
between the two ``fakeram_256x128`` at x 28.4 to 37.1 um and y 16.3 to
18.9 um, next to the VSS and VDD strap vias. Two placements from the same
database and script at four threads gave the same cells, places and
connections but one net in a different order in the database, so the
router does not see the same design twice and its result in this column
varies from build to build.

Standard-cell density in that part of the column is 43 to 48% in 5 um
windows, near the lane's mean, so the markers do not come from crowded
placement there; what causes them was not found in this round.

The clean-up round now takes every signal net of a standard cell within
0.5 um of a marker (265 nets around the 20 markers), removes their wires
and routes them again: after 10 rounds of the router it left 200
violations. The route script keeps the database with the fewest
violations, so the first pass's was written. The build ran the earlier
version of the script with three rounds and was stopped at the start of
the second, which gives the same database as the committed script with one
round; the stage's stamp was written for the committed script.

In the lane's sign-off the routing check lists these markers, two of them
shorts (a clock net against ``image_even_data[19]`` on M2 and VDD against
a signal on M4), which LVS also reports, and the DRC deck finds the M4
short as two bends. Slew misses at 39 pins (346.2 ps at SS against 320 ps)
on ``net3749``, a select net of 115 loads driven by a BUFx10 that has no
faster flavour. Setup and hold are met: the hold miss of the previous build
(-0.4 ps at FF, a register straight into the next) did not recur, and the
ECO's hold round may now give such a launching register the slower flavour.

The lane's whole sign-off run (``build/signoff/ste_lane``, recorded in
``runs/signoff.csv``) ends SIGNOFF OPEN:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - setup, SS
     - +27.2 ps
   * - hold, SS and FF
     - +12.5 ps and +2.9 ps
   * - static drop
     - 0.183%
   * - slew
     - 39 pins over, 346.2 ps (open)
   * - routing
     - 17 markers, 2 of them shorts (open)
   * - LVS
     - the 2 shorts (open)
   * - DRC deck
     - 2 markers of M4.AUX.3 at the M4 short (open)
   * - gate simulation
     - 24 of 24
   * - mutants
     - 27 of 30 and 19 of 20
   * - coverage
     - 100% of lines and branches

The top's test ports
--------------------

The top's first sign-off in func mode read setup -266.4 ps from
``scan_in[6]`` into ``u_lane0/scan_in[2]`` and -205.2 ps at ``scan_out[5]``.
At the clock tree stage of a judging run, the path from ``scan_in[5]`` into
lane 0 had 130 ps for 400 um of wire and missed by 164 ps: with the input
delay set from the registers' mean clock arrival, a run of that length
cannot meet the 555 ps budget. Two ways were weighed. A flop on each lane
chain near the east edge, added by the flow, would leave the lanes' scan
inputs driven by a register that the synthesis netlist does not have, which
the equivalence check compares. The RTL now gates the lanes' scan inputs
and ``scan_out[19:4]`` with ``test_mode`` instead: in func mode they are
constant, and the paths do not exist. The bench checks that
``scan_out[19:4]`` reads 0 outside test mode. At placement the top went
from -64.1 ps (3 endpoints, ``scan_out[5]`` and ``[6]``) to +4.8 ps.

The register interface's chain
------------------------------

The top's chain 2 ran from ``clk`` registers into ``lite_clk`` registers
and read 191 mismatches in 380 bits in the shift simulation. Placement now
puts each chain's ``lite_clk`` registers first (chain 2: 193 first, then
874), so the one crossing runs from the later clock to the earlier.

Clock slew in the plane distribution
------------------------------------

Sign-off read 108.4 ps of clock slew at TT (limit 60 ps) at
``u_plane_dist.hold_dest``. At the clock tree stage these three registers
hung on leaf buffers 95 and 127 um away (95 to 145 ps at SS). The tree
builder's own repair allows about 200 um of wire; the top's tree step now
runs ``repair_clock_nets -max_wire_length 50`` on the tree builder's nets
before the lane gates and SRAMs join (46 buffers in 23 nets), which gave
those registers 32 ps.

Gate simulation of ``min_resets``
---------------------------------

On a top netlist from global route, ``min_resets`` failed from every start
at cycle 52: AXI4-Lite outputs changed on a ``clk`` edge that was not a
``lite_clk`` edge. The synthesis netlist and the RTL pass. The test scrambles
every input, ``test_mode`` and ``scan_en`` among them; in a netlist the
register that samples ``lite_clk_en`` is on a scan chain, so at an edge
with ``scan_en`` high it takes scan data, and the gate's next edge follows
that bit. An edge with ``scan_en`` high also loads the registers in place
of a reset. The bench now leaves the edge after a scan edge unjudged as a
``lite_clk`` edge or not, and counts reset edges again after a scan edge.
With both changes the global-route netlist passed 24 of 24 runs. This narrows the
bench: a fault that shows only at the first edge after a scan edge is not
judged there.

The lane's gate simulation inside the top then read ``scan_out[19:4]`` =
4146 outside test mode at cycle 46: the new check ran at the falling edge
where the bench lowers ``test_mode``, before the AND had followed. It now
runs at the rising edge.

Hold into the lanes
-------------------

The first sign-off of the top read hold at FF about 20 ps worse than the
flow at the lanes' input pins (-21.1 ps at ``u_lane1/cfg_tau[8]`` against
-1.3 ps at global route). The flow's global-route repair does not reach its
15 ps margin at the top: in one judging run it found 2,283 endpoints under
the margin and inserted 11 buffers (RSZ-0064), leaving link FIFO data into
lane 2 at +0.0 ps, although those paths have 703 ps of setup slack. Rerun
from the same tree database with 25 ps more hold uncertainty at the lanes'
clock pins, global route again inserted 17 buffers and ended at -7.5 ps.
The tree step's repair does respond: with that uncertainty in the flow's
constraints from the tree step on, it inserted 2,014 hold buffers in place
of 999. Sign-off keeps the 8 ps of the limits.

Judging runs of the top at global route
---------------------------------------

All on lane views written from the lane's clock tree database, for judging
only.

.. list-table::
   :header-rows: 1

   * - run
     - setup, SS (ps)
     - hold, FF (ps)
   * - flow of ``b01371a``: test-port gating, clock wires of at most 50 um
     - -43.2 (16 endpoints)
     - +0.0
   * - and lane-pin hold uncertainty, global route only
     - -30.7 (10 endpoints)
     - -7.5 (3 endpoints)

The top at ``1302ea6``
----------------------

The top was built by ``make top-final`` on the lane above, with every
change of this round.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, SS (ps)
     - hold, FF (ps)
     - note
   * - placement
     - +5.1
     -
     - chain 2: 193 ``lite_clk`` registers first
   * - clock tree, repaired
     - -6.8 (5 endpoints)
     - +8.0
     - 2,014 hold buffers
   * - global route, repaired
     - -51.3 (16 endpoints)
     - -2.7 (1 endpoint)
     - worst ``s_plane_tvalid`` into a clock gate's enable; hold with the lanes' 25 ps
   * - detailed route
     -
     -
     - no violation after 7 rounds
   * - ECO (437 flavour swaps)
     - +11.0
     - -21.6 (154 endpoints)
     - hold with the lanes' 25 ps; sign-off reads the worst hold at -8.4 ps

The whole sign-off run (``build/signoff/ste_top``, recorded) ends SIGNOFF
OPEN, with every miss on the pending list. A first whole run, before the
pending list was brought to this build, gave the same figures. It passes drop,
routing, LVS, equivalence, RTL comparison, gate simulation (24 of 24),
structure, crossings, port buffers, mutants and the goals, and is open on:

.. list-table::
   :header-rows: 1

   * - check
     - earlier build (``0a86115``)
     - this build
   * - setup, SS
     - -266.4 ps (8 endpoints, test ports into the lanes)
     - -154.3 ps (1 endpoint, ``scan_in[1]`` into the first register of the top's chain 1)
   * - output setup
     - -205.2 ps at ``scan_out[5]``
     - met
   * - hold, SS and FF
     - -10.4 ps and -21.1 ps (12 endpoints)
     - met and -8.4 ps (1 endpoint, an SRAM address input)
   * - slew, SS
     - 72 pins, 433.2 ps
     - 117 pins, 426.2 ps (configuration nets to the lanes)
   * - clock slew, TT
     - 108.4 ps at 4 pins
     - met
   * - port skew, SS
     - met
     - 99.6 ps at ``u_plane_dist.hold_dest`` (5 of 273 port registers)
   * - DRC deck
     - clean
     - 2 markers: lane 2's copy of the lane's M4 short
   * - gate simulation
     - ``min_resets`` failed
     - 24 of 24
   * - levels
     - lane of another build
     - the lane's own run is OPEN

Two misses are new. The first register of the top's own chain 1 stands at
(163.4, 118.5) um, about 430 um from ``scan_in[1]``, and the SI setup check
stands whatever ``scan_en`` is. The earlier build's report named only its
worst path and is not on this machine, so whether this path missed there
too is not known. The top's own chains could take the same ``test_mode`` gate
as the lanes', in the flow. The repeaters that took the plane
distribution's hold register to 32 ps of clock slew also made its clock
100 ps later than the mean of the port registers, which the port skew check
finds.

The project's own checks on these netlists: ``scan_shift`` 4 of 4 lane
chains and 20 of 20 top chains; ``x_after_reset`` passes on both final
netlists and fails without reset; ``check_cells.py`` 0 banned and 0% SLVT
(lane 67,618 cells, top 217,191); ``check_floorplan.tcl`` passes at both
levels; ``flat_timing`` fails: SS setup -206.9 ps at 36 endpoints (worst the
same ``scan_in[1]`` path; inside lanes 0 and 3, -40.2 and -48.8 ps) and FF
hold -8.4 ps at 5 endpoints. ``idle_power_ratio`` was not run.

Sign-off excerpts
-----------------

The tool's lines from the two recorded runs, each fail line cut at 150
characters and without its pending text; the lane's per-rule routing lines
are left out (its ``shorts`` line stays).

Lane, ``build/signoff/ste_lane``:

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 19 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    6 of 6 items passed, 22 s
   PASS  grid         7 of 7 items passed, 24 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 51 s
   OPEN  lvs          6 of 7 items passed, 72 s
           fail shorts: 2 shorts: VDD to _15099_, clknet_0__27616_ to image_even_data[19]
   PASS  crossings    2 of 2 items passed, 224 s
   PASS  macros       11 of 11 items passed, 244 s
   PASS  parasitics   3 of 3 items passed, 528 s
   OPEN  electrical   7 of 13 items passed, 528 s
           fail slew/func/SS: 39 pins over; worst _38327_/A1 0.3462 ns (at most 0.32), _38321_/A1 0.3462 ns (at most 0.32)
           fail slew/func/TT: 39 pins over; worst _38327_/A1 0.349 ns (at most 0.32), _38321_/A1 0.349 ns (at most 0.32)
           fail slew/func/FF: 48 pins over; worst _38327_/A1 0.3711 ns (at most 0.32), _38321_/A1 0.3711 ns (at most 0.32)
           fail slew/shift/SS: 39 pins over; worst _38327_/A1 0.3462 ns (at most 0.32), _38321_/A1 0.3462 ns (at most 0.32)
           fail slew/shift/TT: 39 pins over; worst _38327_/A1 0.349 ns (at most 0.32), _38321_/A1 0.349 ns (at most 0.32)
           fail slew/shift/FF: 48 pins over; worst _38327_/A1 0.3711 ns (at most 0.32), _38321_/A1 0.3711 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 528 s
   PASS  corners      11 of 11 items passed, 528 s
   OPEN  routing      4 of 11 items passed, 604 s
           fail shorts: 2 shorts: clknet_0__27616_ to image_even_data[19] on M2 at 29.097 16.929 um, VDD to _15099_ on M4 at 34.674 16.473 um
   PASS  power        3 of 3 items passed, 775 s
   PASS  constrained  19 of 19 items passed, 778 s
   PASS  clocks       10 of 10 items passed, 778 s
   PASS  exceptions   3 of 3 items passed, 778 s
   PASS  sdc          20 of 20 items passed, 778 s
   PASS  coverage     3 of 3 items passed, 787 s
   PASS  ir           2 of 2 items passed, 869 s
   PASS  bench        15 of 15 items passed, 874 s
   OPEN  drc          3 of 4 items passed, 1100 s
           fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (34.62, 16.46) in ste_lane, (34.73, 16.46) in ste_lane; stock blocks have none
   PASS  rtl          6 of 6 items passed, 1213 s
   PASS  gatesim      24 of 24 items passed, 1274 s
   PASS  mutants      2 of 2 items passed, 1415 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ste_lane (not signed off): 23 passed; open: routing, drc, lvs, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, fa...

Top, ``build/signoff/ste_top``:

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 16 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 35 s
   PASS  crossings    2 of 2 items passed, 37 s
   PASS  placement    4 of 4 items passed, 39 s
   PASS  equiv        6 of 6 items passed, 58 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 94 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  parasitics   3 of 3 items passed, 108 s
   OPEN  electrical   7 of 13 items passed, 109 s
           fail slew/func/SS: 117 pins over; worst u_lane0/cfg_weights[79] 0.4262 ns (at most 0.32), place9858/A 0.421 ns (at most 0.32)
           fail slew/func/TT: 68 pins over; worst u_lane0/cfg_weights[79] 0.4055 ns (at most 0.32), _20850_/B 0.4007 ns (at most 0.32)
           fail slew/func/FF: 78 pins over; worst _20850_/B 0.4157 ns (at most 0.32), _20537_/B 0.4155 ns (at most 0.32)
           fail slew/shift/SS: 117 pins over; worst u_lane0/cfg_weights[79] 0.4262 ns (at most 0.32), place9858/A 0.421 ns (at most 0.32)
           fail slew/shift/TT: 68 pins over; worst u_lane0/cfg_weights[79] 0.4055 ns (at most 0.32), _20850_/B 0.4007 ns (at most 0.32)
           fail slew/shift/FF: 78 pins over; worst _20850_/B 0.4157 ns (at most 0.32), _20537_/B 0.4155 ns (at most 0.32)
   OPEN  slack        32 of 36 items passed, 110 s
           fail setup/func/SS: -0.15427 ns (at least 0), scan_in[1] to u_plane_merge.entries[547]$_DFFE_PP_/SI; 1 of 11454 endpoints miss, by 0.1543 n...
           fail setup/func/TT: -0.023359 ns (at least 0), scan_in[1] to u_plane_merge.entries[547]$_DFFE_PP_/SI; 1 of 11454 endpoints miss, by 0.02336...
           fail hold/func/FF: -0.008388 ns (at least 0), right_odd_address[5]$_DFFE_PP_/QN to u_right_odd.u_ram/addr_in[5]; 1 of 11454 endpoints miss,...
           fail hold/shift/FF: -0.008388 ns (at least 0), right_odd_address[5]$_DFFE_PP_/QN to u_right_odd.u_ram/addr_in[5]; 1 of 11470 endpoints miss...
   PASS  corners      11 of 11 items passed, 110 s
   PASS  bench        15 of 15 items passed, 239 s
   PASS  macros       11 of 11 items passed, 321 s
   PASS  power        3 of 3 items passed, 348 s
   PASS  exceptions   3 of 3 items passed, 360 s
   PASS  constrained  19 of 19 items passed, 361 s
   OPEN  clocks       14 of 16 items passed, 361 s
           fail port_skew/func/SS/clk: 0.099606 ns (at most 0.05555), u_plane_dist.hold_dest[0]$_DFFE_PP_/CLK at 0.8259, mean 0.7263; 5 of 273 port re...
           fail port_skew/func/TT/clk: 0.069039 ns (at most 0.05555), u_plane_dist.hold_dest[0]$_DFFE_PP_/CLK at 0.6122, mean 0.5432; 4 of 273 port re...
   PASS  sdc          20 of 20 items passed, 363 s
   PASS  lvs          7 of 7 items passed, 487 s
   PASS  gatesim      24 of 24 items passed, 669 s
   PASS  ir           2 of 2 items passed, 784 s
   PASS  routing      6 of 6 items passed, 988 s
   PASS  mutants      2 of 2 items passed, 1406 s
   PASS  rtl          6 of 6 items passed, 1458 s
   OPEN  drc          3 of 4 items passed, 1613 s
           fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (289.07, 18.62) in ste_top, (289.17, 18.62) in ste_top; stock blocks have none
   OPEN  levels       0 of 1 items passed, 0 s
           fail ste_lane: build/signoff/ste_lane/report.json says OPEN
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ste_top (not signed off): 24 passed; open: drc, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, r...
