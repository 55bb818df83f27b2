Top clock plan: one trunk, small delay cells
============================================

The top built at ``e2e3aa1`` missed three limits that come from its clock
tree: port skew (95.4 ps at SS against 55.6 ps), static drop on VSS (2.21%
against 1.7%) and the idle power ratio (0.1518 against 0.15). Its
``prow_data[8]`` setup miss also starts at a register clocked about 90 ps
late. This record gives the tree as it was, the changes in ``ce2d497`` and
the tree that they give.

Before
------

``make clock-report`` reads both final netlists flat with sign-off's
parasitics, one corner a session, in the func mode's constraints. On the
``e2e3aa1`` top and its lane (``0ebf216``) it gave these clock arrivals, in
ps after the ``clk`` edge. Its port registers are every register on a timing
path from an input other than ``clk`` or to an output, 466 of them, where
sign-off's clocks item counts 273, so its worst figures differ slightly from
sign-off's.

.. list-table:: Clock arrival, ``e2e3aa1`` top (minimum, mean, maximum)
   :header-rows: 1

   * - sinks
     - count
     - SS
     - TT
     - FF
   * - top registers on ``clk``
     - 4,074
     - 717.2 / 819.9 / 901.1
     - 535.6 / 609.9 / 665.7
     - 433.2 / 491.7 / 534.9
   * - port registers
     - 466
     - 719.5 / 826.6 / 879.6
     - 537.6 / 612.4 / 657.2
     - 435.1 / 492.0 / 531.5
   * - lane clock pins
     - 4
     - 593.6 / 600.7 / 607.8
     - 461.3 / 467.3 / 473.5
     - 387.2 / 392.6 / 398.3
   * - lane registers
     - 18,532
     - 800.1 / 848.3 / 897.2
     - 614.9 / 648.0 / 684.9
     - 509.0 / 535.6 / 567.1
   * - line-buffer SRAMs
     - 4
     - 785.6 / 786.9 / 788.6
     - 610.9 / 612.3 / 614.1
     - 510.8 / 512.2 / 514.1
   * - ``lite_clk`` registers
     - 193
     - 806.7 / 816.4 / 823.4
     - 590.6 / 597.7 / 604.9
     - 469.7 / 475.2 / 483.9

The worst port register was ``left_write_data[255]``, the end of the top's
chain 1, at -107.2 ps from the mean at SS, -74.8 ps at TT and -56.9 ps at FF.

The walk from the ``clk`` port counted 4,305 clock cells over 40 levels in
the flat design: 2,853 BUFx12f, 1,023 BUFx8, 29 smaller buffers, 393 ICGx1
and the four lane gates (ICGx5). Levels 0 to 9 held two BUFx12f each, the
lanes' trunk and the 20-cell delay chain ahead of the top's roots running
side by side from the port, and the lane gates sat at level 17. Of the
top's 1,124 BUFx8 and BUFx12f, 106 were the port registers' delay cells.

The idle run at ``e2e3aa1`` (``make idle-power``, TT, sign-off SPEF) put the
clock network at 3.3580 mW of the 3.9944 mW idle total (84%), and at
11.1551 mW of 26.3115 mW in the workload (42%).

Lane tree
---------

The lane's own insertion delay sets how much delay the top's tree must
carry. The lane's tree was rebuilt on its placement in three ways and read
on placement parasitics at SS:

.. list-table::
   :header-rows: 1

   * - tree builder setting
     - mean register arrival (ps)
     - SRAM lead (ps)
   * - as built (sink clustering, insertion-delay balancing)
     - 293.0
     - 24.7 to 32.6
   * - ``-no_insertion_delay``
     - 298.3
     - 100.7 to 113.5
   * - sink clusters of 30 within 50 um
     - 303.5
     - -14.9 to 51.2

Neither setting shortens the tree, and the first leaves the SRAMs 100 ps
early, so the lane keeps its tree (289 ps at SS in the ``ce2d497`` lane's
view).

Top tree trials
---------------

The tree builder was run alone on the ``e2e3aa1`` top's placement, with the
lanes' gates and the SRAMs off the tree, and read at SS on placement
parasitics.

