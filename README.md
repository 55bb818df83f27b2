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

The top's clock tree over its final placement in the clean rebuild at
`cf17612`, drawn by `make pictures-final`'s scripts from `8_final.odb`: each
line joins a clock driver to a load, dark green at the `clk` port on the
west edge to orange at the leaves, lanes and SRAMs in magenta.

Routed pictures (klayout, from the GDS of the same rebuild):
`doc/ste_lane_routed.png` (lane, M1 to M6) and `doc/ste_top_routed.png`
(top with its lanes flat, M2 to M6; M7 to M9 left out, where the power
straps hide the rest).

## Status

**Both levels are signed off.** Figures in this section come from the clean
rebuild at `cf17612` (`runs/2026-12-25-shift-margin-and-port-views.rst`):
`make signoff` in a fresh clone with an empty build folder, started at
19:34 UTC on 2026-12-25 on this machine (15 cores, 48 GiB), which ended
after 125 minutes with status 0. The flow took 29 minutes for the lane to
GDS, 10 for its three views and 47 for the top.

- `ste_lane`: SIGNOFF PASS (28 passed; setup +19.2 ps at SS, hold +10.1 ps
  at FF in both modes, drop 0.19%, 29.71 mW).
- `ste_top`: SIGNOFF PASS (29 passed; setup +16.0 ps at SS, hold +7.4 ps at
  FF, +21.5 ps at TT and +29.0 ps at SS in both modes, port skew 47.1 ps at
  SS against 55.6 ps, clock slew 45.9 ps, drop 1.42% on VDD and 1.59% on
  VSS, 156.7 mW).
- Own checks on the final netlists, in the same run: `flat_timing` PASS (SS
  setup +11.8 ps, SS hold +24.4 ps, FF hold +7.4 ps), `idle_power_ratio`
  PASS (0.1243 at TT: idle 3.1765 mW against 25.5573 mW for the workload),
  `scan_shift` PASS (20 chains at the top, 4 in the lane), `x_after_reset`
  PASS, `cells` PASS (no banned cell, no SLVT cell at either level),
  `floorplan` PASS at the lane (55.0%) and at the top (8.3%).
- After the run, on the same databases: `make handoff` wrote all 23 views
  (5 minutes); `make flat-shift-hold` passed (shift hold into every scan
  input from clk +10.1 ps in the lanes and +16.8 ps at the top at FF);
  both levels' figures were written again into `runs/signoff.csv` with
  `signoff run --record`, whose record item had passed in the run itself.

The lane's floorplan check, open at 56.05% after the clean rebuild at
`99f05fe`, passes since its scan shift paths keep a hold margin of their
own at global route (12 ps against 18 ps for functional paths, which flat
timing reads a few ps worse than the lane alone): 3,730 hold buffers
against 4,781.

Open, with its best figure and what limits it (`signoff/pending`):

| item | best figure | where | what limits it |
|---|---|---|---|
| Liberty views | 4 port checks over 5 ps at each of SS, TT and FF (61, 57 and 63 at `99f05fe`), all at setup on `scan_out[4]`, `[8]`, `[12]` and `[16]`, the view pessimistic by up to 11.5 ps at SS; every other port within 0.1 ps | views of the clean rebuild at `cf17612` (`make handoff-liberty-check`, both sides with the sign-off derates) | each leaves a lane's chain through a small buffer onto a wire that crosses the lane's pin, and a Liberty view lumps that wire at the pin; three attempts are recorded (early views, derated lane checks, measured ports) |

Two aims beyond the limits are missed, each within its limit: port skew 8.5 ps of margin at SS against an aim of 10 ps (the
plane row register `u_left_buffer.row[4]`), and 1.59% of drop on VSS
against an aim of 1.5%.

## Release 1.0

