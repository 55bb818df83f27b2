# Fulmar-STE

Fulmar-STE is a four-lane PatchMatch slanted-plane stereo engine. It computes
dense depth for a rectified 8-bit camera pair of up to 1024 x 768 pixels, with
a 32-bit plane a pixel, over three iterations of a left and a right pass. It
is built on ASAP7 with an approved cell list at 900 MHz, in two levels:
`ste_lane`, hardened once and placed four times, and `ste_top`, which holds
the line buffers, plane distribution, lane-to-lane FIFOs, sequencer and
AXI4-Lite registers.

![Placed top: four lanes on the south edge, line buffers above lanes 1 and 2](doc/ste_top_placed.png)

The placed top of the release 1.1 rebuild (`make pictures`): the four lanes
(R0, south edge), the four line-buffer SRAMs in two facing pairs under the
north edge, and the top's cells (logic blue, flops red) in the band between
them and the lanes.

## Release 1.1

Release 1.1 (tag `v1.1`) is signed off. The figures in this section and
under Targets come from one clean rebuild of `e9ed6a6`, unless a row says
otherwise: `make signoff` in a fresh clone with an empty build folder, laid
out as CI lays out its checkout, so that sign-off judged `lock` at both
levels. It started at
02:06 UTC on 2026-12-26 on a machine with 15 cores and 48 GiB and ended
after 130 minutes with status 0. The record is
`runs/2026-12-26-release-1.1.rst`. The tagged commit differs from the rebuilt
one only in README.md, doc/ and runs/.

