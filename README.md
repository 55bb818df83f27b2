# Fulmar-STE

Fulmar-STE is a four-lane PatchMatch slanted-plane stereo engine. It computes
dense depth for a rectified 8-bit camera pair of up to 1024 x 768 pixels, with
a 32-bit plane a pixel, over three iterations of a left and a right pass. It
is built on ASAP7 with an approved cell list at 900 MHz, in two levels:
`ste_lane`, hardened once and placed four times, and `ste_top`, which holds
the line buffers, plane distribution, lane-to-lane FIFOs, sequencer and
AXI4-Lite registers.

LAYOUT_PICTURE

## Status

STATUS_TABLE

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls |
| `make cases` | regenerates the testbench vectors from the reference model |
| `make schedule` | simulates the pixel schedule at 3, 4 and 5 samples |

The project needs these installed tools: `signoff` (the sign-off command),
Yosys with `read_slang`, OpenROAD, Verilator, Python 3 with NumPy, and the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports and registers
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the run table and a record of each run that decided something
