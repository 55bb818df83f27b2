# Fulmar-STE

Fulmar-STE is a four-lane PatchMatch slanted-plane stereo engine. It computes
dense depth for a rectified 8-bit camera pair of up to 1024 x 768 pixels, with
a 32-bit plane a pixel, over three iterations of a left and a right pass. It
is built on ASAP7 with an approved cell list at 900 MHz, in two levels:
`ste_lane`, hardened once and placed four times, and `ste_top`, which holds
the line buffers, plane distribution, lane-to-lane FIFOs, sequencer and
AXI4-Lite registers.

![Placed top: four lanes on the south edge, line buffers above lanes 1 and 2](doc/ste_top_placed.png)

The placed top at commit `0a86115` (on the lane of the `fdb6653` build):
the four lanes (R0, south edge), the four line-buffer SRAMs in two facing
pairs under the north edge, and the top's cells (logic blue, flops red) in
the band between them and the lanes.

## Status

The design is not signed off. The RTL is frozen at `0f72706`, and both
outlines are derived from it (lane core 104.544 x 110.16 um, die
12,067.1 um2; top die 477.36 x 238.68 um, 113,936.3 um2).

The lane that the flow builds at `0a86115` (M5 straps at a 1.65 um offset,
a timing ECO stage) went to GDS and through a whole `signoff run` in both
modes (`build/signoff/ste_lane_offset`, recorded in `runs/signoff.csv`).
Its drop, slew and setup are now met. It misses on two checks: four M2
end-of-line markers on one pair of nets, and hold by 0.4 ps at one endpoint
at FF. The top in this round is built on the views of the earlier lane
(`fdb6653` build, open on drop, setup and slew), because that lane was
ready first.

The top, built at `0a86115` on that earlier lane, went to GDS and through a
whole `signoff run` in both modes (`build/signoff/ste_top`, recorded). Its
flow now times the register clock correctly at both corners, buffers every
port and has a denser upper grid, so its drop (1.42% and 1.59%), structure,
port buffers, routing, DRC and LVS pass. It is open on setup at the test
ports in func mode, on hold (-10.4 ps SS, -21.1 ps FF), slew, clock slew,
gate simulation of one test, and the lane level. `signoff/pending` lists
every open check with its figure. The run table and records are in `runs/`
(`runs/2026-12-23-lite-clock-and-grid.rst` for this round).

Lane figures come from the whole sign-off run of the lane built at `0a86115`
unless a row says otherwise.

| target | required | measured | run and commit | state |
|---|---|---|---|---|
| function | every winner bit-exact against the model | every bench run passes at both levels, and gate simulation passes 24 of 24 runs on the lane's netlists | lane sign-off, `0a86115` | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels | lane sign-off; top `--only coverage` in CI at `63f1b5b` | met |
| mutants | 26 of 30 and 14 of 20 caught | lane 27 of 30 and 19 of 20; top 27 of 30 and 18 of 20 | lane sign-off; top in CI at `63f1b5b` | met, survivors in `runs/2026-12-22-mutants.rst` |
| samples a cycle | 3 to 5 | 3 | bench workload in the lane sign-off, `0a86115` (`runs/signoff.csv`) | met |
| cycles a candidate | at most 10 | 9 | bench workload in the lane sign-off, `0a86115` (`runs/signoff.csv`) | met |
| cycles a pixel, row starts included | at most 50 | 48 | bench workload in the lane sign-off, `0a86115` (`runs/signoff.csv`) | met |
| lane utilization | 53% with hold buffers | 52.97% derived; 49.2% placed, 55.9% routed | `runs/2026-12-23-first-pass.rst` | met |
| lane setup and hold, both modes | no negative slack | setup +1.1 ps; hold -0.4 ps at 1 of 9,737 endpoints at FF (-57.9 ps setup on the `fdb6653` lane) | lane sign-off, `0a86115` | open (hold) |
| lane slew | within Liberty | 317.1 ps worst against 320 ps | lane sign-off, `0a86115` | met |
| lane static IR drop | at most 0.3% | VDD 0.192%, VSS 0.189% (0.384% and 0.326% with the straps at a 0.3 um offset) | lane sign-off, `0a86115` | met |
| lane DRC, LVS, routing, equivalence, gate simulation, crossings, clocks, power | pass | all pass except routing: 4 M2 end-of-line markers between two nets at (34.29, 16.58) um; the kit has no antenna rules | lane sign-off, `0a86115` | open (routing) |
| scan shift | every chain shifts | lane 4 of 4; top 19 of 20 (chain 2, which runs from clk into lite_clk registers, reads 191 mismatches in 380 bits) | `make scan-shift-ste_top` on the `0a86115` top and `fdb6653` lane | open |
| x after reset | no control output unknown | none on both final netlists; all unknown without reset | `make x-after-reset XRESET_STAGE=8_final` on the `ef9df0b` top and `fdb6653` lane; not rerun on the `0a86115` top | met at `ef9df0b` |
| SLVT share and banned cells | at most 32%, none | 0% and none in both final netlists (top 216,718 cells with the lanes) | `scripts/check_cells.py`, `fdb6653` lane, `0a86115` top | met |
| top at global route | no negative slack | SS setup -60.2 ps at 33 endpoints, hold +16.8 ps SS and -1.3 ps FF at 1 endpoint, after 1,490 hold buffers | `0a86115` on the `fdb6653` lane, `runs/2026-12-23-lite-clock-and-grid.rst` | open |
| top routing, GDS and sign-off | whole run | routed clean, ECO (223 flavour swaps), GDS, whole sign-off run (`build/signoff/ste_top`, recorded): drop VDD 1.42% and VSS 1.59% (8.70% and 5.15% at `ef9df0b`), routing, LVS, equivalence, crossings, structure and port buffers pass; open on setup -266.4 ps and output setup -205.2 ps at the test ports in func mode, hold -10.4 ps SS and -21.1 ps FF (12 endpoints), 72 slew pins (433.2 ps), clock slew 108.4 ps at 4 pins, gate simulation (min_resets), levels | `0a86115` on the `fdb6653` lane | open |
| idle power | at most 15% of the workload | not measured: the gate-level SAIF holds no nets of the top module, so the check fails (a trial on placed netlists annotated only the lanes' 119,580 pins) | `scripts/idle_power.py`, `runs/2026-12-23-closure.rst` | open |
| flat timing | no negative slack with both levels flat | SS setup -401.9 ps (33 endpoints), hold -10.4 ps SS and -18.4 ps FF (23 endpoints) | `make flat-timing` on the `0a86115` top and `fdb6653` lane with sign-off SPEF | open |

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