| part of the rebuild | minutes |
|---|---|
| the approved cell list and both syntheses | 1 |
| lane, floorplan to GDS | 29 |
| lane views at SS, TT and FF (beside the lane's sign-off) | 9 |
| lane `signoff run` (beside the lane views and the top's first stages) | 14 |
| top, floorplan to GDS | 49 |
| top `signoff run`, with the own checks of the final netlists beside it | 24 |
| `make idle-power` and `make flat-timing`, side by side | 20 |

Signed off:

- `ste_lane`: SIGNOFF PASS (29 passed), and SIGNOFF PASS with `--release`
  on the same databases. Setup +19.2 ps at SS, hold +10.1 ps at FF in both
  modes, drop 0.19% on VDD and 0.18% on VSS, 29.71 mW.
- `ste_top`: SIGNOFF PASS (30 passed), and SIGNOFF PASS with `--release` on
  the same databases. Setup +16.0 ps at SS, hold +7.4 ps at FF in both
  modes, port skew 47.1 ps at SS against 55.6 ps, clock slew 45.9 ps, drop
  1.42% on VDD and 1.59% on VSS, 156.7 mW.
- Every check of the project's own that `make signoff` runs passes on the
  same final netlists: `flat_timing` (SS setup +11.8 ps, SS hold +24.4 ps,
  FF hold +7.4 ps), `idle_power_ratio` (0.1243 at TT, idle 3.1765 mW
  against 25.5573 mW for the workload), `scan_shift` (20 chains at the top,
  4 in the lane), `x_after_reset`, `cells` (no banned cell and no SLVT cell
  at either level) and `floorplan` (lane 55.0%, top 8.3%).
- On the same databases, `make flat-shift-hold` passes (FF hold +10.1 ps in
  the lanes and +16.8 ps at the top), and `make handoff` writes all 23
  views.

Open, with its best figure and what limits it (`signoff/pending`):

| item | figure | what limits it |
|---|---|---|
| Liberty views (`handoff_liberty`) | 4 port checks over 5 ps at each of SS, TT and FF, all at setup on `scan_out[4]`, `[8]`, `[12]` and `[16]`, the view pessimistic by up to 11.5 ps at SS; every other port within 0.1 ps (`make handoff-liberty-check` on the release rebuild's views, both sides with the sign-off derates) | each of these ports leaves a lane's chain through a small buffer onto a wire that crosses the lane's pin, and a Liberty view lumps that wire at the pin. Three attempts are recorded (early views, derated lane checks, measured ports) |

Two aims beyond the limits are missed, each within its limit. The port skew
margin at SS is 8.5 ps against an aim of 10 ps (the plane row register
`u_left_buffer.row[4]`), and the drop on VSS is 1.59% against an aim of
1.5%.

### Hand-off views

After `make signoff`, `make handoff` writes the views into `build/handoff`
in about 5 minutes and rebuilds nothing that is current:

| view | files |
|---|---|
| layout | `gds/ste_top.gds` (lanes merged, SRAMs as abstracts), `lef/ste_top.lef` |
| timing | `lib/ste_top_{ss,tt,ff}.lib` for setup and `lib/ste_top_{ss,tt,ff}_early.lib` for hold |
| netlists and parasitics | `verilog/ste_top.v`, `verilog/ste_lane.v`, `spef/ste_{top,lane}_{ss,tt,ff}.spef` |
| constraints | `constraints/ste_top_func.sdc`, `constraints/ste_top_shift.sdc` |
| databases | `odb/ste_top.odb`, `odb/ste_lane.odb` |
| cell list | `cells/approved.txt`, `cells/dont_use.txt`, `cells/approved_cells.py` |

`MANIFEST.txt` gives the commit and a checksum of each view. `make
handoff-liberty-check` then compares the Liberty views with flat timing port
by port. It ends in failure while `handoff_liberty` is open, and its log
lists the four ports. To write the views of a build kept elsewhere, run `make
handoff-views` with `HANDOFF_TOP`, `HANDOFF_LANE`, `HANDOFF_CELLS`,
`HANDOFF_TOP_SIGNOFF`, `HANDOFF_LANE_SIGNOFF` and `HANDOFF_DIR` pointing at
it. `doc/integration.rst` tells an integrator what the block needs.

## Since release 1.1

No flow stage has changed since release 1.1, so its figures still hold for
`main`. The power and area recovery has begun with measurements on the
release rebuild's databases: power by group, clock insertion by stage kind
and the flavour share (`runs/2026-12-26-power-and-clock.rst`, `make
power-groups`, `make clock-report`, `make flavour-share`), and the top's
82 ps between global route and the routed database, which comes from the
global route's capacitance estimate on M6 and M7 under coupled buses
(`runs/2026-12-26-route-gap.rst`, `make route-gap`). The changed power
script gives the release's idle ratio (0.1243) and flat timing its figures
on the same databases.

## Targets

The RTL is frozen at `0f72706`, with one later change (`05a0955`: the top
passes the lanes' scan data only in test mode; reason in `doc/plan.rst`).
Both outlines are derived from it and held by the locked limits as goals
(lane die 12,067.1 um2 against 12,068; top die 113,936.3 um2 against
113,937).

Every figure below comes from the release 1.1 rebuild of `e9ed6a6` (`make
signoff`, status 0, and the runs on its databases that the row names), unless
a row says otherwise. The flow changes after release 1.0 that moved the
figures are recorded in `runs/2026-12-25-clean-rebuild.rst`,
`runs/2026-12-25-top-late-registers.rst`,
`runs/2026-12-25-lane-views-and-balance.rst` and
`runs/2026-12-25-shift-margin-and-port-views.rst`, and `signoff/pending`
lists every open item with its figure.

| target | required | measured | run | state |
|---|---|---|---|---|
| function | every winner bit-exact against the model | every bench run passes at both levels; gate simulation passes 24 of 24 runs at each level | sign-off of both levels, release rebuild | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off of both levels, release rebuild | met |
| mutants | 26 of 30 and 14 of 20 caught | lane 27 of 30 and 19 of 20; top 27 of 30 and 18 of 20 | sign-off of both levels, release rebuild | met, survivors in `runs/2026-12-22-mutants.rst` |
| samples a cycle | 3 to 5 | 3 | bench workload, lane sign-off, release rebuild | met |
| cycles a candidate | at most 10 | 9 | bench workload, lane sign-off, release rebuild | met |
| cycles a pixel, row starts included | at most 50 | 48 | bench workload, lane sign-off, release rebuild | met |
| lane utilization | 53%, fixed at RTL freeze | 52.97% derived for the outline; 55.0% on the final lane, tree and hold buffers included | outline: `runs/2026-12-24-lane-pass-and-top-ports.rst`; `scripts/check_floorplan.tcl` in `make signoff`, release rebuild | met; the floorplan check (window 46 to 56%) passes |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, also with `--release`: setup +19.2 ps at SS, hold +10.1 ps at FF, drop 0.19% on VDD and 0.18% on VSS | lane sign-off in `make signoff` and `make signoff-release`, release rebuild | met |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS (30 passed), also with `--release` | top sign-off in `make signoff` and `make signoff-release`, release rebuild | met |
| top setup and hold, both modes | no negative slack | setup +16.0 ps at SS; hold +7.4 ps at FF, +21.5 ps at TT, +29.0 ps at SS | top sign-off, release rebuild | met |
| top clocks | port registers within 55.6 ps of their mean, clock slew at most 60 ps | port skew 47.1 ps at SS, 32.2 ps at TT, 23.6 ps at FF (0 of 273 over); clock slew 45.9 ps at TT | top sign-off, release rebuild | met (the 10 ps aim at SS is missed: 8.5 ps of margin, at the plane row register `u_left_buffer.row[4]`) |
| top static IR drop | at most 1.7% | 1.42% on VDD, 1.59% on VSS (at the lanes) | top sign-off, release rebuild | met (the 1.5% aim on VSS is missed) |
| top routing, DRC, LVS, equivalence, gate simulation, crossings, levels | pass | all pass; detailed routing ended with no violation | top sign-off, release rebuild | met |
| top slew and capacitance | within the limits | none over (closest: lane input `u_lane1/cfg_weights[6]` 93.2 ps at SS against 100) | top sign-off, release rebuild | met |
| scan shift | every chain shifts | lane 4 of 4; top 20 of 20 | `make scan-shift` in `make signoff`, release rebuild | met |
| x after reset | no control output unknown | none on both final netlists; all unknown without reset | `make x-after-reset XRESET_STAGE=8_final` in `make signoff`, release rebuild | met |
| SLVT share and banned cells | at most 32%, none | 0% and none in both final netlists (lane 71,126 cells, top 223,780, as `scripts/check_cells.py` counts them) | `scripts/check_cells.py` in `make signoff`, release rebuild | met |
| idle power | at most 15% of the workload | 12.43% (idle 3.1765 mW, workload 25.5573 mW at TT; clock network 2.5376 mW and 10.3473 mW) | `make idle-power` in `make signoff`, release rebuild, sign-off SPEF | met, under the 13% aim |
| flat timing | no negative slack with both levels flat | SS setup +11.8 ps, SS hold +24.4 ps, FF hold +7.4 ps; shift mode, scan inputs from clk: FF hold +10.1 ps in the lanes and +16.8 ps at the top | `make flat-timing` in `make signoff`, release rebuild, sign-off SPEF; `make flat-shift-hold` on the same databases | met |
| Liberty views | within 5 ps of flat timing at every port (the project's own check) | 4 port checks over 5 ps at each corner, up to 11.5 ps at SS on `scan_out[4]`, `[8]`, `[12]` and `[16]`; every other port within 0.1 ps | `make handoff-liberty-check` on the release rebuild's views | open (`handoff_liberty`) |
| CI | about 20 minutes | 736 s, passed | `.ci/run` in a fresh clone with an empty HOME at `e9ed6a6`, the rebuilt commit; the release commit differs from it only in files that CI does not read | met |

The lane and the top are both larger than the first estimates. Most of the
excess is flip-flops that the specification fixes (input buffers, pixel
contexts, reference window and caches, plane output merge), and at the top
also tap cells in a mostly empty core. Nothing was cut or added to move the
figures.

## Using the repository

### From a fresh clone to the hand-off views

The times are those of the release 1.1 rebuild, on 15 cores.

1. Install the tools listed at the end of this section. `.ci/run` checks that
   `signoff`, Verilator, Yosys and OpenROAD are there and installs make, rsync
   and NumPy where they are missing.
2. Give the build room. A whole build with the runs below takes about 13 GB
   under `build/`, which may be a link to a folder on another disk, made
   before the first `make`.
3. Run `make ci` (about 8 minutes), the test command that CI runs: the bench
   at both levels with coverage and mutants, the lane placed and held to its
   floorplan and cell targets, and the early sign-off of both levels.
4. Run `make signoff` (about 2 to 3 hours). It rebuilds both levels to GDS,
   runs `signoff run` whole at each level and the project's own checks,
   and ends with status 0 only if every one passes. Each level's verdict is
   the last line of its run, and `build/signoff/ste_lane/report.json` and
   `build/signoff/ste_top/report.json` hold every item.
5. Run `make signoff-release` (about 30 minutes) for the release bars on the
   same databases. Each level gets its own folder,
   `build/signoff/ste_lane_release` and `build/signoff/ste_top_release`.
6. Run `make handoff` (about 5 minutes) and `make handoff-liberty-check`
   (about 10 minutes), which ends in failure while `handoff_liberty` is
   open.
7. Run `make flat-shift-hold` and `make clock-report` (a few minutes each).
   Like the own checks in `make signoff`, they read the final netlists and
   sign-off's parasitics, so they need step 4 first.

Never run two `make` commands that build flow stages in one build folder at
once. Both write the same files, and a lane view written by two sessions at
once has failed its own check. Runs that only read the final databases, such
as steps 5 to 7, can go side by side. Note that `make ci` writes the lane's views from
its placement, as the early sign-off needs them. In a folder that already
holds a final lane, the next top stage or `make handoff` therefore writes the
final views again (about 5 minutes), finds them unchanged and rebuilds
nothing else.

### Make targets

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
| `make signoff-release` | runs `signoff run --release` at both levels on the databases that `make signoff` left, each in its own folder |
| `make scan-shift`, `make idle-power`, `make flat-timing` | the project's own checks on the final netlists, each with a `-self-test` target that must fail |
| `make flat-shift-hold` | hold of every scan shift path with both levels flat, in the shift mode, at FF and SS (not part of `make signoff`), with a `-self-test` target |
| `make floorplan-check-ste_lane` | holds a placed level to its floorplan and scan targets, then shows the check failing on broken copies |
| `make cells-check-ste_lane` | counts banned cells and the SLVT share of a placed level, then shows the check failing on two bad netlists |
| `make bump-sources` | writes the top's bump feed points from its power grid and fails unless they equal the ones in `signoff/ste_top.toml` |
| `make x-after-reset` | simulates both netlists (placed, or final with `XRESET_STAGE=8_final`) in Icarus and fails on an unknown control output after reset |
| `make pictures` | redraws the placed layout pictures in `doc/` |
| `make pictures-final` | draws both routed levels from their GDS (klayout) and the top's clock tree over its final placement |
| `make clock-report` | clock arrivals and clock stages at the top's registers, port registers, lane pins, SRAMs and `lite_clk` registers, flat, per corner, with the top registers' insertion by stage kind and wire; `make clock-report-self-test` must fail on a netlist without a clock |
| `make power-groups` | standard-cell power at TT in the workload and idle windows of `make idle-power`, by level and group (clock cells, register clock pins, hold buffers on and off scan shift paths, other logic, leakage by flavour); `make power-groups-self-test` must fail on a missing SPEF |
| `make flavour-share` | cells and leakage at TT by flavour for each level's final netlist; `make flavour-share-self-test` must fail on a cell of no known flavour |
| `make flow-vs-signoff` | the flow's final timing against sign-off's on the top's worst paths |
| `make route-gap` | the top's worst setup paths at SS timed on the routed database and on a replay of its global route, with the difference split by cause (`runs/2026-12-26-route-gap.rst`), with a `-self-test` target |
| `make handoff` | writes the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC by mode, databases, cell list) from the final databases into `build/handoff`, eight sessions at a time (`HANDOFF_JOBS`) |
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
- `doc/integration.rst`: what an integrator needs, with the release 1.1 figures
- `doc/design_review.rst`: review findings, with each one's state on the release 1.1 rebuild
- `runs/`: the run table and a record of each run that decided something
- `doc/ste_top_clock.png`, `doc/ste_lane_routed.png`, `doc/ste_top_routed.png`: the top's clock tree over its final placement, and both levels routed (klayout, from the GDS), drawn by `make pictures-final` from the release rebuild

## Release 1.0, superseded by release 1.1 (release 1.0 was not signed off)

The section below is kept as release 1.0 (`b786987`) wrote it.

Release 1.0 is the commit that adds this section. **The design is not signed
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
| top port skew | 71.1 ps at SS against 55.6 ps (1 of 274 port registers) | run B | wire-repair buffers added after the tree is balanced |
| flat timing | SS setup -42.1 ps, SS hold -37.8 ps, FF hold -25.7 ps | run B with the `f25443b` lane | the same tree; flat timing's mean arrival includes the lanes' registers, 21.1 ps earlier than the top's |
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
