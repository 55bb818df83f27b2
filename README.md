# Fulmar-STE

Fulmar-STE is a four-lane PatchMatch slanted-plane stereo engine. It computes
dense depth for a rectified 8-bit camera pair of up to 1024 x 768 pixels, with
a 32-bit plane a pixel, over three iterations of a left and a right pass. It
is built on ASAP7 with an approved cell list at 900 MHz, in two levels:
`ste_lane`, hardened once and placed four times, and `ste_top`, which holds
the line buffers, plane distribution, lane-to-lane FIFOs, sequencer and
AXI4-Lite registers.

![Placed top: four lanes on the south edge, line buffers above lanes 1 and 2](doc/ste_top_placed.png)

The placed top of the release 1.2 run (`make pictures`): the four lanes
(R0, south edge), the four line-buffer SRAMs in two facing pairs under the
north edge, and the top's cells (logic blue, flops red) in the band between
them and the lanes.

## Release 1.2

Release 1.3 (tag `v1.3`) changes only documents (the interface description,
the integration notes, the specification and this README), so the figures
of release 1.2 below hold for it and for `main`. A later commit corrects
comments in `flow/eco_buffer.tcl`, so the next `make` in a build of
`e89446d` runs the top's ECO stage again, with no change to what it does.

Release 1.2 (tag `v1.2`) mends three faults of release 1.1 and is judged
against the locked limits that now plan the requirements' cell counts.
**The top is not signed off.** The lane is signed off. The figures in this
section and under Targets come from `make signoff` at `e89446d`, started at
20:11 UTC on 2026-12-26 on a machine with 15 cores and 48 GiB, in a build
folder whose lane stages had been built earlier that day from the same
inputs (no clean rebuild in a fresh clone). It ended after 64 minutes with
status 1. The record is `runs/2026-12-26-held-beat-rows-shift-and-size.rst`.
The tagged commit differs from `e89446d` only in README.md, doc/, runs/ and
`signoff/pending`.

What changed:

- A beat that a source holds on TVALID, and that did not move, at the edge
  where a core reset comes is dropped when it moves, even with TUSER high,
  and aligns nothing. A held first beat of an abandoned frame was taken as
  the next frame's first beat before.
- The line buffers take rows 0 to 15 at a pass start, where they took 12.
- Sign-off's shift mode at both levels, and the hand-off's shift
  constraints, hold `scan_en` and leave `test_mode` free, so that a timer
  passes the clock through every gate. The lane buffers `test_mode`, and
  `make flat-shift-hold` judges every scan input inside `make signoff`.
- The top synthesizes without ABC's buffers, and its ECO adds buffers on
  slow nets of failing setup paths and delay cells behind input ports with
  little hold (`flow/eco_buffer.tcl`).

Results:

- `ste_lane`: SIGNOFF PASS (29 passed). Setup +30.2 ps at SS, hold +10.2 ps
  at FF in both modes, drop 0.19% on VDD and VSS, 29.69 mW.
- `ste_top`: SIGNOFF FAIL (27 passed; failed `slack`, `electrical`,
  `record`). Setup -14.7 ps at SS on 2 plane output registers, hold +6.8 ps
  at FF, 2 pins over their slew limit, port skew 49.1 ps at SS against
  55.6 ps, clock slew 32.7 ps, drop 1.42% on VDD and 1.59% on VSS,
  156.8 mW. `size` passes: 17,572 cells against 18,000.
- The project's own checks on the same final netlists: `flat_timing` fails
  setup at SS on the same two paths (-14.7 ps) and passes hold (FF +5.5 ps,
  SS +18.6 ps); `flat_shift_hold` passes with all 22,786 scan inputs timed
  (FF +10.2 ps in the lanes, +15.9 ps from `clk` and +23.5 ps from
  `lite_clk` at the top); `idle_power_ratio` passes (0.1294 at TT, idle 3.3156 mW against 25.6178 mW for the workload);
  `scan_shift` (20 chains at the top, 4 in the lane), `x_after_reset`,
  `cells` and `floorplan` (lane 55.3%, top 8.4%) pass.
- `make signoff-release`, `make handoff` and `make handoff-liberty-check`
  were not run on these databases.

Open, with its best figure and what limits it (`signoff/pending`):

