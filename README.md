# Fulmar-STE

Fulmar-STE is a four-lane PatchMatch slanted-plane stereo engine. It computes
dense depth for a rectified 8-bit camera pair of up to 1024 x 768 pixels, with
a 32-bit plane a pixel, over three iterations of a left and a right pass. It
is built on ASAP7 with an approved cell list at 900 MHz, in two levels:
`ste_lane`, hardened once and placed four times, and `ste_top`, which holds
the line buffers, plane distribution, lane-to-lane FIFOs, sequencer and
AXI4-Lite registers.

![Placed top: four lanes on the south edge, line buffers above lanes 1 and 2](doc/ste_top_placed.png)

The placed top of the release 1.4 run, whose placement is that of release 1.2 (`make pictures`): the four lanes
(R0, south edge), the four line-buffer SRAMs in two facing pairs under the
north edge, and the top's cells (logic blue, flops red) in the band between
them and the lanes.

## Release 1.4

Release 1.4 (tag `v1.4`) signs off the design of release 1.2 at both
levels. Its flow differs from release 1.2 only in the top's buffer ECO
(`flow/eco_buffer.tcl`, `28840c6`): every setup path at SS within 20 ps of
failing gets a buffer on each net whose driver is over 100 ps of slew
(BUFx12f over 150 ps, else BUFx6f), a net with a pin over its slew limit
gets a repeater halfway along it, and no delay cell goes ahead of a lane
input. The RTL, the constraints and every stage up to the top's detailed
route are those of release 1.2. The specification and the integration
notes now say which source may go on with the rest of a frame that a core
reset aborted.