.. list-table::
   :header-rows: 1

   * - setting
     - register arrival min / mean / max (ps)
     - clock buffers
   * - BUFx4, BUFx8, BUFx12f (as built)
     - 471.7 / 536.4 / 607.4
     - 843 BUFx12f, 107 BUFx8, 1 BUFx6f
   * - BUFx2, BUFx4, BUFx8
     - 492.6 / 559.9 / 647.8
     - 912 BUFx8, 2 others
   * - sink clusters of 30 within 60 um
     - 471.7 / 536.2 / 607.4
     - 831 BUFx12f, 59 BUFx8, 1 BUFx6f
   * - ``-no_insertion_delay``
     - 274.4 / 371.1 / 479.1
     - 740 BUFx12f, 117 BUFx8
   * - wire buffers 60 um apart
     - 466.3 / 514.8 / 567.4
     - 831 BUFx12f, 107 BUFx8, 1 BUFx6f

The tree builder takes its largest buffer wherever it can, so a list of
smaller buffers only makes the tree slower. Without insertion-delay
balancing the spread doubles to 205 ps. Wire buffers 60 um apart cut the
spread by a quarter, and the top now builds its tree that way. The build
has no setting that leaves small gated nets unbuffered, so the 95 gated
nets of 16 or fewer registers keep their three to five buffers each.

Changes
-------

- Every branch comes off one trunk. The top's tree roots hang on the lane
  trunk's end, so the 20 BUFx12f that ran beside the trunk from the port
  are gone.
- Balancing, the SRAM branch, the ``lite_clk`` gate and the port registers
  take BUFx2 as their delay cell.
- The port-register step counts the scan ports, whose chain ends sign-off
  counts in func mode, and corrects registers more than 15 ps early to within
  5 ps.
- The step that moved large clock buffers after the tree is gone. Hard
  blockages in the three rows under each line buffer keep every cell out
  from placement on, and the SRAMs' power halo of 0.27 um lets the VSS
  straps reach the row below (they stopped at 150.14 um under
  ``u_left_odd``, short of the rail at 150.66 um).

Late port registers (``3f972fa`` to ``f25443b``)
-----------------------------------------------

The first top built with the ``ce2d497`` tree (``3f972fa``, on the lane
built at ``ce2d497``) stopped its tree stage's report at these port-register
arrivals, at SS on placement parasitics:

.. list-table::
   :header-rows: 1

   * - step
     - port registers
     - mean (ps)
     - earliest (ps)
     - latest (ps)
     - BUFx2 on early registers
   * - tree built, balanced, before padding
     - 273
     - 773.9
     - 713.1
     - 867.4
     -
   * - after padding the early ones (``3f972fa``)
     - 273
     - 794.0
     - 759.3
     - 867.4
     - 319

Padding can only delay a register, so the latest one stayed 73.4 ps after
the mean, against 55.6 ps. A probe of that tree stage's database listed the
late registers: all 81 of them more than 15 ps late sat under the ungated
subtree, below the tree builder's 18-cell chain ``delaybuf_83`` to
``delaybuf_100`` (BUFx12f), and the latest were the stream inputs' beat
registers ``u_left_buffer.beat_data[0..4]`` and
``u_right_buffer.beat_data[0..10]`` at the die's west edge (x = 5 to 29 um),
39 cells deep, at +95 to +96 ps.

Two ways of bringing them forward were tried on that database:

* Feeding each late register's leaf buffer from the net one tree buffer
  further up, for up to eight rounds: the leaves are far from the buffers
  above them, the longer wires got repeaters, and the latest register moved
  from 867.4 to 949.0 ps. Not kept.
* A branch of their own for each group of late registers within a 60 um
  square, from the delay chain above them: a repeated run of BUFx12f to the
  group and a BUFx4 for every eight registers, tapped at the chain cell that
  puts the group within 10 ps of the mean, with BUFx2 at the branch's head
  where the chain's end is still early, and a second pass for registers that
  the branches' load on the chain made late. On the database: 9 branches,
  44 BUFx2, 12 tree buffers left without loads removed, and port registers
  from 770.0 to 803.5 ps (mean 786.9). Kept in ``f25443b``.

In the flow (tree stage of the rebuild, before padding the early ones):

.. list-table::
   :header-rows: 1

   * - run
     - lane insertion (ps)
     - branches
     - BUFx2 at heads
     - port registers, earliest / mean / latest (ps)
     - BUFx2 on early registers
   * - ``f25443b`` top on the ``ce2d497`` lane of the development build
     - 289.1
     - 12
     - 41
     - 713.1 / 751.9 / 783.7
     - 65
   * - ``f25443b`` top in the clean rebuild (its own lane)
     - 290.1
     - 11
     - 28
     - 688.8 / 752.1 / 782.9
     - 131

