Trial netlist at placement
==========================

Both levels were taken through synthesis, floorplan, power grid, scan
insertion and placement at 1.111 ns with ``make top-place`` (commit
``1d00467``, 4 threads, 5 min 45 s from a clean build).

Synthesis settings
------------------

The first lane placement (flat synthesis, Yosys's default ABC script) missed
by 169 ps. The worst path ran from ``read_cand`` through the sample addressing
adders to ``image_even_address``, about 40 levels of full adders and
compound gates::

  Startpoint: read_cand[1]$_DFF_P_
  Endpoint: image_even_address[3]$_DFFE_PP_
                              1218.7   data arrival time
                              -169.4   slack (VIOLATED)

Four synthesis settings were placed on that RTL.

.. list-table::
   :header-rows: 1

   * - setting
     - placed WNS (ps)
     - placed instances
   * - flat, default ABC script
     - -169
     - 27.5k
   * - modules kept, default ABC script
     - -94
     - 28.3k
   * - flat, ABC delay script
     - -46
     - 34.2k
   * - modules kept, ABC delay script
     - -54
     - 39.5k

The flow keeps flat synthesis with the delay script (``flow/abc_delay.script``).
The remaining miss was then removed in the RTL: the addressing plane is
selected a cycle early, the compressors take complemented operands, and the
word address add is split (commit ``083cf11``).

Clock gating
------------

Yosys's ``clockgate`` first converted no register, because the RTL's
synchronous resets map to reset-over-enable flops. ``flow/sync_reset_map.v``
folds each reset into the data and the enable before ``clockgate``, which
gives 56 gates in the lane and 147 at the top. Synthesis ties their test
enables low, and the scan stage moves them to ``test_mode``.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - scan flops
     - placed instances (taps)
     - utilization, scan-inserted / placed
     - WNS
     - TNS
     - SLVT
   * - lane
     - 29,428
     - 4,629
     - 31,596 (1,792)
     - 51.7% / 52.5%
     - +14.7 ps
     - 0
     - 0%
   * - top
     - 18,159
     - 4,264
     - 29,772 (9,376)
     - 6.1% / 6.6%
     - +77.8 ps
     - 0
     - 0%

The lane's worst path runs from ``u_ref_window.weigh_parity`` (fanout 49)
through the weight table lookup to ``u_ref_window.context_weight``::

  Startpoint: u_ref_window.weigh_parity$_DFF_P_
  Endpoint: u_ref_window.context_weight[1][105]$_DFFE_PP_
                              1032.9   data arrival time
                                14.7   slack (MET)

The top's worst path runs from ``u_read_return.view`` to the left image's odd
SRAM address, with 77.8 ps to spare.

The lane core was raised from the planned 100 x 106 um to 99.954 x 110.16 um,
because the scan-inserted utilization at 106 um was 56.3%, over the 53%
target. The top die is 459.864 x 230.04 um, a 2:1 outline, with 11.93 um
channels and a 19.87 um west strip.

The lane is 31,596 instances against an estimate of 24,000, and the top
29,772 (20,396 without taps) against 12,000. Most of the top's excess is
taps in its mostly empty core and flip-flops that the stream orders fix (the
plane output merge, four reference caches, two line-buffer intakes and three
lane FIFOs, about 3,300 flops together).

Not checked at this stage: hold, the clock trees, the FF corner, global
routing and congestion. The lane's views for the top come from placement with
ideal clocks, so they are estimates. Two slew misses of 6.5 ps remain in the
lane at ``u_sample_addr.issue_carry[0][37]``.
