Power by group, clock insertion and flavour share of release 1.1
================================================================

These are the measurements that the power and area recovery starts from.
They were made on the final netlists and sign-off parasitics of the release
1.1 rebuild at ``e9ed6a6`` (``runs/2026-12-26-release-1.1.rst``), with
``make power-groups``, ``make clock-report`` and ``make flavour-share``,
which read the activity, netlists and SPEF that ``make signoff`` left. The
global route against the detailed route at the top is measured in
``runs/2026-12-26-route-gap.rst``.

Power by group
--------------

``make power-groups`` splits the standard-cell power of the two windows of
``make idle-power`` (the workload frame and the idle time between frames,
at TT) by level and group. A hold buffer is an instance that the flow's hold
repair named ``hold<n>``. It counts as being on a scan shift path when the
chain of hold buffers that it belongs to starts at a register's QN and ends
at SI pins alone, followed across the lane ports. Register clock pins are
each register's power with every other pin held at zero activity, and the
switching power of the leaf clock nets stays with the clock cells that drive
them. The SRAMs' power is left out, as in ``make idle-power``.

.. list-table:: Standard-cell power at TT, mW, workload / idle
   :header-rows: 1

   * - group
     - cells, top / each lane
     - top's own cells
     - ``u_lane0``
   * - clock buffers and gates
     - 1,178 / 744
     - 2.6945 / 2.5125
     - 1.8978 / 0.0000
   * - register clock pins
     - 4,267 / 4,629
     - 0.5547 / 0.5205
     - 1.5458 / 0.0000
   * - hold buffers on scan shift paths
     - 3,650 / 2,320
     - 0.0064 / 0.0007
     - 0.0143 / 0.0002
   * - other hold buffers
     - 1,335 / 1,410
     - 0.0057 / 0.0020
     - 0.0120 / 0.0001
   * - other logic
     -
     - 0.4008 / 0.0117
     - 1.9567 / 0.0022
   * - leakage, LVT and RVT
     -
     - 0.0216 and 0.0018 / 0.0229 and 0.0024
     - 0.0195 and 0.0012 / 0.0223 and 0.0017
   * - all
     -
     - 3.6857 / 3.0727
     - 5.4473 / 0.0264

The other three lanes are within 1% of ``u_lane0`` (5.4615, 5.4793 and 5.4946 mW in the workload). The groups of all five add up to 25.5684 mW in the workload and 3.1781 mW idle, against 25.5573 and 3.1765 mW for the design, and the idle ratio is 0.1243 as in ``make idle-power``. In the idle run the top's clock cells and register clock pins draw 3.03 of the 3.18 mW.

The tool's own clock group, which leaves the registers' clock pins among
the sequential cells, draws 10.35 mW of the workload's 25.56 mW and 2.54 mW
of the idle 3.18 mW. Between frames the lanes' clocks are gated at their root,
so almost all of the idle clock power is the top's own tree. The hold buffers draw little
because they switch only with their data, and the 2,320 on each lane's shift
paths cost area (and leakage) rather than power.

Clock insertion
---------------

``make clock-report`` now counts the clock stages from the ``clk`` port to
every sink group, and splits the top registers' mean insertion by the kind
of stage and the wire. The lanes' 16 SRAMs form a group of their own, so the
lanes' registers are 18,516 where earlier reports counted 18,532 sinks.

