Lane clock tree and routing
===========================

The lane was taken from its placed database through the clock tree, global
routing and detailed routing with ``make lane-final`` (flow scripts
``flow/cts.tcl``, ``flow/route.tcl`` and ``flow/finish.tcl``, 4 threads). Both
stages time the slow (SS) and fast (FF) corners as two scenes in one session,
and repair hold at both with an 8 ps margin.

Clock tree
----------

The tree is built from LVT buffers (BUFx4, BUFx8, BUFx12f) with clock wires
estimated on M5. The four SRAM clock pins are taken off the clock net before
the tree is built and hung on the register tree afterwards.

On the first attempt each SRAM was hung on the nearest net one buffer level
above the flops. That put the SRAM clock only 0 to 5 ps ahead of the mean
register arrival at SS, not the planned 40 ps, because the SRAM clock pin and
its wire slow the net it joins. The script now walks up the tree, one level at
a time, until the SRAM is at least 30 ps ahead at SS::

  cts: u_image_even.u_macro clock on clknet_4_8_0_clk_regs (level 1, 14.7 um away), 17.9 ps ahead of the flops
  cts: u_image_even.u_macro clock on clknet_2_2_0_clk_regs (level 2, 29.6 um away), 48.3 ps ahead of the flops

All four ended on level 2 nets. Once the four were connected and legalized,
the leads fell again, since each SRAM load slows the branch it shares.

.. list-table::
   :header-rows: 1

   * - SRAM
     - clock ahead of the mean register, SS (ps)
     - clock ahead of the mean register, FF (ps)
   * - ``u_image_even.u_macro``
     - 34.0
     - 9.3
   * - ``u_image_odd.u_macro``
     - 45.8
     - 27.1
   * - ``u_plane_even.u_macro``
     - 14.3
     - -11.8
   * - ``u_plane_odd.u_macro``
     - 9.1
     - -7.9

The plane-row SRAMs therefore miss the planned lead, and hold repair covers
their inputs instead. Network latency at SS is 230 to 367 ps (mean register
arrival 309.6 ps, 178.1 ps at FF), with 137 ps between the earliest and the
latest sink.

Repair
------

The tree shifted the clock gates well ahead of their registers (the gate at
``_52372_`` sees 128 ps against up to 367 ps at the flops), so setup dropped
from +14.7 ps at placement to -79.6 ps. Setup repair recovered most of it.
Hold repair added 3,229 HB4xp67 delay cells, most of them on scan paths and
SRAM inputs.

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS, SS (ps)
     - setup TNS (ps)
     - hold WNS, SS / FF (ps)
     - instances
     - utilization
   * - placement
     - +14.7
     - 0
     - not repaired
     - 31,596
     - 52.5%
   * - tree built
     - -79.6
     - -5,064.6
     - -105.6 / -72.9
     - 
     - 
   * - tree repaired
     - -11.2
     - -21.2
     - +18.1 / +6.3
     - 35,516
     - 59.7%
   * - global route
     - -100.9
     - -13,781.7
     - -3.7 / -10.8
     - 
     - 
   * - global route repaired
     - -10.8
     - -44.4
     - +18.4 / +7.3
     - 
     - 

The worst path after the tree is the placement one, from
``u_ref_window.weigh_parity`` to ``u_ref_window.context_weight``::

  Startpoint: u_ref_window.weigh_parity$_DFF_P_
  Endpoint: u_ref_window.context_weight[0][102]$_DFFE_PP_
                                -6.9   slack (VIOLATED)

Global route
------------

Global routing on M2 to M6 left no overflow. M3 is the busiest layer at 52%
of its resource and M2 follows at 47%::

  M2              172277         81759           47.46%             0 /  0 /  0
  M3              247086        129257           52.31%             0 /  0 /  0
  Total          1019941        316799           31.06%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 238032 um

Routed parasitics cost about 90 ps against the placement estimate, mostly in
the interpolation compressors behind the SRAM read. Repair on them brought
setup to -10.8 ps at 13 endpoints.

Detailed route
--------------

The second detailed route (``make lane-route``, 4 threads, from the same
global route) converged steadily on M2 to M6 but had not finished at the end
of the session, so it wrote no database. Its violation counts after each
iteration:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8 (60%)
   * - violations
     - 15,112
     - 3,493
     - 2,984
     - 435
     - 140
     - 78
     - 50
     - 50
     - 43

Iterations 0 to 7 took about 60 minutes. The first iteration's count is high
for 35,500 instances at 59.7% utilization, and its markers were not read, so
whether the hold buffers crowd the SRAM pin edges is not known yet.

Not reached or not checked
--------------------------

The first detailed route was stopped at 80% of its first iteration (8,928
violations, rising from 6,327 at 70%), when the session that ran it ended.
It was started again from the same global route. Fill, the GDS and the whole
sign-off run had not run when this record was written, so there is no DRC count, extracted timing or
sign-off verdict yet. Setup still misses by about 11 ps at SS on estimated
parasitics. The SRAM timing rests on the typical-only models, so its figures
are estimates.
