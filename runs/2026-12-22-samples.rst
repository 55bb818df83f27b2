Cell count and the choice of SAMPLES
====================================

The lane was synthesized and placed at each allowed value of ``SAMPLES`` from
the same RTL (commit ``083cf11``, only ``ste_pkg::SAMPLES`` changed), with the
flow through placement at 1.111 ns on the 99.954 x 110.16 um lane core. The
testbench passed bit for bit at each value before the choice.

.. list-table::
   :header-rows: 1

   * - samples
     - synthesized cells
     - placed instances (taps)
     - scan flops
     - utilization
     - placed WNS
     - cycles a pixel (bench)
   * - 5
     - 31,600
     - 33,891 (1,792)
     - 4,588
     - 55.3%
     - +8.2 ps
     - 36
   * - 4
     - 32,174
     - 34,578 (1,792)
     - 4,746
     - 56.7%
     - +44.7 ps
     - 42
   * - 3
     - 29,372
     - 31,694 (1,792)
     - 4,629
     - 52.7%
     - +28.6 ps
     - 48

Four samples a cycle is the largest lane. Packing samples across rows needs a
held-row select on every sample and a second row word, which costs more than
the fifth multiplier that it saves. Three samples saves two multipliers and
two band selects against five, and the packing cost stays about the same.

``SAMPLES`` is set to 3, the value nearest the estimate of 24,000 instances a
lane. The lane is still 7,694 instances (32%) over that estimate with taps and
5,902 without. Most of the excess is flip-flops (4,629 against about 3,500
expected), which the specification fixes: four 4-entry input buffers with
128-, 64-, 40- and 32-bit entries, two 325-bit pixel contexts, the 9 x 5 byte
reference window and the port registers. Nothing was cut or padded to move
the figure.

At 3 samples a candidate takes 9 cycles and a pixel 48, inside the bounds of
10 and 50, with 1 and 2 cycles of headroom.

The earlier count, before the lane's addressing was pipelined (same day, a
snapshot of the RTL in progress), gave 26,819, 29,106 and 27,512 placed
instances at 3, 4 and 5 with placed WNS of -139, -123 and -169 ps. The
pipelining added about 5,000 instances at every value and closed placement
timing.