| item | figure | what limits it |
|---|---|---|
| top setup (`ste_top:slack:setup/func/SS`) | -14.7 ps at SS, 2 of 11,466 endpoints, `u_plane_merge.count[1]` and `count[7]` to `m_plane_tdata[51]` and `[41]` | the plane merge's select logic drives a wire of some 29 fF to each output register by its port; the flavour ECO left -29.4 ps, and buffers on three nets over 150 ps of slew left -14.7 ps, the worst path now through an OA21x2 at 141 ps |
| top slew (`ste_top:electrical:slew/*`) | `u_lane2/nbr_in_data[12]` 257.6 ps at SS against the lane view's 100 ps; `m_plane_tdata[30]/D` 340.2 ps against 320 ps | the first is behind a delay cell that the ECO put ahead of a lane pin; the second behind a BUFx10 with no faster twin |
| top figures against the record (`ste_top:record:*`) | setup and synthesized cells moved from release 1.1 | renewed with `signoff run --record` once the top signs off |
| flat timing (`flat_timing`) | setup -14.7 ps at SS on the same two paths | as the top's setup |
| Liberty views (`handoff_liberty`) | not measured on these databases; 4 port checks over 5 ps at each corner on release 1.1 | a Liberty view lumps at the pin the wire beyond a lane's scan output buffer |

## Release 1.1, superseded by release 1.2

Release 1.1 (tag `v1.1`) was signed off at both levels from a clean rebuild
of `e9ed6a6` (record `runs/2026-12-26-release-1.1.rst`): lane setup
+19.2 ps and hold +10.1 ps, top setup +16.0 ps and hold +7.4 ps, with every
own check passing. Its shift mode held `test_mode` at 1, and the `signoff`
command timed every scan input behind the gates all the same, but a plain
OpenSTA session with its delivered shift constraints timed no path into the
lanes' scan inputs. The measurements on its databases are in
`runs/2026-12-26-power-and-clock.rst` and `runs/2026-12-26-route-gap.rst`.

## Hand-off views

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

## Targets