Release 1.0 (tag `v1.0`, `b786987`) is the commit that added this section,
which is kept as it was written. **At release 1.0 the design was not signed
off.** The lane is signed off from a clean rebuild. The top is not, and its
clean rebuild did not reach sign-off in the time that the release had.

Figures come from two builds:

- the clean rebuild at `c389f1f` (`runs/2026-12-25-clean-rebuild.rst`):
  `make signoff` in a fresh clone with an empty build folder, started at
  02:27 UTC on 2026-12-25 on this machine (15 cores, 48 GiB). It rebuilt the
  lane from synthesis to GDS in 36 minutes, and the lane's whole
  `signoff run` (16 minutes) ended SIGNOFF PASS, as did
  `signoff run signoff/ste_lane.toml --release` on the same databases. The
  top's stages up to the end of its tree stage took 25 minutes once the
  lane's views were written, and its global-route stage, started at 03:29,
  was still in its first setup repair at 05:30, two hours into the stage.
  So the top has no verdict from this rebuild, and no `--release` run of
  the top was made. The time of a whole clean rebuild is not known: the lane
  takes under an hour with its sign-off, and the top had taken more than two
  hours;
- run B of `runs/2026-12-24-top-global-route.rst` for the top: the top
  routed with the flow of `78f25dc` (the same top flow as `c389f1f`) on the
  lane of the earlier clean rebuild at `f25443b`, and signed off at
  `374835f`. It is the best top so far, and it is not a clean rebuild.

Open, each with its best figure and what limits it (`signoff/pending`):

| item | best figure | where | what limits it |
|---|---|---|---|
| top setup | -42.1 ps at SS, 11 endpoints | run B | clock-gate enables fed from a link FIFO's credit counter whose clock runs through three wire-repair buffers, about 300 ps after the gates' |
| top hold | -4.6 ps at FF at `s_right_tdata[62]` | run B | the capturing register sits on a branch of the top's register tree 91 ps after the registers' mean |
| top port skew | 71.1 ps at SS against 55.6 ps (1 of 274 port registers); met at 35.6 ps in the later clean rebuild at `a73d4e4` | run B | wire-repair buffers added after the tree is balanced |
| flat timing | no negative slack with both levels flat | SS setup +4.3 ps, SS hold +24.0 ps, FF hold +1.8 ps | `make flat-timing` on the clean rebuild at `99f05fe` with the ECO of `81a2f8f`, sign-off SPEF | met |
| clean top | no sign-off | clean rebuild at `c389f1f` | the tree stage ended at -98.0 ps (115 endpoints, against -24.4 ps in run B) and the first global route at -581.3 ps, with one 300 um net of 615 ps. The scan stage removes dead tie nets in the order of their handles' addresses, so no two builds of the lane are the same, and the top's tree follows the lane into a different tree (mended after this release) |
| floorplan check | lane 58.0% against a window of 46 to 56% | clean rebuild's lane | the outline gives 53% at RTL freeze, and the tree, hold and repair buffers come later |
| Liberty views | differ from flat timing on 163 port checks at SS | run B's views | one arc for each output, from its latest path, and no derates in the arcs |

Three attempts were made at the top's clock tree before this release: the
stock tree with padding (`e2e3aa1`: port skew 95.4 ps, setup -17.5 ps), the
planned tree with one trunk and small delay cells (`ce2d497` to `f25443b`:
global route did not finish), and wire buffers 45 um apart with hold repair
at the tree stage and repairs after the re-route (`78f25dc`, run B: the
figures above).

Banned cells: none in either final netlist. SLVT share: 0% at both levels
(lane 68,480 cells in the clean rebuild at `c389f1f`; top 224,680 cells flat
in run B). Idle ratio: 0.1279 at TT (idle 3.3094 mW against 25.8680 mW for
the workload, run B, `make idle-power`). Every other target is met, on the
build that the table below names.

### Hand-off views

