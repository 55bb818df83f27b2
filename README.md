# Fulmar-STE

Fulmar-STE is a four-lane PatchMatch slanted-plane stereo engine. It computes
dense depth for a rectified 8-bit camera pair of up to 1024 x 768 pixels, with
a 32-bit plane a pixel, over three iterations of a left and a right pass. It
is built on ASAP7 with an approved cell list at 900 MHz, in two levels:
`ste_lane`, hardened once and placed four times, and `ste_top`, which holds
the line buffers, plane distribution, lane-to-lane FIFOs, sequencer and
AXI4-Lite registers.

![Placed top: four lanes on the south edge, line buffers above lanes 1 and 2](doc/ste_top_placed.png)

The placed top at commit `1d00467`: the four lanes (R0, south edge), the
four line-buffer SRAMs in two facing pairs, and the top's cells (logic blue,
flops red) between them and in the west strip.

## Status

The design is not signed off. It has reached placement at both levels and
global routing in the lane, at full size with all 20 SRAMs, and no whole
`signoff run` has been made yet.
`signoff/pending` lists every check that is still open with its reason.

| target | required | measured | run and commit | state |
|---|---|---|---|---|
| function | every winner bit-exact against the model | 10 of 10 bench runs pass at both levels | `signoff --only bench` in CI, `6fcf21d` | met on RTL |
| samples a cycle | 3 to 5, nearest 24,000 instances a lane | 3 | bench workload in CI, `6fcf21d`; `runs/2026-12-22-samples.rst` | met |
| cycles a candidate | at most 10 | 9 | bench workload in CI, `6fcf21d` | met |
| cycles a pixel, row starts included | at most 50 | 48 | bench workload in CI, `6fcf21d` | met |
| mutants | 26 of 30 and 14 of 20 caught | top 27 of 30 and 18 of 20, lane 27 of 30 and 19 of 20 | `signoff --only mutants` in CI, `6fcf21d`; `runs/2026-12-22-mutants.rst` | met, survivors open |
| lane size | about 24,000 instances | 31,596 placed (1,792 taps) | placement, `1d00467` | 32% over the estimate |
| top size | about 12,000 instances | 29,772 placed (9,376 taps) | placement, `1d00467` | over the estimate |
| lane utilization | 53% | 51.7% scan-inserted, 52.5% placed | floorplan check, `1d00467` | met |
| setup at placement, lane | WNS no worse than about -55 ps | +14.7 ps, TNS 0 | placement, `1d00467` | met |
| setup at placement, top | WNS no worse than about -55 ps | +77.8 ps, TNS 0 | placement, `1d00467` | met |
| lane after clock tree and global route | no negative slack | SS setup -10.8 ps at 13 endpoints, hold +18.4 ps SS and +7.3 ps FF, 0 overflow | `make lane-route` (global route), `4605598`; `runs/2026-12-22-lane-route.rst` | open; detailed route reached 43 violations and had not finished |
| SLVT share | at most 32% | 0% at both levels | placement, `1d00467` | met at placement |
| banned cells | none | synthesis and repair use the approved list only | `make cells` | script on final netlists not written |
| setup and hold at sign-off, both modes | no negative slack | not run | | open |
| idle power | at most 15% of the workload | not measured | | open |
| static IR drop | 0.3% lane, 1.7% top | not measured | | open |
| DRC and LVS | clean | not run | | open |

The lane and the top are both larger than the estimates. Most of the excess
is flip-flops that the specification fixes (input buffers, pixel contexts,
reference window and caches, plane output merge), and at the top also tap
cells in a mostly empty core. Nothing was cut or added to move the figures.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls |
| `make cases` | regenerates the testbench vectors from the reference model |
| `make schedule` | simulates the pixel schedule at 3, 4 and 5 samples |
| `make model-check` | reruns the model on every case and compares with the vectors |
| `make lane-place`, `make top-place` | runs the flow through placement (synthesis, floorplan, power grid, scan, placement) |
| `make lane-cts`, `make lane-route`, `make lane-final` | takes the lane through the clock tree, routing, fill and GDS |
| `make floorplan-check-ste_lane` | holds a placed level to its floorplan and scan targets, then shows the check failing on broken copies |
| `make cells-check-ste_lane` | counts banned cells and the SLVT share of a placed level, then shows the check failing on two bad netlists |
| `make x-after-reset` | simulates both placed netlists in Icarus and fails on an unknown control output after reset |
| `make pictures` | redraws the layout pictures in `doc/` |

`.ci/run` installs what is missing and calls `make ci`. Each flow stage saves
a database under `build/` and runs again only when the content of its inputs
changes.

The project needs these installed tools: `signoff` (the sign-off command),
Yosys with `read_slang`, OpenROAD, Verilator, Python 3 with NumPy, and the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports and registers
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the run table and a record of each run that decided something