.. list-table:: Clock arrival in ps (minimum / mean / maximum) and stages from ``clk``
   :header-rows: 1

   * - group
     - SS
     - TT
     - FF
     - stages (min / mean / max)
   * - top registers (4,074)
     - 735.4 / 792.5 / 853.8
     - 553.3 / 595.7 / 639.8
     - 451.5 / 484.2 / 518.9
     - 28 / 30.33 / 34
   * - port registers (466)
     - 772.3 / 793.0 / 842.3
     - 572.1 / 593.4 / 629.7
     - 457.9 / 480.3 / 509.1
     - 24 / 28.52 / 34
   * - lane clock pins (4)
     - 546.5 / 550.5 / 552.7
     - 409.5 / 412.6 / 414.4
     - 333.2 / 335.8 / 337.4
     - 19
   * - lane registers (18,516)
     - 762.0 / 798.9 / 845.2
     - 564.7 / 594.0 / 629.4
     - 454.5 / 479.3 / 509.7
     - 25 / 27.03 / 29
   * - lane SRAMs (16)
     - 754.4 / 765.2 / 774.1
     - 565.7 / 572.7 / 578.9
     - 460.5 / 465.8 / 470.9
     - 27
   * - line-buffer SRAMs (4)
     - 688.0 / 688.6 / 689.0
     - 510.6 / 511.1 / 511.5
     - 411.1 / 411.6 / 411.9
     - 23
   * - ``lite_clk`` registers (193)
     - 774.1 / 784.5 / 800.4
     - 572.1 / 579.6 / 588.9
     - 457.9 / 463.9 / 473.8
     - 24 / 24.68 / 28

.. list-table:: Mean insertion of the top's registers by stage kind, ps (stages)
   :header-rows: 1

   * - kind
     - SS
     - TT
     - FF
   * - trunk repeaters
     - 230.7 (10.29)
     - 165.9
     - 128.9
   * - tree builder's buffers
     - 160.9 (5.88)
     - 114.1
     - 87.1
   * - delay cells
     - 228.5 (12.28)
     - 167.7
     - 132.6
   * - clock gates
     - 33.6 (0.89)
     - 22.5
     - 16.4
   * - leaf buffers
     - 36.8 (1.00)
     - 26.5
     - 20.4
   * - wire
     - 101.9
     - 99.0
     - 98.8
   * - all
     - 792.5
     - 595.7
     - 484.2

The stage kinds are told apart by instance name (``*_repeat*`` is the trunk,
``delaybuf*`` and the late branches' heads are delay cells). Delay cells
give 229 ps at SS, as much as the trunk, and they are the part of the
insertion that balancing adds to the tree's structure.
The wire's share hardly moves between corners, because the extraction rules
are the same at every corner and only the cells scale. Inside the lane the
register clock is about 250 ps behind its pin at SS (798.9 against 550.5 ps),
over eight stages.

Flavour share and leakage
-------------------------

``make flavour-share`` counts the final netlists' cells by flavour and
reads their leakage at TT with the tool's default activity, so its leakage
differs slightly from that of the two windows above.

.. list-table:: Final netlists, TT
   :header-rows: 1

   * - level
     - cells
     - LVT
     - logic cells (no fill, decap or tap)
     - LVT
     - leakage (LVT, RVT), mW
   * - each lane
     - 71,126
     - 22,695 (31.91%)
     - 34,357
     - 9,737 (28.34%)
     - 0.0201 to 0.0204 (0.0191 to 0.0194, 0.0010)
   * - top, own cells
     - 223,780
     - 146,793 (65.60%)
     - 31,766
     - 8,355 (26.30%)
     - 0.0213 (0.0199, 0.0014)

No cell is SLVT at either level. The faster flavour's cells carry 93% of the
top's standard-cell leakage and 95% of a lane's.

Checks of the new targets
-------------------------

Each new target was seen to fail on a bad input: ``make
power-groups-self-test`` on a missing top SPEF, ``make
clock-report-self-test`` on a top netlist whose ``clk`` port drives
nothing, and ``make flavour-share-self-test`` on a cell of no known flavour.
``make idle-power`` and ``make flat-timing`` were run again with the changed
scripts on the same databases and give the release's figures (ratio 0.1243, idle 3.1765 mW against 25.5573 mW;
SS setup +11.8 ps, SS hold +24.4 ps, FF hold +7.4 ps). The first run of
``make idle-power`` with the changed power script failed: its session ended
on a ``return`` outside a procedure when no groups were asked for, which is
mended.

Not measured
------------

* The lane was measured inside the flat design, clocked by the top's tree,
  not in a session of its own.
* The stage kinds rest on instance names.
* The bench was not run again: the activity is that of the release
  rebuild's ``make idle-power``.
* The groups add up to the design's total within 0.05%, a difference
  that was not traced.