The RTL is frozen at `0f72706`, with one later change (`05a0955`: the top
passes the lanes' scan data only in test mode; reason in `doc/plan.rst`).
Both outlines are derived from it and held by the locked limits as goals
(lane die 12,067.1 um2 against 12,068; top die 113,936.3 um2 against
113,937).

Every figure below comes from the release 1.2 run, `make signoff` at
`e89446d` (status 1), unless a row says otherwise. The record is
`runs/2026-12-26-held-beat-rows-shift-and-size.rst`, and `signoff/pending`
lists every open item with its figure.

| target | required | measured | run | state |
|---|---|---|---|---|
| function | every winner bit-exact against the model | every bench run passes at both levels; gate simulation passes 24 of 24 runs at each level | sign-off of both levels, release 1.2 run | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off of both levels, release 1.2 run | met |
| mutants | 26 of 30 and 14 of 20 caught | lane 27 of 30 and 19 of 20; top 27 of 30 and 18 of 20 | sign-off of both levels, release 1.2 run | met, survivors in `runs/2026-12-22-mutants.rst` |
| samples a cycle | 3 to 5 | 3, which follows from SAMPLES = 3 (the bench reads it from CAPS) | lane sign-off, release 1.2 run | met |
| cycles a candidate | at most 10 | 9, which follows from SAMPLES = 3 (the bench computes ceil(25/3)); the measured 48 cycles a pixel agrees with it | lane sign-off, release 1.2 run | met |
| cycles a pixel, row starts included | at most 50 | 48 | bench workload, lane sign-off, release 1.2 run | met |
| size | about 24,000 cells a lane, 12,000 at the top, 108,000 placed | synthesized: lane 29,428 (28,511 with buffers and ties aside, the `size` check, at most 36,000), top 17,764 (17,572, at most 18,000), 135,476 in all (131,616); final, placed cells without fill, decap and taps: lane 34,553, top 32,368, 170,580 in all | `size` check and placed cells of sign-off, release 1.2 run | met by the `size` check at both levels; the placed total is 1.6 times the estimate |
| lane utilization | 53%, fixed at RTL freeze | 52.97% derived for the outline; 55.3% on the final lane, tree and hold buffers included | outline: `runs/2026-12-24-lane-pass-and-top-ports.rst`; `scripts/check_floorplan.tcl` in `make signoff`, release 1.2 run | met; the floorplan check (window 46 to 56%) passes |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed): setup +30.2 ps at SS, hold +10.2 ps at FF in both modes, drop 0.19% on VDD and VSS | lane sign-off in `make signoff`, release 1.2 run | met |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL (27 passed; failed `slack`, `electrical`, `record`) | top sign-off in `make signoff`, release 1.2 run | missed |
| top setup and hold, both modes | no negative slack | setup -14.7 ps at SS on 2 endpoints; hold +6.8 ps at FF, +24.1 ps at TT, +31.9 ps at SS | top sign-off, release 1.2 run | setup missed (`ste_top:slack:setup/func/SS`), hold met |
| top clocks | port registers within 55.6 ps of their mean, clock slew at most 60 ps | port skew 49.1 ps at SS, 35.0 ps at TT, 26.5 ps at FF (0 of 275 over); clock slew 32.7 ps at TT | top sign-off, release 1.2 run | met (the 10 ps aim at SS is missed: 6.5 ps of margin, at `m_plane_tdata[0]`) |
| top static IR drop | at most 1.7% | 1.42% on VDD, 1.59% on VSS (at the lanes) | top sign-off, release 1.2 run | met (the 1.5% aim on VSS is missed) |
| top routing, DRC, LVS, equivalence, gate simulation, crossings, levels, size | pass | all pass; detailed routing ended with no violation | top sign-off, release 1.2 run | met |
| top slew and capacitance | within the limits | 2 pins over their slew limit: `u_lane2/nbr_in_data[12]` 257.6 ps at SS against 100, `m_plane_tdata[30]/D` 340.2 ps against 320; capacitance within its limits | top sign-off, release 1.2 run | slew missed (`ste_top:electrical:slew/*`) |
| scan shift | every chain shifts | lane 4 of 4; top 20 of 20 | `make scan-shift` in `make signoff`, release 1.2 run | met |
| x after reset | no control output unknown | none on both final netlists; all unknown without reset | `make x-after-reset XRESET_STAGE=8_final` in `make signoff`, release 1.2 run | met |
| SLVT share and banned cells | at most 32%, none | 0% and none in both final netlists (lane 71,611 cells, top 224,472, as `scripts/check_cells.py` counts them) | `scripts/check_cells.py` in `make signoff`, release 1.2 run | met |
| idle power | at most 15% of the workload | 12.94% (idle 3.3156 mW, workload 25.6178 mW at TT; clock network 2.6646 mW and 10.3853 mW) | `make idle-power` in `make signoff`, release 1.2 run, sign-off SPEF | met, under the 13% aim |
| flat timing | no negative slack with both levels flat | SS setup -14.7 ps on the 2 paths of the top's sign-off; SS hold +18.6 ps, FF hold +5.5 ps; shift mode, all 22,786 scan inputs: FF hold +10.2 ps in the lanes, +15.9 ps from `clk` and +23.5 ps from `lite_clk` at the top | `make flat-timing` and `make flat-shift-hold` in `make signoff`, release 1.2 run, sign-off SPEF | setup missed (`flat_timing`), hold met |
| Liberty views | within 5 ps of flat timing at every port (the project's own check) | not measured on these databases; on release 1.1, 4 port checks over 5 ps at each corner, up to 11.5 ps at SS on `scan_out[4]`, `[8]`, `[12]` and `[16]` | `make handoff-liberty-check` on the release 1.1 rebuild's views | open (`handoff_liberty`) |
| CI | about 20 minutes | passed in about 13 minutes | `.ci/run` in a fresh clone with an empty HOME at `1b90746`; later commits change only runs/ | met |

The setup and hold slacks and the static drop in this table, and the drop
and power figures in the release section, are estimates, because the SRAMs
have typical-only timing views and power models.

The placed total is larger than the first estimate. Most of the excess is
flip-flops that the specification fixes (input buffers, pixel contexts,
reference window and caches, plane output merge), and clock and hold
buffers. Nothing was cut or added to move the figures.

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
7. Run `make clock-report` (a few minutes). Like the own checks in `make
   signoff`, it reads the final netlists and sign-off's parasitics, so it
   needs step 4 first.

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
| `make scan-shift`, `make idle-power`, `make flat-timing`, `make flat-shift-hold` | the project's own checks on the final netlists, each with a `-self-test` target that must fail; `make flat-shift-hold` times hold into every scan input from `clk` and `lite_clk` with both levels flat in the shift mode, and fails on any scan input left untimed |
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
- `doc/integration.rst`: what an integrator needs, with the release 1.2 run's figures
- `doc/design_review.rst`: review findings, with each one's state on the release 1.2 run or the release 1.1 rebuild, as each row says
- `runs/`: the run table and a record of each run that decided something
- `doc/ste_top_clock.png`, `doc/ste_lane_routed.png`, `doc/ste_top_routed.png`: the top's clock tree over its final placement, and both levels routed (klayout, from the GDS), drawn by `make pictures-final` from the release 1.2 run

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
