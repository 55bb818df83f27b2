Scan shift: top chain 2 one bit early
=====================================

``make scan-shift`` on run B of ``runs/2026-12-24-top-global-route.rst``
(the top of the flow of ``78f25dc`` on the clean rebuild's lane) failed one
chain of twenty:

::

   scan_shift: ste_top chain 2: 1067 stages, inverting, 186 mismatches, 0 unknown in 380 bits
   scan_shift: ste_top FAIL, 1 of 20 chains

Cause
-----

A probe on every flop of chain 2, in a copy of that simulation, found one
stage that took its predecessor's new bit on the same edge, on all 615 edges
where that bit changed. Every other stage shifted normally.

.. list-table::
   :header-rows: 1

   * - role
     - stage
     - instance
     - clock path from ``clk``
   * - launch
     - 192
     - ``s_axil_rdata[17]$_SDFFE_PN0P_``
     - 26 cells, through the ``lite_clk`` gate ``u_lite_gate.u_icg``
   * - capture
     - 193
     - ``g_link[1].u_link_fifo.send_data[10]$_DFFE_PP_``
     - 32 cells, through 14 of the tree's ``delaybuf`` cells

The launching QN drives the capturing SI directly. Stage 193 is the only step
from a ``lite_clk`` register to a ``clk`` register on the top's four chains,
and the only place where two neighbours' clock paths differ by six cells. In
the zero-delay simulation each cell is one more evaluation, so Icarus updated
the launching flop's QN and the capturing flop's D before it raised the
capturing clock.

Static timing of the same step on the routed database (shift mode, sign-off's
SPEF, 5% OCV) meets hold at every corner, so the netlist is sound:

.. list-table:: Hold at stage 193 in shift mode, ps
   :header-rows: 1

   * - corner
     - launch clock
     - clock to QN
     - data at SI
     - capture clock
     - pessimism removed
     - hold slack
   * - FF
     - 440.2
     - 57.1
     - 520.0
     - 519.4
     - 33.7
     - +27.0
   * - TT
     - 557.0
     - 85.0
     - 665.1
     - 647.4
     - 42.7
     - +52.6
   * - SS
     - 764.4
     - 136.5
     - 924.9
     - 876.0
     - 59.0
     - +97.8

Fix
---

The simulation's copy of the cell models now gives every flop and latch
output 10 ps (``mk/scan_shift.mk``), the models' time precision. Clock
buffers and clock gates stay at zero delay, so every clock edge still lands
in one time step, and a bit then always leaves a flop after every clock of
that edge has risen.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - top chain 2
     - 186 mismatches, first known bit at cycle 1066
     - 0 mismatches in 380 bits
   * - other 19 top chains, lane's 4
     - pass
     - pass
   * - ``make scan-shift``
     - FAIL
     - PASS (top 677 s)
   * - ``make scan-shift-self-test``
     - PASS
     - PASS: swapped SI and the AND gate fail the trace, SE tied low fails lane chain 1 with 154 mismatches

Not checked
-----------

No simulation with SDF delays was run. The bench can no longer show a
same-edge race of any kind, which a zero-delay clock tree could not show
truthfully anyway, so hold on the chains rests on static timing in shift
mode. The FF margin at stage 193 (+27.0 ps) depends on 33.7 ps of common-path
credit. A lockup latch at that step, or the ``lite_clk`` registers placed last
on the chain, would remove the dependence; neither was tried, because the
netlist is frozen for the clean rebuild.
