Integration notes
=================

Fulmar-STE is delivered as the hardened top ``ste_top``, which holds four
placed copies of the hardened lane ``ste_lane``. You connect it to the image
rectifier, the memory fabric, the AXI4-Lite interconnect and the chip's clock
controller. This page lists what the chip must provide. The ports and
registers are described in the interface description, and the stream orders
in the specification.

Clocks and resets
-----------------

Drive ``clk`` at 900 MHz from the chip's core clock. Drive ``lite_clk_en``
from the clock controller in the ``clk`` domain, high in the ``clk`` cycle
that starts at each rising edge of the AXI4-Lite master's 450 MHz clock and
low in the cycle after. The block gates ``clk`` with a registered copy of
``lite_clk_en``, so its ``lite_clk`` rises two ``clk`` edges after the cycle
that enabled it, together with the master's next rising edge. Its AXI4-Lite
ports then follow the master's phase, and you time them against that master
clock with 1,000 ps outside the block. An enable one cycle later puts
``lite_clk`` in antiphase to the master.

Both resets are synchronous and active low. Hold each one for at least 16
``clk`` cycles with ``lite_clk_en`` toggling. You can reset the core and the
register interface separately: a register reset alone lets a running frame
finish, and a core reset alone leaves the registers readable.

Streams
-------

Send each pass's images on ``s_left_*`` and ``s_right_*``, rows in pass
order, and the plane rows and returned up rows on ``s_plane_*`` in the order
that the specification gives. The fabric must return the winners of pass
rows 3, 7, 11 and so on from ``m_plane_*`` within ``(W - 10) * 48`` cycles of
their output to keep lane 0 from stalling, and it must never reorder the plane
input. It may read a plane only after its latest write has completed,
including where the pass order reverses and for lane 0's up row, because the
block cannot tell a stale plane from a new one. The block stalls but loses no
data when a stream is slow.

Set TUSER on the first beat of a frame on ``s_left``, ``s_right`` and
``s_plane``. From each start the block drops the beats of a stream until the
one with TUSER high, so after a core reset a source may keep the beat that it
held during the reset. The fabric must abandon the aborted frame before software starts
the next one.

Test
----

In shift mode, hold ``test_mode`` and ``scan_en`` high and run ``clk`` at
100 MHz. ``scan_in[3:0]`` and ``scan_out[3:0]`` are the top's own four chains,
and bits ``4k+7:4k+4`` are lane ``k``'s. Every chain inverts at each flop,
because the scan flops have only an inverted output.

Physical views
--------------

The top is 477.36 x 238.68 um with the streams on the west edge, AXI4-Lite
on the north edge and the test ports on the east edge. Its signals route up
to M7, and its power grid reaches M9, where the chip's bumps feed it. The
lane's views (GDS, LEF, Liberty at SS, TT and FF, netlist and SPEF) are built
by ``make lane-views``. The top's hand-off views are not built yet, because
the top does not route yet.
