# Fulmar-STE

Fulmar-STE is a four-lane PatchMatch slanted-plane stereo engine. It computes
dense depth for a rectified 8-bit camera pair of up to 1024 x 768 pixels, with
a 32-bit plane a pixel, over three iterations of a left and a right pass. It
is built on ASAP7 with an approved cell list at 900 MHz, in two levels:
`ste_lane`, hardened once and placed four times, and `ste_top`, which holds
the line buffers, plane distribution, lane-to-lane FIFOs, sequencer and
AXI4-Lite registers.

![Placed top: four lanes on the south edge, line buffers above lanes 1 and 2](doc/ste_top_placed.png)

The placed top built with the flow at `1302ea6` (on the lane built at `b01371a`):
the four lanes (R0, south edge), the four line-buffer SRAMs in two facing
pairs under the north edge, and the top's cells (logic blue, flops red) in
the band between them and the lanes.

## Status

The design is not signed off. The RTL is frozen at `0f72706`, with one
later change (`05a0955`: the top passes the lanes' scan data only in test
mode, for the test ports' func-mode setup; reason in `doc/plan.rst`), and
both outlines are derived from it (lane core 104.544 x 110.16 um, die
12,067.1 um2; top die 477.36 x 238.68 um, 113,936.3 um2).

Both levels were built again from an empty build folder in this round: the
lane with the flow at `b01371a`, the top with the flow at `1302ea6` on that
lane. The record is `runs/2026-12-23-rebuild-and-test-ports.rst`.

The lane went to GDS and through a whole `signoff run` in both modes
(`build/signoff/ste_lane`, recorded in `runs/signoff.csv`), which ends
SIGNOFF OPEN: every miss is on `signoff/pending`. Setup (+27.2 ps),
hold (+2.9 ps at FF), drop (0.183%), gate simulation (24 of 24), equivalence
and mutants pass. It is open on routing: 17 markers (20 in the router's report) in the
datapath column between the two `fakeram_256x128`, two of them shorts,
which LVS and the DRC deck also report; and on slew at 39 pins (346.2 ps)
of one select net. The previous build of the same flow ended that column
with 3 router violations; the router's result there varies from build to
build.

The top, built on that lane, went to GDS and through a whole `signoff run`
in both modes (`build/signoff/ste_top`, recorded), which ends SIGNOFF OPEN.
Routing (no violation),
LVS, equivalence, structure, crossings, drop, gate simulation (24 of 24 runs on
the synthesis and final netlists) and mutants pass, and the clock slew
that the earlier build missed is now within its limit. The test ports' func-mode setup of
the earlier build (-266.4 ps) is gone with the RTL change above. It is open
on setup at one endpoint (-154.3 ps, `scan_in[1]` into the first register of
the top's own chain 1, 430 um from its port), hold at one SRAM input
(-8.4 ps at FF), slew at 117 pins (426.2 ps on the configuration nets to the
lanes), port skew at the plane distribution's hold register (99.6 ps
against 55.6 ps), the DRC deck (lane 2's copy of the lane's M4 short) and
the lane level.

`signoff/pending` lists every open check with its figure. The run table and
records are in `runs/`.

Lane figures come from the whole sign-off run of the lane built at
`b01371a` unless a row says otherwise.

| target | required | measured | run and commit | state |
|---|---|---|---|---|
| function | every winner bit-exact against the model | every bench run passes at both levels; gate simulation passes 24 of 24 runs at each level | lane sign-off, `b01371a`; top sign-off, `1302ea6` | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels | lane sign-off, `b01371a`; top sign-off, `1302ea6` | met |
| mutants | 26 of 30 and 14 of 20 caught | lane 27 of 30 and 19 of 20; top 27 of 30 and 18 of 20 | lane sign-off, `b01371a`; top sign-off, `1302ea6` | met, survivors in `runs/2026-12-22-mutants.rst` |
| samples a cycle | 3 to 5 | 3 | bench workload in the lane sign-off at `b01371a` (`runs/signoff.csv`) | met |
| cycles a candidate | at most 10 | 9 | bench workload in the lane sign-off at `b01371a` (`runs/signoff.csv`) | met |
| cycles a pixel, row starts included | at most 50 | 48 | bench workload in the lane sign-off at `b01371a` (`runs/signoff.csv`) | met |
| lane utilization | 53% with hold buffers | 52.97% derived; 49.2% placed, 55.9% routed | `runs/2026-12-23-first-pass.rst` | met |
| lane setup and hold, both modes | no negative slack | setup +27.2 ps; hold +12.5 ps SS, +2.9 ps FF | lane sign-off, `b01371a` | met |
| lane slew | within Liberty | 39 pins over at SS, worst 346.2 ps against 320 ps, on one select net of 115 loads (317.1 ps at `0a86115`) | lane sign-off, `b01371a` | open |
| lane static IR drop | at most 0.3% | 0.183% | lane sign-off, `b01371a` | met |
| lane DRC, LVS, routing, equivalence, gate simulation, crossings, clocks, power | pass | all pass except routing (17 markers in the datapath column, 2 of them shorts), LVS (the 2 shorts) and the DRC deck (2 M4 bends at the M4 short); the kit has no antenna rules | lane sign-off, `b01371a` | open |
| scan shift | every chain shifts | lane 4 of 4; top 20 of 20 (chain 2, with its lite_clk registers now first, shifts clean) | `make scan-shift-ste_lane` and `make scan-shift-ste_top` on the `1302ea6` top and `b01371a` lane | met |
| x after reset | no control output unknown | none on both final netlists; all unknown without reset | `make x-after-reset XRESET_STAGE=8_final` on the `1302ea6` top and `b01371a` lane | met |
| SLVT share and banned cells | at most 32%, none | 0% and none in both final netlists (lane 67,618 cells, top 217,191) | `scripts/check_cells.py`, `b01371a` lane, `1302ea6` top | met |
| top at global route | no negative slack | SS setup -51.3 ps at 16 endpoints (an input into a clock gate's enable), hold +6.2 ps SS and -2.7 ps FF at 1 endpoint, the lanes' pins with 25 ps more hold uncertainty in the flow | `1302ea6` on the `b01371a` lane | open |
| top routing, GDS and sign-off | whole run | routed clean in 7 rounds, ECO (437 flavour swaps, setup +11.0 ps in the flow), GDS, whole sign-off run (`build/signoff/ste_top`, recorded): drop, routing, LVS, equivalence, gate simulation, crossings, structure and port buffers pass; open on setup -154.3 ps at 1 endpoint (`scan_in[1]` into the top's chain 1), hold -8.4 ps at 1 SRAM input at FF, 117 slew pins (426.2 ps), port skew 99.6 ps, the DRC deck (lane 2's copy of the lane's M4 short), levels | `1302ea6` on the `b01371a` lane | open |
| idle power | at most 15% of the workload | not measured: the gate-level SAIF holds no nets of the top module, so the check fails (a trial on placed netlists annotated only the lanes' 119,580 pins) | `scripts/idle_power.py`, `runs/2026-12-23-closure.rst` | open |
| flat timing | no negative slack with both levels flat | SS setup -206.9 ps (36 endpoints; worst the same `scan_in[1]` path, inside lanes 0 and 3 -40.2 and -48.8 ps), hold +9.6 ps SS and -8.4 ps FF (5 endpoints) | `make flat-timing` on the `1302ea6` top and `b01371a` lane with sign-off SPEF | open |

The lane and the top are both larger than the first estimates. Most of the
excess is flip-flops that the specification fixes (input buffers, pixel
contexts, reference window and caches, plane output merge), and at the top
also tap cells in a mostly empty core. Nothing was cut or added to move the
figures.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls |
| `make cases` | regenerates the testbench vectors from the reference model |
| `make schedule` | simulates the pixel schedule at 3, 4 and 5 samples |
| `make model-check` | reruns the model on every case and compares with the vectors |
| `make lane-place`, `make top-place` | runs the flow through placement (synthesis, floorplan, power grid, scan, placement) |
| `make lane-cts`, `make lane-grt`, `make lane-route`, `make lane-eco`, `make lane-final` | takes the lane through the clock tree, global and detailed routing, a timing ECO that swaps cell flavours on extracted parasitics, fill, SPEF and GDS |
| `make lane-views` | writes the lane's LEF and Liberty views for the top, one corner a session |
| `make top-cts` ... `make top-final` | the same stages for the top, with the lanes as hardened blocks |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` whole at each level and the project's own checks |
| `make scan-shift`, `make idle-power`, `make flat-timing` | the project's own checks on the final netlists, each with a `-self-test` target that must fail |
| `make floorplan-check-ste_lane` | holds a placed level to its floorplan and scan targets, then shows the check failing on broken copies |
| `make cells-check-ste_lane` | counts banned cells and the SLVT share of a placed level, then shows the check failing on two bad netlists |
| `make bump-sources` | writes the top's bump feed points from its power grid and fails unless they equal the ones in `signoff/ste_top.toml` |
| `make x-after-reset` | simulates both netlists (placed, or final with `XRESET_STAGE=8_final`) in Icarus and fails on an unknown control output after reset |
| `make pictures` | redraws the layout pictures in `doc/` |

`.ci/run` installs what is missing and calls `make ci`. Each flow stage saves
a database under `build/` and runs again only when the content of its inputs
changes.

The project needs these installed tools: `signoff` (the sign-off command),
Yosys with `read_slang`, OpenROAD with OpenSTA (`sta`), KLayout, Verilator, Icarus
Verilog, Python 3 with NumPy, and the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports and registers
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the run table and a record of each run that decided something
