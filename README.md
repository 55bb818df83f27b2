# Fulmar-STE

Fulmar-STE is a four-lane PatchMatch slanted-plane stereo engine. It computes
dense depth for a rectified 8-bit camera pair of up to 1024 x 768 pixels, with
a 32-bit plane a pixel, over three iterations of a left and a right pass. It
is built on ASAP7 with an approved cell list at 900 MHz, in two levels:
`ste_lane`, hardened once and placed four times, and `ste_top`, which holds
the line buffers, plane distribution, lane-to-lane FIFOs, sequencer and
AXI4-Lite registers.

![Placed top: four lanes on the south edge, line buffers above lanes 1 and 2](doc/ste_top_placed.png)

The placed top built with the flow at `e2e3aa1` (on the lane built at `0ebf216`):
the four lanes (R0, south edge), the four line-buffer SRAMs in two facing
pairs under the north edge, and the top's cells (logic blue, flops red) in
the band between them and the lanes.

## Status

The lane is signed off; the top is not. The RTL is frozen at `0f72706`,
with one later change (`05a0955`: the top passes the lanes' scan data only
in test mode, for the test ports' func-mode setup; reason in
`doc/plan.rst`), and both outlines are derived from it (lane core 104.544 x
110.16 um, die 12,067.1 um2; top die 477.36 x 238.68 um, 113,936.3 um2).

The lane was built from placement with the flow at `0ebf216`, and its whole
`signoff run` in both modes (`build/signoff/ste_lane`, recorded in
`runs/signoff.csv`) ends SIGNOFF PASS: 27 checks pass, none is open. Setup
is +18.0 ps at SS and hold +0.6 ps at FF; routing, LVS and the DRC deck are
clean. The record is `runs/2026-12-24-lane-pass-and-top-ports.rst`.

The top was built twice on that lane, the second time with the flow at
`e2e3aa1`, and went to GDS and through a whole `signoff run` in both modes
(`build/signoff/ste_top`, recorded), which ends SIGNOFF OPEN: every miss
is on `signoff/pending`. Routing, LVS, the DRC deck,
equivalence, structure, crossings, slew, gate simulation (24 of 24),
mutants, coverage and the lane level pass. It is open on setup at one
endpoint (-17.5 ps, `prow_data[8]` into lane 3), port skew at one register
(95.4 ps at `left_write_data[255]`, the end of the top's chain 1, against
55.6 ps) and static drop (2.21% on VSS against 1.7%, at the clock root under
the SRAM `u_left_odd`). The earlier misses at the scan inputs, the SRAM
address hold, the 117 slew pins and the plane distribution's port skew are
gone.

`signoff/pending` lists every open check with its figure. The run table and
records are in `runs/`.

Lane figures come from the whole sign-off run of the lane built at
`0ebf216`, top figures from that of the top built at `e2e3aa1`, unless a row
says otherwise.

| target | required | measured | run and commit | state |
|---|---|---|---|---|
| function | every winner bit-exact against the model | every bench run passes at both levels; gate simulation passes 24 of 24 runs at each level | lane sign-off, `0ebf216`; top sign-off, `e2e3aa1` | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels | lane sign-off, `0ebf216`; top sign-off, `e2e3aa1` | met |
| mutants | 26 of 30 and 14 of 20 caught | lane 27 of 30 and 19 of 20; top 27 of 30 and 18 of 20 | lane sign-off, `0ebf216`; top sign-off, `e2e3aa1` | met, survivors in `runs/2026-12-22-mutants.rst` |
| samples a cycle | 3 to 5 | 3 | bench workload in the lane sign-off at `0ebf216` (`runs/signoff.csv`) | met |
| cycles a candidate | at most 10 | 9 | bench workload in the lane sign-off at `0ebf216` (`runs/signoff.csv`) | met |
| cycles a pixel, row starts included | at most 50 | 48 | bench workload in the lane sign-off at `0ebf216` (`runs/signoff.csv`) | met |
| lane utilization | 53% with hold buffers | 52.97% derived; 55.7% routed | `runs/2026-12-24-lane-pass-and-top-ports.rst` | met |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +18.0 ps, hold +0.6 ps at FF, drop within its limit, routing, LVS, DRC, slew, equivalence, gate simulation, crossings, clocks, power | lane sign-off, `0ebf216` | met |
| scan shift | every chain shifts | lane 4 of 4; top 20 of 20 | `make scan-shift-ste_lane` and `make scan-shift-ste_top` on the final netlists (`0ebf216` lane, `e2e3aa1` top) | met |
| x after reset | no control output unknown | none on both final netlists; all unknown without reset | `make x-after-reset XRESET_STAGE=8_final`, `0ebf216` lane, `e2e3aa1` top | met |
| SLVT share and banned cells | at most 32%, none | 0% and none in both final netlists (lane 67,661 cells, top 221,716) | `scripts/check_cells.py`, `0ebf216` lane, `e2e3aa1` top | met |
| top setup and hold, both modes | no negative slack | setup -17.5 ps at SS at 1 endpoint (`prow_data[8]` into lane 3); hold met | top sign-off, `e2e3aa1` | open |
| top clocks | port registers within 55.6 ps of their mean | 95.4 ps at SS at `left_write_data[255]` (2 of 273 registers), clock slew met | top sign-off, `e2e3aa1` | open |
| top static IR drop | at most 1.7% | 2.21% on VSS at the clock root under `u_left_odd` | top sign-off, `e2e3aa1` | open |
| top routing, DRC, LVS, slew, equivalence, gate simulation, crossings, levels | pass | all pass; routed clean in 6 rounds | top sign-off, `e2e3aa1` | met |
| idle power | at most 15% of the workload | 15.18% (idle 3.9944 mW, workload 26.3115 mW at TT); the 106 delay buffers on port registers' clocks run between frames, and the `1302ea6` top read 12.57% | `make idle-power` on the `e2e3aa1` top and `0ebf216` lane with sign-off SPEF | open |
| flat timing | no negative slack with both levels flat | SS setup -97.1 ps (20 endpoints; worst `prow_data[8]` into lane 3), FF hold +1.7 ps | `make flat-timing` on the `e2e3aa1` top and `0ebf216` lane with sign-off SPEF | open |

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