**Both levels are signed off.** The run of record is `make signoff` from
an empty build folder in a fresh clone of `28840c6`, started at 22:55 UTC
on 2026-12-26 on a machine with 15 cores and 48 GiB. It ended after 190
minutes with status 0: SIGNOFF PASS at both levels (lane 29 passed, top 30
passed with `record` compared) and every own check passing. Commit
`6a3e0a5`, which changes only `signoff/pending`, `runs/signoff.csv` and two
pictures, was pulled into that clone before its top sign-off began. Its
`runs/signoff.csv` came from a first `make signoff` of `28840c6` in the
build folder of release 1.2 (every stage up to the top's route unchanged),
which gave the same figures. There the top failed only on two pending rows
with nothing left under them and on its synthesized cells against the
record of release 1.1, and `signoff run signoff/ste_top.toml --record` on
its databases gave SIGNOFF PASS and wrote the file. Both builds gave the
same netlists and DEF and every sign-off figure alike. `make
signoff-release` on the first build's databases gave SIGNOFF PASS at both
levels (lane 29 passed, top 30 passed). The record is
`runs/2026-12-26-top-eco-margin.rst`. The tagged commit differs from
`28840c6` only in README.md, doc/, runs/ and `signoff/pending`.

Results:

- `ste_lane`: SIGNOFF PASS (29 passed). Setup +30.2 ps at SS, hold +10.2 ps
  at FF in both modes, drop 0.19% on VDD and VSS, 29.69 mW.
- `ste_top`: SIGNOFF PASS (30 passed). Setup +9.5 ps at SS, hold +7.3 ps
  at FF in both modes, no pin over its slew or capacitance limit, port skew
  47.7 ps at SS against 55.6 ps, clock slew 32.7 ps, drop 1.42% on VDD and
  1.59% on VSS, 156.8 mW, `size` 17,572 cells against 18,000.
- The project's own checks on the same final netlists all pass:
  `flat_timing` (SS setup +9.5 ps, SS hold +17.0 ps, FF hold +5.6 ps),
  `flat_shift_hold` (all 22,786 scan inputs timed; FF +10.2 ps in the
  lanes, +15.6 ps from `clk` and +23.5 ps from `lite_clk` at the top),
  `idle_power_ratio` (0.1294 at TT, idle 3.3154 mW against 25.6177 mW for
  the workload), `scan_shift` (20 chains at the top, 4 in the lane),
  `x_after_reset`, `cells` and `floorplan` (lane 55.3%, top 8.4%).
- `make handoff` on the first build's databases wrote 23 views, and `make
  handoff-liberty-check` ends in failure with 8 port checks over 5 ps at
  each corner, as listed below.

Open, with its best figure and what limits it (`signoff/pending`):

| item | figure | what limits it |
|---|---|---|
| Liberty views (`handoff_liberty`) | 8 port checks over 5 ps at each of SS, TT and FF, setup at `scan_out[4]`, `[7]`, `[8]`, `[11]`, `[12]`, `[15]`, `[16]` and `[19]`, up to 11.7 ps pessimistic at SS; every other port within 0.1 ps | on release 1.1 a Liberty view was found to lump at the pin the wire beyond a lane's first scan output buffer; the last outputs were not analysed; three attempts are in `runs/2026-12-25-shift-margin-and-port-views.rst` |

## Release 1.2, superseded by release 1.4

Release 1.2 (tag `v1.2`, figures from `make signoff` at `e89446d`, record
`runs/2026-12-26-held-beat-rows-shift-and-size.rst`) mended three faults of
release 1.1: a beat held on TVALID over a core reset is dropped and aligns
nothing, the line buffers take rows 0 to 15 at a pass start, and sign-off's
shift mode and the hand-off's shift constraints leave `test_mode` free. Its
lane was signed off. Its top was not: setup -14.7 ps at SS on two plane
output registers and two pins over their slew limit, both left after its
buffer ECO, which release 1.4 changes. Release 1.3 (tag `v1.3`) changed only
documents.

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
lists the ports that differ. To write the views of a build kept elsewhere, run `make
handoff-views` with `HANDOFF_TOP`, `HANDOFF_LANE`, `HANDOFF_CELLS`,
`HANDOFF_TOP_SIGNOFF`, `HANDOFF_LANE_SIGNOFF` and `HANDOFF_DIR` pointing at
it. `doc/integration.rst` tells an integrator what the block needs.

## Targets

The RTL is frozen at `0f72706`, with one later change (`05a0955`: the top
passes the lanes' scan data only in test mode; reason in `doc/plan.rst`).
Both outlines are derived from it and held by the locked limits as goals
(lane die 12,067.1 um2 against 12,068; top die 113,936.3 um2 against
113,937).

Every figure below comes from the release 1.4 run, `make signoff` from an
empty build folder in a fresh clone of `28840c6` (status 0), unless a row
says otherwise. The record is
`runs/2026-12-26-top-eco-margin.rst`, and `signoff/pending` lists every
open item with its figure.

| target | required | measured | run | state |
|---|---|---|---|---|
| function | every winner bit-exact against the model | every bench run passes at both levels; gate simulation passes 24 of 24 runs at each level | sign-off of both levels, release 1.4 run | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off of both levels, release 1.4 run | met |
| mutants | 26 of 30 and 14 of 20 caught | lane 27 of 30 and 19 of 20; top 27 of 30 and 18 of 20 | sign-off of both levels, release 1.4 run | met, survivors in `runs/2026-12-22-mutants.rst` |
| samples a cycle | 3 to 5 | 3, which follows from SAMPLES = 3 (the bench reads it from CAPS) | lane sign-off, release 1.4 run | met |
| cycles a candidate | at most 10 | 9, which follows from SAMPLES = 3 (the bench computes ceil(25/3)); the measured 48 cycles a pixel agrees with it | lane sign-off, release 1.4 run | met |
| cycles a pixel, row starts included | at most 50 | 48 | bench workload, lane sign-off, release 1.4 run | met |
| size | about 24,000 cells a lane, 12,000 at the top, 108,000 placed | synthesized: lane 29,428 (28,511 with buffers and ties aside, the `size` check, at most 36,000), top 17,764 (17,572, at most 18,000), 135,476 in all (131,616); final, placed cells without fill, decap and taps: lane 34,553, top 32,380, 170,592 in all | `size` check and placed cells of sign-off, release 1.4 run | met by the `size` check at both levels; the placed total is 1.6 times the estimate |
| lane utilization | 53%, fixed at RTL freeze | 52.97% derived for the outline; 55.3% on the final lane, tree and hold buffers included | outline: `runs/2026-12-24-lane-pass-and-top-ports.rst`; `scripts/check_floorplan.tcl` in `make signoff`, release 1.4 run | met; the floorplan check (window 46 to 56%) passes |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed): setup +30.2 ps at SS, hold +10.2 ps at FF in both modes, drop 0.19% on VDD and VSS | lane sign-off in `make signoff`, release 1.4 run | met |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS (30 passed) | top sign-off in `make signoff`, release 1.4 run | met |
| top setup and hold, both modes | no negative slack | setup +9.5 ps at SS, +144.4 ps at TT, +215.5 ps at FF; hold +7.3 ps at FF, +23.6 ps at TT, +34.3 ps at SS | top sign-off, release 1.4 run | met |
| top clocks | port registers within 55.6 ps of their mean, clock slew at most 60 ps | port skew 47.7 ps at SS, 34.0 ps at TT, 25.9 ps at FF (0 of 275 over); clock slew 32.7 ps at TT | top sign-off, release 1.4 run | met (the 10 ps aim at SS is missed: 7.8 ps of margin, at `m_plane_tdata[0]`) |
| top static IR drop | at most 1.7% | 1.42% on VDD, 1.59% on VSS (at the lanes) | top sign-off, release 1.4 run | met (the 1.5% aim on VSS is missed) |
| top routing, DRC, LVS, equivalence, gate simulation, crossings, levels, size | pass | all pass; detailed routing ended with no violation | top sign-off, release 1.4 run | met |
| top slew and capacitance | within the limits | no pin over its limit; worst slew `u_lane1/prow_data[60]` 93.5 ps at SS against the lane view's 100 ps, worst capacitance 13.1 fF against 23.0 fF | top sign-off, release 1.4 run | met |
| scan shift | every chain shifts | lane 4 of 4; top 20 of 20 | `make scan-shift` in `make signoff`, release 1.4 run | met |
| x after reset | no control output unknown | none on both final netlists; all unknown without reset | `make x-after-reset XRESET_STAGE=8_final` in `make signoff`, release 1.4 run | met |
| SLVT share and banned cells | at most 32%, none | 0% and none in both final netlists (lane 71,611 cells, top 224,486, as `scripts/check_cells.py` counts them) | `scripts/check_cells.py` in `make signoff`, release 1.4 run | met |
| idle power | at most 15% of the workload | 12.94% (idle 3.3154 mW, workload 25.6177 mW at TT; clock network 10.3849 mW in the workload) | `make idle-power` in `make signoff`, release 1.4 run, sign-off SPEF | met, under the 13% aim |
| flat timing | no negative slack with both levels flat | SS setup +9.5 ps; SS hold +17.0 ps, FF hold +5.6 ps; shift mode, all 22,786 scan inputs: FF hold +10.2 ps in the lanes, +15.6 ps from `clk` and +23.5 ps from `lite_clk` at the top | `make flat-timing` and `make flat-shift-hold` in `make signoff`, release 1.4 run, sign-off SPEF | met |
| Liberty views | within 5 ps of flat timing at every port (the project's own check) | 8 port checks over 5 ps at each of SS, TT and FF, all setup at the first and last scan output of each lane, up to 11.7 ps at SS on `scan_out[15]`; every other port within 0.1 ps | `make handoff-liberty-check` after the release 1.4 run | open (`handoff_liberty`) |
| CI | about 20 minutes | passed in about 19 minutes | `.ci/run` in a fresh clone with an empty HOME at `ba6d0c1`, with no other run on the machine; later commits change only README.md | met |

The setup and hold slacks and the static drop in this table, and the drop
and power figures in the release section, are estimates, because the SRAMs
have typical-only timing views and power models.

The placed total is larger than the first estimate. Most of the excess is
flip-flops that the specification fixes (input buffers, pixel contexts,
reference window and caches, plane output merge), and clock and hold
buffers. Nothing was cut or added to move the figures.

## Using the repository

### From a fresh clone to the hand-off views

The times are those of the release 1.4 rebuild, on 15 cores.

1. Install the tools listed at the end of this section. `.ci/run` checks that
   `signoff`, Verilator, Yosys and OpenROAD are there and installs make, rsync
   and NumPy where they are missing.
2. Give the build room. A whole build with the runs below takes about 13 GB
   under `build/`, which may be a link to a folder on another disk, made
   before the first `make`.
3. Run `make ci` (about 8 minutes), the test command that CI runs: the bench
   at both levels with coverage and mutants, the lane placed and held to its
   floorplan and cell targets, and the early sign-off of both levels.
4. Run `make signoff` (about 3 hours, 190 minutes for release 1.4). It rebuilds both levels to GDS,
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
- `doc/integration.rst`: what an integrator needs, with the release 1.4 run's figures
- `doc/design_review.rst`: review findings, with each one's state on the release 1.4 run or the release 1.1 rebuild, as each row says
- `runs/`: the run table and a record of each run that decided something
- `doc/ste_top_clock.png`, `doc/ste_lane_routed.png`, `doc/ste_top_routed.png`: the top's clock tree over its final placement, and both levels routed (klayout, from the GDS), drawn by `make pictures-final` from the release 1.4 run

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