In the clean rebuild two registers, ``u_plane_merge.entries[669]`` and
``m_plane_tdata[0]``, were late in the second pass with no delay chain above
them and stayed where they were.

BUFx2 inside the tree builder's delay chains (tried, not kept)
---------------------------------------------------------------

The tree builder's balancing chains are BUFx12f: 101 on the ``3f972fa``
top, 66 of them driving only the next chain cell. Swapped to BUFx2 with
nothing else changed, the top registers' mean arrival rose from 736.8 to
788.0 ps and their standard deviation from 29.2 to 41.1 ps, since a BUFx2
stage is slower. With each chain then shortened or lengthened until its own
delay (first cell's input to last cell's output) was within half a stage of
before, the database read 730.5 ps and 28.0 ps, with 16 cells taken out and
1 added. In a tree stage of the flow (``9c1697d`` and ``feae47e``) the port
registers then spread from 702.6 to 790.7 ps before padding and took 134
padding cells, against 65 without it. The step was stopped there, before
global routing, to leave the machine to the clean rebuild, and was taken out
of the flow again (``aa39ad2``): it has no routed or signed-off result, and
its effect on the idle power ratio was not measured.

After
-----

The clean rebuild's top did not get past global routing
(``2026-12-24-clean-rebuild.rst``), so the tree at ``f25443b`` has no
routed, extracted or power figure yet: ``make clock-report`` and ``make
idle-power`` need the final netlists and sign-off SPEF. What its tree stage
gives, against the ``e2e3aa1`` top's final database:

.. list-table:: The top's clock cells, walked from the ``clk`` port (lanes not included)
   :header-rows: 1

   * - cell
     - ``e2e3aa1`` final
     - ``f25443b`` tree stage, clean rebuild
   * - BUFx12f
     - 1,017
     - 868
   * - BUFx8
     - 107
     - 90
   * - BUFx6f, BUFx4f, BUFx4, BUFx3
     - 29
     - 52
   * - BUFx2
     - 3
     - 170
   * - ICGx1 and ICGx5
     - 173
     - 162

The BUFx2 are the balancing, SRAM, ``lite_clk``, branch-head and padding
cells; the BUFx12f and BUFx8 fell by 166. Port registers after padding, at
SS on placement parasitics: within about -5 to +31 ps of their mean (latest
782.9 ps against a mean of 752.1 ps before padding), against the 95.4 ps
that sign-off read at ``e2e3aa1``.

Routed: run A of ``2026-12-24-top-global-route.rst`` (the tree with wire
buffers 45 um apart, ``fcfc7e2``, and the flow of ``4bad148``), not a clean
rebuild. Against the ``e2e3aa1`` top:

.. list-table::
   :header-rows: 1

   * - figure
     - ``e2e3aa1``
     - run A
   * - port skew at SS (sign-off)
     - 95.4 ps, 2 registers over 55.6 ps
     - 71.9 ps, 1 register over
   * - drop on VSS (sign-off)
     - 2.21%, at the clock root
     - 1.59%, at ``u_lane2``
   * - idle power at TT (clock network)
     - 3.9944 mW
     - 3.3105 mW (2.6603 mW)
   * - workload power at TT (clock network)
     - 26.3115 mW
     - 25.8693 mW (10.4737 mW)
   * - idle ratio
     - 0.1518
     - 0.1280
   * - top registers at SS, flat: min / mean / max
     - mean 819.9 ps
     - 801.3 / 882.7 / 1,015.4 ps
   * - lane registers at SS, flat: mean
     - 848.3 ps
     - 802.9 ps

The clock network is 80% of the idle power and 40% of the workload's. Clock
cells in run A, flat with the four lanes: 2,691 BUFx12f, 1,016 BUFx8, 153
BUFx2, 26 other buffers, 382 ICGx1 and 4 ICGx5 (``make clock-report``). The
top's registers now run 80 ps after the lanes' on routed wires, and their
arrivals spread over 214 ps, the latest behind wire-repair buffers: setup (-55.0 ps at
clock-gate enables) and flat timing are where this tree still misses.
