Fulmar-STE interface
====================

This page describes what you see at the ports and registers of ``ste_top``
and at the ports of ``ste_lane``. The function, the schedule and the stream
orders are in the specification.

Top-level ports
---------------

Every output is registered at its pin. Stream and register ports are timed
against ``clk`` and ``lite_clk`` respectively. ``lite_clk`` is not a port. You
see its rising edges as the only ``clk`` edges on which the AXI4-Lite outputs
and ``irq`` change, and they fall on the master's rising edges when
``lite_clk_en`` follows the clock rule of the specification.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, synchronous, active low
   * - ``lite_clk_en``
     - in
     - 1
     - ``clk``
     - high in the ``clk`` cycle that starts at each rising edge of the AXI4-Lite master's clock, two ``clk`` edges before the ``lite_clk`` edge it enables
   * - ``s_left_tdata``, ``s_right_tdata``
     - in
     - 64
     - ``clk``
     - eight pixels, pixel 0 in bits 7:0
   * - ``s_left_tvalid``, ``s_right_tvalid``
     - in
     - 1
     - ``clk``
     -
   * - ``s_left_tready``, ``s_right_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``s_left_tlast``, ``s_right_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a row; not checked
   * - ``s_left_tuser``, ``s_right_tuser``
     - in
     - 1
     - ``clk``
     - first beat of a frame
   * - ``s_plane_tdata``
     - in
     - 64
     - ``clk``
     - two planes, the lower pass column in bits 31:0
   * - ``s_plane_tvalid``, ``s_plane_tlast``, ``s_plane_tuser``
     - in
     - 1
     - ``clk``
     - last beat of a row (not checked), first beat of a frame
   * - ``s_plane_tdest``
     - in
     - 3
     - ``clk``
     - 0 to 3 plane row of lane k, 4 up row of lane 0, 5 to 7 dropped
   * - ``s_plane_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``m_plane_tdata``
     - out
     - 64
     - ``clk``
     - one winner (see below)
   * - ``m_plane_tvalid``, ``m_plane_tlast``, ``m_plane_tuser``
     - out
     - 1
     - ``clk``
     - last winner of a lane row, first winner of a pass
   * - ``m_plane_tdest``
     - out
     - 3
     - ``clk``
     - lane number
   * - ``m_plane_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``s_axil_aresetn``
     - in
     - 1
     - ``lite_clk``
     - register reset, synchronous, active low
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 12
     - ``lite_clk``
     - byte address; bits 1:0 are ignored
   * - ``s_axil_awprot``, ``s_axil_arprot``
     - in
     - 3
     - ``lite_clk``
     - ignored
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_bready``, ``s_axil_arvalid``, ``s_axil_rready``
     - in
     - 1
     - ``lite_clk``
     -
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready``, ``s_axil_rvalid``
     - out
     - 1
     - ``lite_clk``
     -
   * - ``s_axil_wdata``, ``s_axil_rdata``
     - in, out
     - 32
     - ``lite_clk``
     -
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``lite_clk``
     - byte enables
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2
     - ``lite_clk``
     - always OKAY
   * - ``irq``
     - out
     - 1
     - ``lite_clk``
     - level, ``IRQ_EN`` and (``DONE`` or ``SIZE_ERROR``)
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - ``clk``
     - both low in func, both high in shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - ``clk``
     - bits 3:0 the top's chains, bits 4k+7:4k+4 lane k's; while
       ``test_mode`` is low the lanes' scan inputs are ignored and
       ``scan_out[19:4]`` reads 0

The plane output carries one winner a beat.

.. list-table::
   :header-rows: 1

   * - ``m_plane_tdata`` bits
     - field
   * - 31:0
     - plane
   * - 41:32
     - image column x
   * - 51:42
     - image row y
   * - 54:52
     - pass, 0 to 5
   * - 63:55
     - zero

Streams
-------

Every stream follows AXI4-Stream: a beat moves in a cycle where TVALID and
TREADY are both high, and the block never withdraws TVALID before its beat
has moved. The image streams carry every pass's image once, rows in pass
order and pixels in image order, ``W/8`` beats a row. The plane input follows
the order in the specification, and the fabric reads each plane only after
its latest write has completed. The block counts beats from the programmed
size and does not check TLAST. TREADY is low while the core is in reset, while
no frame runs, and after a pass's last beat of a stream until the next pass
starts. TREADY and TVALID are low from the first ``clk`` edge that samples
``rst_n`` low. A beat that moves on that edge belongs to the aborted frame.

On each input stream TUSER is high on the first beat of a frame (the first
beat of pass 0) and low on every other beat. From a start, the block takes and
drops the beats of a stream until the one with TUSER high, which is the
frame's first beat. A beat with TUSER high also aligns the stream when its
``TDEST`` is 5 to 7, and is then dropped as such beats always are. Once a
stream is aligned, TUSER is ignored until the next start. A dropped beat
takes one cycle on the image inputs and two on the plane input, the plane
input's usual rate.

Registers
---------

