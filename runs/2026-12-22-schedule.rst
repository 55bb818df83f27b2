Pixel schedule at 3, 4 and 5 samples
====================================

Before ``SAMPLES`` is set from the cell count, the schedule was simulated at
each allowed value with ``python3 model/schedule.py`` (commit ``ea25f3f``).
The script holds each slot table to the nine-cycle loop, the row packing, the
two partial sums and the single candidate generator and sample addresser, and
then runs four lane rows at a width of 608, inside the 513 to 790 range where
an unnumbered ring would stall at every row start.

.. list-table::
   :header-rows: 1

   * - samples
     - cycles a candidate
     - cycles a pixel
     - free image-SRAM slots a pixel
     - stalls at row starts, width 608
     - ring words needed at most
   * - 5
     - 5
     - 36
     - 11
     - 0
     - 19 of 32
   * - 4
     - 7
     - 42
     - 7
     - 0
     - 19 of 32
   * - 3
     - 9
     - 48
     - 3
     - 0
     - 19 of 32

Every value meets its throughput bound (36 a pixel at 5, 50 below). Every
dependent link is exactly nine cycles, and at 3 samples the split up and view
candidates resume where no held words are needed.

``python3 model/schedule.py --self-test`` runs six deliberately broken tables
and ring settings, and each is rejected (for example perturbation 1 at slot 13
at 4 samples, and the image ring written 40 words ahead).

Not covered here: supply of beats from the top, contention on the top's line
buffers, and the fabric's return latency. The testbench covers those.
