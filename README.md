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

![Top clock tree over its placement](doc/ste_top_clock.png)

The top's clock tree at the end of its tree stage in the clean rebuild
(`f25443b`), drawn over its cells by `make pictures-final`'s scripts from
`6_cts.odb`: each line joins a clock driver to a load, dark green at the
`clk` port on the west edge to orange at the leaves, lanes and SRAMs in
magenta. The trunk runs east to the lane gate row; the line buffers hang on
their own branch over lanes 1 and 2.

Routed pictures (klayout, from the GDS): `doc/ste_lane_routed.png` (lane of
the clean rebuild, M1 to M6) and `doc/ste_top_routed.png` (the last routed
top, `e2e3aa1`, with its lanes flat, M2 to M6; M7 to M9 left out, where the
power straps hide the rest).

## Status

The RTL is frozen at `0f72706`, with one later change (`05a0955`: the top
passes the lanes' scan data only in test mode; reason in `doc/plan.rst`).
Both outlines are derived from it and held by the locked limits as goals
(lane die 12,067.1 um2 against 12,068; top die 113,936.3 um2 against
113,937).

**The lane is signed off from a clean rebuild.** `make signoff` in a fresh
clone with an empty build folder (`runs/2026-12-24-clean-rebuild.rst`; all
its stages ran from the content of `f25443b`) rebuilt the lane from
synthesis to GDS, and its whole `signoff run` ended SIGNOFF PASS: 28 checks
pass, none is open, the record item included. Setup is +14.6 ps at SS and
hold +13.2 ps at FF.

**The top is not signed off.** Its last whole sign-off is of the top built
at `e2e3aa1` (SIGNOFF OPEN, below). The top's clock tree has since been
redesigned (`ce2d497`, `3f972fa`, `f25443b`; `doc/plan.rst`, Clock trees,
and `runs/2026-12-24-clock-plan.rst`): one trunk for the lanes and the top,
BUFx2 as the only delay cell that the flow adds, no cell in the rows under
the line buffers, VSS straps reaching the row below each of them, and late
port registers on branches of their own. In the clean rebuild that top did
not get past global routing: its second hold repair was still running after
two and a half hours. After its tree stage, setup read -54.0 ps at SS (41
endpoints) and hold +9.8 ps at FF on placement parasitics, and after global
routing -107.7 ps (111 endpoints). The cause found is the clock tree's wire
repair, which runs after the tree builder has balanced its tree and leaves
branches up to 140 ps apart. With the tree builder's own wire buffers 45 um
apart instead of 60, a trial on the same placement read -37.4 ps after the
global-route repair against -94.7 ps; that change, a routed top and its
whole sign-off are the next work. The top's port skew, drop, idle power and
flat timing on the new tree are therefore not measured yet.

`signoff/pending` lists every open check with its figure. The run table and
records are in `runs/`.

Lane figures come from the whole sign-off run of the clean rebuild
(`f25443b`), top figures from that of the top built at `e2e3aa1` on the lane
built at `0ebf216`, unless a row says otherwise.

| target | required | measured | run and commit | state |
|---|---|---|---|---|
| function | every winner bit-exact against the model | every bench run passes at both levels; gate simulation passes 24 of 24 runs at each level | lane: clean rebuild, `f25443b`; top sign-off, `e2e3aa1` | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels | lane: clean rebuild, `f25443b`; top sign-off, `e2e3aa1` | met |
| mutants | 26 of 30 and 14 of 20 caught | lane 27 of 30 and 19 of 20; top 27 of 30 and 18 of 20 | lane: clean rebuild, `f25443b`; top sign-off, `e2e3aa1` | met, survivors in `runs/2026-12-22-mutants.rst` |
| samples a cycle | 3 to 5 | 3 | bench workload, lane sign-off in the clean rebuild (`f25443b`) | met |
| cycles a candidate | at most 10 | 9 | bench workload, lane sign-off in the clean rebuild (`f25443b`) | met |
| cycles a pixel, row starts included | at most 50 | 48 | bench workload, lane sign-off in the clean rebuild (`f25443b`) | met |
| lane utilization | 53%, fixed at RTL freeze | 52.97% derived for the outline; 58.0% after the clean rebuild's ECO stage, tree and hold buffers included | outline: `runs/2026-12-24-lane-pass-and-top-ports.rst`; flow report of the clean rebuild, `f25443b` | met (the outline is fixed at the derived figure) |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +14.6 ps, hold +13.2 ps at FF, drop 0.19%, routing, LVS, DRC, slew, equivalence, gate simulation, crossings, clocks, power | lane sign-off in the clean rebuild, `f25443b` | met |
| scan shift | every chain shifts | lane 4 of 4; top 20 of 20 | `make scan-shift-ste_lane` and `make scan-shift-ste_top` on the final netlists (`0ebf216` lane, `e2e3aa1` top) | met |
| x after reset | no control output unknown | none on both final netlists; all unknown without reset | `make x-after-reset XRESET_STAGE=8_final`, `0ebf216` lane, `e2e3aa1` top | met |
| SLVT share and banned cells | at most 32%, none | 0% and none in both final netlists (lane 67,661 cells, top 221,716) | `scripts/check_cells.py`, `0ebf216` lane, `e2e3aa1` top | met |
| top setup and hold, both modes | no negative slack | setup -17.5 ps at SS at 1 endpoint (`prow_data[8]` into lane 3); hold met | top sign-off, `e2e3aa1` | open |
| top clocks | port registers within 55.6 ps of their mean | 95.4 ps at SS at `left_write_data[255]` (2 of 273 registers), clock slew met | top sign-off, `e2e3aa1` | open |
| top static IR drop | at most 1.7% | 2.21% on VSS at the clock root under `u_left_odd` | top sign-off, `e2e3aa1` | open |
| top routing, DRC, LVS, slew, equivalence, gate simulation, crossings, levels | pass | all pass; routed clean in 6 rounds | top sign-off, `e2e3aa1` | met |
| idle power | at most 15% of the workload | 15.18% (idle 3.9944 mW, workload 26.3115 mW at TT) | `make idle-power` on the `e2e3aa1` top and `0ebf216` lane with sign-off SPEF | open |
| flat timing | no negative slack with both levels flat | SS setup -97.1 ps (20 endpoints; worst `prow_data[8]` into lane 3), FF hold +1.7 ps | `make flat-timing` on the `e2e3aa1` top and `0ebf216` lane with sign-off SPEF | open |
| CI | about 20 minutes | 484 s, passed (482 s at `aa39ad2`) | `.ci/run` in a fresh clone with an empty HOME at `7a66a98` | met |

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
| `make pictures` | redraws the placed layout pictures in `doc/` |
| `make pictures-final` | draws both routed levels from their GDS (klayout) and the top's clock tree over its final placement |
| `make clock-report` | clock arrivals at the top's registers, port registers, lane pins, SRAMs and `lite_clk` registers, flat, per corner |
| `make flow-vs-signoff` | the flow's final timing against sign-off's on the top's worst paths |
| `make handoff` | writes the integration views (abstract, Liberty, SDC, SPEF) from the final databases |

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