The registers are 32 bits wide at 4-byte steps. Writes honour ``WSTRB``.
Reserved bits read as zero, and an unmapped address reads as zero and ignores
writes. Every response is OKAY. The slave takes one write (address and data
together) and one read at a time, and a read and a write can complete in the
same cycle, in either order.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - description
   * - 0x00
     - ``CTRL``
     - 0 ``START``, 1 ``IRQ_EN``
     - W, RW
     - 0
     - writing ``START`` = 1 starts a frame; it reads as 0
   * - 0x04
     - ``STATUS``
     - 0 ``BUSY``, 1 ``DONE``, 2 ``SIZE_ERROR``, 3 ``CORE_RESET``, 6:4 ``PASS``
     - RO, RC, RC, RO, RO
     - 0; ``BUSY``, ``CORE_RESET`` and ``PASS`` show the core, also after a
       register reset alone
     - ``DONE`` and ``SIZE_ERROR`` clear when read and on the register reset;
       a start leaves them set
   * - 0x08
     - ``SIZE``
     - 10:0 ``WIDTH``, 25:16 ``HEIGHT``
     - RW
     - 1024, 768
     - image size in pixels
   * - 0x0C
     - ``RANGE``
     - 7:0 ``DMAX``, 25:16 ``TAU``
     - RW
     - 64, 256
     - disparity range in pixels, difference truncation
   * - 0x10
     - ``SEED``
     - 31:0
     - RW
     - 1
     - random seed
   * - 0x14 to 0x20
     - ``WEIGHT0`` to ``WEIGHT3``
     - entry ``4n+i`` in bits ``8i+4:8i`` of ``WEIGHTn``
     - RW
     - entry ``e`` is ``31 - 2e``
     - weight table
   * - 0x24
     - ``CAPS``
     - 3:0 ``SAMPLES``, 7:4 lanes
     - RO
     - S, 4
     - build parameters

``BUSY`` is high from an accepted start to the end of the sixth pass, and low
while the core is in reset. ``PASS`` is the current pass, and holds the last
one once the frame ends, until the next start. A core reset sets it to 0.
``CORE_RESET`` is high while the core is held in reset.

``CORE_RESET`` shows ``rst_n`` as sampled two ``clk`` edges before the read's
address handshake. ``PASS`` changes when a pass starts, before its first
winner. ``DONE`` is set at the first ``lite_clk`` edge after ``BUSY`` falls.
``irq`` follows ``IRQ_EN``, ``DONE`` and ``SIZE_ERROR`` one ``lite_clk`` edge
later.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a register write during a frame
     - written at once; the frame runs on its shadow copy, and the value takes effect at the next start
   * - ``START`` while ``BUSY``
     - ignored, with no flag, whatever the size
   * - ``START`` with an unsupported size
     - no frame; ``SIZE_ERROR`` is set
   * - ``START`` while the core is in reset
     - dropped, with no flag, whatever the size
   * - a read of ``STATUS`` in the cycle that sets ``DONE`` or ``SIZE_ERROR``
     - the read returns the old value and the flag stays set for the next read
   * - a write of ``CTRL`` and a read of ``STATUS`` in the same cycle
     - both complete; the read sees the state before the write
   * - a register reset during a frame
     - the frame finishes; its ``DONE`` is lost because the flag was reset
   * - a core reset during a frame
     - the frame is aborted and no ``DONE`` is set
   * - a core reset while a source holds a beat on TVALID
     - TREADY stays low until the next start, and the block then drops that beat and every later one up to the beat with TUSER high

Lane ports
----------

Every lane port except ``clk``, ``test_mode``, ``scan_en``, ``scan_in`` and
``scan_out`` is registered inside the lane, with no combinational path across
the boundary. Each receiving buffer holds four entries, so a sender starts
with four credits after reset and a ``*_credit`` pulse returns one. The lane
registers ``rst_n``, so it ignores its inputs at the first ``clk`` edge at
which ``rst_n`` is high.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - side
     - description
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1
     - north
     - clock, reset and test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - north
     - scan chains
   * - ``cfg_valid``
     - in
     - 1
     - north
     - starts a pass with the settings below, which the lane takes in that
       cycle
   * - ``cfg_lane``
     - in
     - 2
     - north
     - lane number
   * - ``cfg_width``, ``cfg_height``
     - in
     - 11, 10
     - north
     - image size
   * - ``cfg_dmax``, ``cfg_tau``
     - in
     - 8, 10
     - north
     - disparity range and truncation
   * - ``cfg_weights``
     - in
     - 80
     - north
     - entry e in bits 5e+4:5e
   * - ``cfg_seed``
     - in
     - 32
     - north
     - frame seed
   * - ``cfg_view``, ``cfg_reverse``, ``cfg_first``
     - in
     - 1
     - north
     - right view, reverse pass, first pass of the frame (reloads the LFSR)
   * - ``cfg_idle``
     - out
     - 1
     - north
     - no pass in progress and every winner sent
   * - ``fill_valid``, ``fill_data``, ``fill_credit``
     - in, in, out
     - 1, 128, 1
     - north
     - other-image words
   * - ``ref_valid``, ``ref_data``, ``ref_credit``
     - in, in, out
     - 1, 40, 1
     - north
     - reference columns
   * - ``prow_valid``, ``prow_data``, ``prow_credit``
     - in, in, out
     - 1, 64, 1
     - north
     - plane-row beats
   * - ``res_valid``, ``res_data``, ``res_col``, ``res_row``, ``res_last``
     - out
     - 1, 32, 10, 10, 1
     - north
     - winner, its pass column and row, last of a row
   * - ``res_credit``
     - in
     - 1
     - north
     -
   * - ``nbr_in_valid``, ``nbr_in_data``, ``nbr_in_credit``
     - in, in, out
     - 1, 32, 1
     - west
     - up planes
   * - ``nbr_out_valid``, ``nbr_out_data``, ``nbr_out_credit``
     - out, out, in
     - 1, 32, 1
     - east
     - winners to the next lane