After `make signoff`, `make handoff` writes the views into `build/handoff`
and rebuilds nothing that is current: the top's GDS with the lanes merged,
its LEF abstract, Liberty at SS, TT and FF, both levels' netlists and SPEF
at each corner, the constraints of each mode, both OpenROAD databases and
the approved cell list with its script, with `MANIFEST.txt` giving the
commit and a checksum of each. `make handoff-liberty-check` then compares
the Liberty views with flat timing port by port. To write the views of a
build kept elsewhere, run `make handoff-views` with `HANDOFF_TOP`,
`HANDOFF_LANE`, `HANDOFF_CELLS`, `HANDOFF_TOP_SIGNOFF`, `HANDOFF_LANE_SIGNOFF`
and `HANDOFF_DIR` pointing at it. Run B's views were written that way
(20 views in 2.5 minutes). The clean rebuild's top has no final database, so
no view of it exists. `doc/integration.rst` tells an integrator what the
block needs.

## Targets

The RTL is frozen at `0f72706`, with one later change (`05a0955`: the top
passes the lanes' scan data only in test mode; reason in `doc/plan.rst`).
Both outlines are derived from it and held by the locked limits as goals
(lane die 12,067.1 um2 against 12,068; top die 113,936.3 um2 against
113,937).

The flow changes after release 1.0 that moved the figures are recorded in
`runs/2026-12-25-clean-rebuild.rst` (the scan stage's dead tie nets in name
order, so that every stage repeats exactly),
`runs/2026-12-25-top-late-registers.rst` (the top's late registers, layers
by resistance at global route and the slew repair on the final routes),
`runs/2026-12-25-lane-views-and-balance.rst` (the lanes' views, the lanes'
balance by their mean clock, the lane's hold buffers and the ECO step for a
register's own clock delay cell) and
`runs/2026-12-25-shift-margin-and-port-views.rst` (the scan shift paths'
own hold margin, the hand-off views' measured ports). `signoff/pending`
lists every open item with its figure. Figures below come from the clean
rebuild at `cf17612` (`make signoff`, status 0), unless a row says
otherwise.

| target | required | measured | run and commit | state |
|---|---|---|---|---|
| function | every winner bit-exact against the model | every bench run passes at both levels; gate simulation passes 24 of 24 runs at each level | sign-off of both levels, clean rebuild at `cf17612` | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off of both levels, clean rebuild at `cf17612` | met |
| mutants | 26 of 30 and 14 of 20 caught | lane 27 of 30 and 19 of 20; top 27 of 30 and 18 of 20 | sign-off of both levels, clean rebuild at `68c3682` (the RTL and bench are unchanged since; both levels' mutants items pass at `cf17612`) | met, survivors in `runs/2026-12-22-mutants.rst` |
| samples a cycle | 3 to 5 | 3 | bench workload, lane sign-off, clean rebuild at `cf17612` | met |
| cycles a candidate | at most 10 | 9 | bench workload, lane sign-off, clean rebuild at `cf17612` | met |
| cycles a pixel, row starts included | at most 50 | 48 | bench workload, lane sign-off, clean rebuild at `cf17612` | met |
| lane utilization | 53%, fixed at RTL freeze | 52.97% derived for the outline; 55.0% on the final lane, tree and hold buffers included | outline: `runs/2026-12-24-lane-pass-and-top-ports.rst`; `scripts/check_floorplan.tcl` in the clean rebuild at `cf17612` | met; the floorplan check (window 46 to 56%) passes |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +19.2 ps at SS, hold +10.1 ps at FF, drop 0.19% | lane sign-off in `make signoff`, clean rebuild at `cf17612` | met |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed) | top sign-off in `make signoff`, clean rebuild at `cf17612` | met |
| top setup and hold, both modes | no negative slack | setup +16.0 ps at SS; hold +7.4 ps at FF, +21.5 ps at TT, +29.0 ps at SS | top sign-off, clean rebuild at `cf17612` | met |
| top clocks | port registers within 55.6 ps of their mean, clock slew at most 60 ps | port skew 47.1 ps at SS, 32.2 ps at TT, 23.6 ps at FF (0 of 273 over); clock slew 45.9 ps at TT | top sign-off, clean rebuild at `cf17612` | met (the 10 ps aim at SS is missed: 8.5 ps of margin, at the plane row register `u_left_buffer.row[4]`) |
| top static IR drop | at most 1.7% | 1.42% on VDD, 1.59% on VSS (at the lanes) | top sign-off, clean rebuild at `cf17612` | met (the 1.5% aim on VSS is missed) |
| top routing, DRC, LVS, equivalence, gate simulation, crossings, levels | pass | all pass; detailed routing ended with no violation | top sign-off, clean rebuild at `cf17612` | met |
| top slew and capacitance | within the limits | none over (closest: lane input `u_lane1/cfg_weights[6]` 93.2 ps at SS against 100) | top sign-off, clean rebuild at `cf17612` | met |
| scan shift | every chain shifts | lane 4 of 4; top 20 of 20 | `make scan-shift` in the clean rebuild at `cf17612` | met |
| x after reset | no control output unknown | none on both final netlists; all unknown without reset | `make x-after-reset XRESET_STAGE=8_final` in the clean rebuild at `cf17612` | met |
| SLVT share and banned cells | at most 32%, none | 0% and none in both final netlists (lane 71,126 cells, top 223,780, as `scripts/check_cells.py` counts them) | `scripts/check_cells.py` in the clean rebuild at `cf17612` | met |
| idle power | at most 15% of the workload | 12.43% (idle 3.1765 mW, workload 25.5573 mW at TT; clock network 2.5376 and 10.3473 mW) | `make idle-power` in the clean rebuild at `cf17612`, sign-off SPEF | met, under the 13% aim |
| flat timing | no negative slack with both levels flat | SS setup +11.8 ps, SS hold +24.4 ps, FF hold +7.4 ps; shift mode, scan inputs from clk: FF hold +10.1 ps in the lanes, +16.8 ps at the top | `make flat-timing` in the clean rebuild at `cf17612`, sign-off SPEF; `make flat-shift-hold` on the same databases | met |
| CI | about 20 minutes | 621 s, passed | `.ci/run` in a fresh clone with an empty HOME at `e8d1414` | met |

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
| `make flat-shift-hold` | hold of every scan shift path with both levels flat, in the shift mode, at FF and SS (not part of `make signoff`), with a `-self-test` target |
| `make floorplan-check-ste_lane` | holds a placed level to its floorplan and scan targets, then shows the check failing on broken copies |
| `make cells-check-ste_lane` | counts banned cells and the SLVT share of a placed level, then shows the check failing on two bad netlists |
| `make bump-sources` | writes the top's bump feed points from its power grid and fails unless they equal the ones in `signoff/ste_top.toml` |
| `make x-after-reset` | simulates both netlists (placed, or final with `XRESET_STAGE=8_final`) in Icarus and fails on an unknown control output after reset |
| `make pictures` | redraws the placed layout pictures in `doc/` |
| `make pictures-final` | draws both routed levels from their GDS (klayout) and the top's clock tree over its final placement |
| `make clock-report` | clock arrivals at the top's registers, port registers, lane pins, SRAMs and `lite_clk` registers, flat, per corner |
| `make flow-vs-signoff` | the flow's final timing against sign-off's on the top's worst paths |
| `make route-gap` | the top's worst setup paths at SS timed on the routed database and on a replay of its global route, with the difference split by cause (`runs/2026-12-26-route-gap.rst`), with a `-self-test` target |
| `make handoff` | writes the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC by mode, databases, cell list) from the final databases into `build/handoff` |
| `make handoff-liberty-check` | compares the hand-off Liberty views with flat timing, port by port, at SS, TT and FF, both with the sign-off derates |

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
