Fulmar-STE specification
========================

Fulmar-STE computes dense depth for a rectified 8-bit camera pair of up to
1024 x 768 pixels with PatchMatch on slanted planes. Four identical lanes
(``ste_lane``, hardened once and placed as ``u_lane0`` to ``u_lane3``) each
cost one pixel at a time. The top (``ste_top``) holds the image line buffers,
feeds the lanes, moves planes between them and the memory fabric, and runs the
passes. This page is the specification that the reference model, the RTL and
the testbench follow. Ports and registers are in the interface description.

Planes and passes
-----------------

Each pixel holds a 32-bit plane in image coordinates.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 15:0
     - ``d``, disparity at the pixel
     - unsigned, 8 fraction bits (1/256 pixel)
   * - 23:16
     - ``a``, horizontal slope
     - signed, 7 fraction bits (1/128 pixel per pixel)
   * - 31:24
     - ``b``, vertical slope
     - signed, 7 fraction bits

A frame takes three iterations of two passes each. The reference view of a
pass is the image whose planes it writes. The other view is the opposite
image, and its plane map is the one written most recently.

.. list-table::
   :header-rows: 1

   * - pass
     - reference view
     - order
     - other view's map
   * - 0
     - left
     - forward
     - right, as initialised by software
   * - 1
     - right
     - forward
     - left, from pass 0
   * - 2
     - left
     - reverse
     - right, from pass 1
   * - 3
     - right
     - reverse
     - left, from pass 2
   * - 4
     - left
     - forward
     - right, from pass 3
   * - 5
     - right
     - forward
     - left, from pass 4

Every rule below is written in pass coordinates. Pass column ``c`` and pass
row ``r`` count from 0 in processing order, so a forward pass has ``x = c``
and ``y = r``, and a reverse pass has ``x = W-1-c`` and ``y = H-1-r``. The
sign ``s`` is +1 in a forward pass and -1 in a reverse pass, and the slopes in
pass coordinates are ``ap = s*a`` and ``bp = s*b``. "Up" is pass row ``r-1``
and "left" is pass column ``c-1``.

The match of a reference pixel lies at ``x - d`` in the right image for the
left view and at ``x + d`` in the left image for the right view. In pass
coordinates it lies at ``c - m*d``, where ``m`` is +1 for the left view in a
forward pass and the right view in a reverse pass, and -1 otherwise.

Candidates
----------

For each pixel a lane costs five candidates in a fixed order. Every candidate
is clamped before it is costed: ``d`` to 0 .. 256*DMAX, ``a`` and ``b`` to
-112 .. +112. Arithmetic before the clamp is exact.

.. list-table::
   :header-rows: 1

   * - order
     - candidate
     - plane
   * - 0
     - up
     - the winner at (r-1, c) with ``d + 2*bp``; the plane (0, 0, 0) at r = 0
   * - 1
     - view
     - the other view's plane at pass column ``co = clamp(c - m*round(d_up), 0, W-1)`` of row r, unchanged
   * - 2
     - left
     - the winner at (r, c-1) with ``d + 2*ap``; the up candidate at c = 0
   * - 3
     - perturbation 1
     - the best of candidates 0 to 2, changed by the first random step
   * - 4
     - perturbation 2
     - the best of candidates 0 to 3, changed by the second random step

``d_up`` is the clamped disparity of the up candidate, and
``round(d) = (d + 128) >> 8``. The winner is the candidate with the lowest
cost, and on a tie the earlier one in the order wins.

Each lane has a 32-bit Galois LFSR. A step is
``state = (state >> 1) ^ (state[0] ? 32'h80200003 : 0)``. At frame start lane
``k`` loads ``SEED ^ rotl(32'h9E3779B9, 8*k)``, or 1 if that is zero. The
state advances one step before each perturbation, and the value after the
step gives the change. The state carries across rows and passes, and lane
``k`` handles pass rows ``k, k+4, ...`` in order, so the sequence is fixed by
the frame. The changes apply to the plane in image coordinates.

.. list-table::
   :header-rows: 1

   * - perturbation
     - delta d
     - delta a
     - delta b
   * - 1
     - ``sext(state[9:0])``, within 2 pixels
     - ``sext(state[14:10])``
     - ``sext(state[19:15])``
   * - 2
     - ``sext(state[7:0])``, within half a pixel
     - ``sext(state[11:8])``
     - ``sext(state[15:12])``

Cost
----

A candidate's cost is an adaptive-weight sum over a 9 x 9 window at stride 2.
Sample ``s = 5*j + i`` (i, j in 0 .. 4) lies at pass offset
``u = 2*i - 4`` columns and ``v = 2*j - 4`` rows. All widths below are
exact, so the model and the RTL agree bit for bit.

#. The sample disparity is ``ds = d + 2*ap*u + 2*bp*v``, in 1/256 pixel.
#. The sample position is ``q = 256*(c + u) - m*ds`` (signed, 21 bits).
#. The position is truncated to 4 fraction bits, ``q4 = q >>> 4``. The column
   is ``col = q4 >>> 4`` and the fraction ``f = q4 & 15``.
#. The row is ``rs = clamp(r + v, 0, H-1)``. The two other-image pixels are
   ``p0 = O[rs][clamp(col, 0, W-1)]`` and ``p1 = O[rs][clamp(col+1, 0, W-1)]``.
#. The interpolated value is ``I = 16*p0 + f*(p1 - p0)`` (0 .. 4080).
#. The reference sample is ``R = F[rs][clamp(c + u, 0, W-1)]`` and the centre
   is ``Rc = F[r][c]``. The truncated difference is
   ``t = min(|I - 16*R|, TAU)`` (10 bits).
#. The weight is ``w = WEIGHT[|R - Rc| >> 4]`` (5 bits, 16 entries).
#. The cost is the sum of ``w*t`` over the 25 samples. Its largest value is
   25 x 1023 x 31 = 792,825, so 20 bits never overflow.

``F`` is the reference image and ``O`` the other image, both indexed in pass
coordinates. Rows and columns outside the image take the nearest edge pixel,
and a view position outside the image takes the nearest edge column.

Because ``|a|`` is at most 112, the ten pixels that one window row reads span
at most 16 columns. With ``w = clamp(col of sample u = -4) >> 4``, every one
of them lies in pixels ``16w`` to ``16w+31`` of that row, which is exactly one
read of the even and odd SRAM. This is why the slopes are clamped to 112.

Lanes and rows
--------------

Lane ``k`` processes pass rows ``k, k+4, k+8, ...``. Its pixels form one
sequence per pass, row by row and column by column, and its winners leave in
that order. The winners of lane ``k`` feed the up candidates of lane ``k+1``
through a FIFO at the top. The up candidates of lane 0 come from the rows that
lane 3 finished in the previous group, which the memory fabric returns on the
plane input. Lane 3's own winners go only to the plane output.

Pixel schedule
--------------

``SAMPLES`` (S) is the number of samples costed per cycle, a parameter of
``ste_lane`` with a range of 3 to 5. A candidate issues ``ceil(25/S)`` reads.
Issue cycle ``g`` of a candidate costs samples ``g*S`` to ``g*S+S-1`` (up to
24). It reads the row of its last sample, and samples of the row before use
the words of the previous read, which are held.

The lane runs in periods of ``P`` cycles. In period ``n`` it costs the left,
perturbation 1 and perturbation 2 candidates of pixel ``n`` (the chain) and
the up and view candidates of pixel ``n+1`` (the prefetch). Slots count the
cycles of a period from 0.

.. list-table::
   :header-rows: 1

   * - S
     - P
     - left
     - up (n+1)
     - pert. 1
     - view (n+1)
     - pert. 2
     - free
   * - 5
     - 36
     - 0-4
     - 5-9
     - 12-16
     - 17-21
     - 24-28
     - 10, 11, 22, 23, 29-35
   * - 4
     - 42
     - 0-6
     - 7-13
     - 14-20
     - 21-27
     - 28-34
     - 35-41
   * - 3
     - 48
     - 0-8
     - 9-15, 25-26
     - 16-24
     - 27-31, 41-44
     - 32-40
     - 45-47

The design is built with S = 3, the value at which the lane comes nearest
its estimated size. A pixel then takes 48 cycles and a candidate 9.

At S = 3 the up and view candidates are split around perturbation 1 and
perturbation 2. They accumulate in the prefetch partial sum while the chain
uses its own, and each split falls where the resumed cycle needs no held
words.

The dependent loop is nine cycles from a candidate's last read to the first
read of the candidate that depends on it.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 1
     - address register to the even and odd SRAM
   * - 2
     - SRAM read (typical clock-to-output 218 ps), band select
   * - 3
     - interpolation multiply, absolute difference, truncation
   * - 4
     - weight multiply partial products and first compression
   * - 5
     - row sum and running total in carry-save form, 20-bit carry-propagate add
   * - 6
     - cost compare and plane select
   * - 7
     - candidate generator
   * - 8
     - sample addressing
   * - 9
     - first read of the dependent candidate

A pixel therefore takes ``P`` cycles, ``3*(ceil(25/S) + 7)``, with no
dependent link longer than nine cycles. The compare-select keeps a running
best for the chain pixel and one for the prefetch pixel.

Periods start on a fixed grid. After the pass start, lane ``k`` begins its
first period ``k*floor(P/4)`` cycles later, and every later period starts
``P`` cycles after the one before. At slot 0 the lane checks that everything
the period needs is present, and otherwise skips the whole period. The
winners of the four lanes therefore never reach the plane output in the same
cycle, and a lane that does not stall delivers one winner every ``P``
cycles, across row starts too.

A period runs only when all of these hold:

* the reference window of the prefetch pixel has been built;
* the up plane of the prefetch pixel has arrived (except on pass row 0);
* the plane row holds pass column ``min(W-1, c'+256)`` of the prefetch pixel's row;
* the other-image ring holds every word up to pass column ``min(W-1, c'+A)``
  of the prefetch pixel's row, where ``A`` is 12 for ``m = +1`` and 267 for ``m = -1``;
* a credit is free on the winner output and on the east link.

``c'`` is the prefetch pixel's column. The first period of a pass has only a
prefetch (pixel 0), and the last has only a chain. The last pixel of a row
prefetches the first pixel of the lane's next row, so row starts cost no
cycles.

Lane memories
-------------

The two ``fakeram_256x128`` macros hold the other image as a ring. Window
row ``j`` of pass row ``r`` lives in slot ``clamp(r + 2*j - 4, 0, H-1) mod 16``.
Columns follow a virtual word number that runs on across the lane's rows,
``V = l*(W/16) + floor(c/16)`` for the lane's ``l``-th row. Word ``V`` of a
slot is at ring position ``p = V mod 32``, in the even SRAM if ``p`` is even
and in the odd SRAM if odd, at address ``{slot, p[4:1]}``. A read of word
``w`` therefore returns pixels ``16w`` to ``16w+31`` from one word of each
SRAM. Because the next row's words follow the current row's, they never share
a ring position with the live span, whatever the width.

Fill beats are written in free slots and skipped periods. A word may be
written only while ``V`` is at most ``Vlow + 31``, where ``Vlow`` is the word
of column ``max(0, c - B)`` of the chain pixel and ``B`` is 266 for ``m = +1``
and 11 for ``m = -1``. At most 20 words are ever live, so the ring never
blocks the words that the next period needs.

The two ``fakeram_256x64`` macros hold the other view's plane rows as a ring
of 1024 planes, two a word. Plane ``PV = l*W + c`` is in word
``(PV >> 1) mod 512``, in the SRAM given by bit 0 of that word, at address
bits 8:1. A beat may be written while its second plane is at most
``PVlow + 1023``, with ``PVlow = l'*W + max(0, c' - 256)`` for the prefetch
pixel. The view candidate reads one plane a period.

The reference window is a 9-column by 5-row register window, filled one
column at a time. Once it holds columns ``c-4`` to ``c+4`` of a pixel, the
lane builds that pixel's context (25 reference samples and 25 weights) into
one of two context registers. The context of pixel ``n`` is free again at the
end of period ``n``. The window, loaded ahead for the next pixel, is the third
reference window, so the next row's first pixel is ready before the current
row ends.

Top level
---------

Line buffers
~~~~~~~~~~~~

Each image has a line buffer of two ``fakeram7_256x256`` macros (even and odd
32-pixel words) that holds 16 pass rows. Pass row ``q`` is in slot
``q mod 16``, and image word ``k`` (pixels ``32k`` to ``32k+31``) is at
address ``{slot, k[4:1]}`` of the SRAM given by ``k[0]``. The image streams
carry every pass's rows in pass order, pixels in image order within a row.
Row ``q`` is accepted once ``q < 16`` or row ``q-16`` has been released.
Row ``q`` is released when the fill and reference generators of every lane
have sent all beats of lane rows up to ``q + 4``, the last rows whose windows
read it. The 16 rows are exactly the four lanes' windows plus the next rows'
prefetch, so the image streams are paced by row release.

Fill and reference generators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each lane row ``l`` (pass row ``r = 4l + k``) the fill generator sends
``W/16`` word columns in pass order, and each word column is five beats, one
for each window row ``j = 0 .. 4``. A beat is 16 pixels of the other image in
pass order (byte 0 first). In a reverse pass the top reverses the byte order
of the word.

The reference generator sends ``W + 8`` beats for each lane row, for pass
columns ``-4`` to ``W+3`` clamped to the image. A beat is one column of the
reference image, rows ``clamp(r + 2*j - 4, 0, H-1)`` for ``j = 0 .. 4``,
byte ``j`` at bits ``8j+7:8j``.

Plane input order
~~~~~~~~~~~~~~~~~

The plane input carries beats of two planes (the lower pass column in bits
31:0) for five destinations, given on ``TDEST``.

.. list-table::
   :header-rows: 1

   * - TDEST
     - stream
     - rows
   * - 0 .. 3
     - plane row ``P_k`` for lane ``k``
     - the other view's pass rows ``k, k+4, ...``
   * - 4
     - up row ``U`` for lane 0
     - this pass's winners of rows ``3, 7, ..., H-5``, returned by the fabric
   * - 5 .. 7
     - none
     - accepted and dropped

Beats of each stream are numbered across its rows, ``W/2`` a row. The fabric
sends, before up beat ``u``, every plane-row beat whose number is below
``u + W/2 + 192``, for the four lanes in turn at each number. After the last
up beat it sends the remaining plane-row beats. The fabric may pause at any
point but never reorders.

The fabric may read a plane for the plane input only after its latest write
from the plane output has completed, however far ahead it reads otherwise.
The block cannot check this, because an early read returns a legal plane of
an older pass, and the depth map is then wrong without any stall. Two places
need care. When the order reverses, the next pass starts where the last one
ended. Pass 1 ends with lane 3's winner at image row ``H-1``, column ``W-1``,
and the first plane-row beat of pass 2 carries exactly that plane. Lane 0's up
row is the other place, because lane 3 wrote it only a few periods before.

This order cannot deadlock. While lane 0 waits for up beat ``u``, it has
reached pass position ``W + 2u`` and lane ``k`` at most ``2k + 2`` pixels
less. Each lane then needs plane-row beats up to about ``u + W/2 + 129``,
which come before up beat ``u``, and its ring accepts beats up to about
``u + W/2 + 383``, which covers every plane-row beat ahead of up beat ``u``.
Lane 3 produces up beat ``u`` at its position ``2u + 1``, which it can reach
with the same beats. So no full plane-row buffer holds lane 0's up row behind
it.

Lane links and plane output
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every link between the top and a lane uses credits. Valid and data are
registered on both sides, the receiver returns a one-cycle credit when it
frees an entry, and the sender counts them. Each receiving buffer holds four
entries. The lane-to-lane FIFOs in the channels carry lane ``k``'s winners to
lane ``k+1``. The top returns the credits of lane 3's east link at once and
drops its beats.

The plane output carries one winner a beat, with its image coordinates, so
the fabric can write it without knowing the lanes' timing. ``TDEST`` is the
lane, ``TLAST`` marks the last winner of a lane row, and ``TUSER`` marks the
first winner of a pass.

Sequencer
~~~~~~~~~

A start latches the registers into shadow copies and runs the six passes.
Each pass starts all four lanes in the same cycle, feeds them, and ends when
every lane has sent its last winner and the plane output is empty. After the
sixth pass the frame is done. A core reset aborts the frame at once.

A source may hold a beat on TVALID when a core reset comes, and AXI4-Stream
does not let it withdraw that beat. Each input stream therefore marks the
first beat of a frame with TUSER, and from a start the block drops the beats
of a stream until the one with TUSER high, which it takes as the frame's first
beat. Normally that is the first beat offered and nothing is dropped. After a
core reset the image sources can keep their beat. A source whose first beat
of the aborted frame has moved, or was on TVALID at the edge where the reset
came, can even go on with the rest of that frame, which the block drops. Any
other source drops the rest of that frame.
Dropping costs at most one cycle a beat before the new frame begins.

The fabric must abandon the aborted frame before software writes the next
start, because it may be waiting for winners that the block will never send.
It can keep a beat that it holds on TVALID, and the block drops it.

On each input the block marks the beat that is on TVALID, and does not move,
at the edge where a core reset comes. It drops that beat when it moves, even
with TUSER high, and the beat aligns nothing. TVALID low ends the mark, so a
source that is reset with the block and then offers a frame's first beat
loses nothing. A beat first offered later, during the reset or after it, is
taken or dropped by the rule above.

Image sizes and fabric latency
------------------------------

The width ``W`` is a multiple of 16 from 32 to 1024, and the height ``H`` is a
multiple of 4 from 8 to 768. A start with any other size is refused and sets
the size error flag. At 8 rows every pass returns an up row through the
fabric, the path that larger frames depend on.

Lane 3 finishes pixel ``c`` of its row about ``W - 10`` periods before lane 0
needs it, so the fabric's return is in time when its latency from the plane
output to the plane input, the memory write included, is at most
``(W - 10) * P`` cycles, 792 cycles at the smallest width and S = 5. The
latency is counted from the plane output's handshake of the later winner of an
up beat to that beat's handshake on the plane input. A longer
latency stalls lane 0 and never loses data.

Clocks, resets and gating
-------------------------

``clk`` runs at 1.111 ns (900 MHz) and is the clock of the core, the lanes and
all streams. ``lite_clk`` is ``clk`` through a clock gate whose enable is the
port ``lite_clk_en`` registered once in a flop that no reset touches. The
AXI4-Lite slave, the registers and ``irq`` are on ``lite_clk``. The two clocks
are synchronous and need no synchronizer.

``lite_clk`` runs at 450 MHz (2.222 ns) and must rise together with the
AXI4-Lite master's clock. The chip's clock controller therefore drives
``lite_clk_en`` high in the ``clk`` cycle that starts at each rising edge of
the master's clock and low in the cycle after. The flop takes the enable at the end of that cycle and the gate
passes the next ``clk`` pulse, so a ``lite_clk`` edge comes two ``clk`` edges
after the start of the cycle that enabled it, on the master's next rising
edge. The controller can drive ``lite_clk_en`` from the same divider flop as
the master's clock.

.. list-table::
   :header-rows: 1

   * - ``clk`` rising edge
     - 0
     - 1
     - 2
     - 3
     - 4
   * - master's clock
     - rises
     -
     - rises
     -
     - rises
   * - ``lite_clk_en`` in the cycle from this edge
     - 1
     - 0
     - 1
     - 0
     - 1
   * - ``lite_clk``
     - rises
     -
     - rises
     -
     - rises

The constraints define ``lite_clk`` as a clock generated from ``clk`` with
edges 1, 2 and 5 and time the AXI4-Lite ports against it, which holds only in
this phase. The flow leaves the generated clock out, because its sessions
hold both corners and OpenSTA then gives a generated clock the slow corner's
latency up to its gate at the fast corner too. It times the ``lite_clk``
registers on ``clk`` through the gate instead, with two-cycle paths among
them and to their ports, and sign-off times the generated clock. The
flow's constraints also give paths into the lanes' pins 25 ps more hold
uncertainty than sign-off's 8 ps, since sign-off read hold there about
20 ps worse than the flow. An enable one cycle later puts ``lite_clk`` in antiphase to the
master. Inputs with 1,000 ps of outside delay then have 1,111 ps from the
master's edge to the capturing edge in place of 2,222 ps, and the two sides
sample each handshake on different edges, so the master can repeat a write
that the block has already taken.

``rst_n`` resets the core and ``s_axil_aresetn`` the registers. Both are
synchronous and active low.

.. list-table::
   :header-rows: 1

   * - reset
     - while asserted
     - minimum length
   * - ``rst_n`` alone
     - aborts the frame, holds every stream's TREADY and TVALID low, opens every lane clock gate; register reads go on and report the core in reset
     - 16 ``clk`` cycles
   * - ``s_axil_aresetn`` alone
     - returns the registers to their reset values and holds the AXI4-Lite ready and valid outputs low; a running frame finishes on its shadow copy, and its completion is not reported
     - 16 ``clk`` cycles
   * - both
     - both of the above
     - 16 ``clk`` cycles

The core reset reaches a lane through the pin register, the gate enable
register, the clock gate and the lane's own reset register, five ``clk``
cycles in all, and the credit counters need a further four. Sixteen cycles
cover both with margin, and eight ``lite_clk`` edges for the register reset.

Each lane's clock passes through a root clock gate at the top, placed beside
the lane's clock pin. The sequencer opens it while the lane has a pass to
run, while any beat or credit to or from the lane is outstanding, for eight
cycles after the last such transfer, and while the core reset is asserted.
The top sends only into a lane whose gate is open. Synthesis also gates
register banks that have an enable. Every clock gate is an ICG cell with
``test_mode`` on its test enable.

Clock trees
~~~~~~~~~~~

Inside the lane, the tree builder clocks the registers, and the four SRAM
clock pins are then hung on the ungated register tree at the level that puts
them at least 30 ps ahead of the mean register arrival.

At the top, the lanes' registers sit behind their gates by the lane's own
insertion delay. The lane's view stage writes their clock arrivals beside
the view: earliest, mean and latest, with derates, at each corner (at SS for
the lane built at ``68c3682``: 191.6, 220.6 and 263.9 ps, where the view's
``max_clock_tree_path`` reads 288.0 ps without derates). The top balances
against the mean. Every branch of the top's tree comes off one trunk:

* a repeated trunk of BUFx12f, 30 um a stage, from the ``clk`` port on the
  west edge to the middle of the lane gate row, where the branches split;
* a balanced H of BUFx12f from the trunk's end to the four lane gates, which
  are ICGx5 cells placed beside the lanes' clock pins (an ICGx1 gave the
  lane's clock pin 250 ps of slew);
* the tree builder's tree for the top's registers and clock gates, whose
  roots hang on the trunk's end behind a short chain of BUFx2 that sets the
  balance with the lanes, or the lanes' branch behind BUFx2 cells of its
  own;
* a branch from the trunk's end to the four line-buffer SRAMs, behind its own
  BUFx2 chain, 30 to 55 ps ahead of the top's registers.

The trunk is common to every register, so the delay that balances the lanes
against the top is what the lanes' branch and ICG do not give, and it sits
at the split point as BUFx2 cells, the smallest approved buffer. The chains
grow one cell at a time until the lanes' registers, by their mean, are
within 10 ps of 24 ps ahead of the top's registers at SS on placement
parasitics. The lead is what routing takes back: on the final database of
the clean rebuild at ``68c3682``, extracted, the lanes' clock pins came out
28.0 ps later against the tree stage's estimate and the top's registers
3.9 ps later. With the means equal once routed, flat timing takes its port
reference from a register clocked with the top's own, as sign-off does.
Until that rebuild the lanes were measured by the view's longest clock path
and held 20 ps behind the top's registers; the routed lanes' registers then
ran 18.3 ps ahead of the top's at SS and 18.7 ps at FF, and flat timing
missed stream input hold at FF by 8.6 ps while sign-off passed it. Every
picosecond cut from the lane's insertion delay would be a picosecond less
delay at the top. The lane's tree was rebuilt on its placement with the
tree builder's insertion-delay balancing off and with sink clusters of 30
within 50 um: the mean register arrival read 298.3 and 303.5 ps at SS
against 293.0 ps as built, so the lane's tree is kept.

The tree builder's wire buffers stand 45 um apart. On the e2e3aa1
placement 60 um cut the spread of the top's register arrivals from 135.7 to
101.1 ps at SS for the same number of buffers; on the f25443b placement
45 um took the tree stage's setup from -54.0 to -24.4 ps, because the wire
repair that follows the tree builder then has fewer long wires to buffer
after the tree is balanced. The tree stage ends with a hold repair to
25 ps on placement parasitics, so that global routing's hold repair, which
is slow at the top, has little left. Its wires are repeated to at
most 50 um before the lanes and SRAMs join, since the tree builder's own
repair allows about 200 um and left three registers of the plane
distribution at 108 ps of clock slew at TT, against 60 ps. The tree builder
put some 30 delay buffers ahead of the gate that makes ``lite_clk``, which
left the ``lite_clk`` registers about 430 ps behind the ``clk`` registers
that they exchange data with at FF. That chain is taken out, and the gate
then gets BUFx2 cells, or moves up the tree, until its registers are within
10 ps of the top's other registers at SS. The router keeps the clock nets
without a register pin on M4 to M7 at the top, near the M5 that the tree was
estimated on.

The wire repair after the tree builder leaves some registers late: on the
``a73d4e4`` placement, those under one subtree of the register tree, four
wire buffers down, were clocked up to 180 ps after the mean of the top's
registers at SS, and they launched every setup miss of that top (into clock
gate enables, which are clocked early). So every top register clocked more
than 40 ps after that mean gets a branch of its own in the way described
below for the port registers, before the port registers are balanced.

The stream and register port registers stay on the tree builder's tree
where it clocks them near their mean. Sign-off holds the registers on port
paths, the ends of the top's own scan chains among them, within 55.6 ps of
their mean at every corner. Once the tree is built, the registers clocked
more than 15 ps after that mean at SS (at ``3f972fa``, the stream inputs'
beat registers at the die's west edge, at the far end of the ungated
subtree, up to 96 ps late) leave the tree in groups of nearby registers.
Each group gets a branch of its own: a repeated run of BUFx12f, 30 um a
stage, from the delay chain above the group to the group's middle, and one
BUFx4 for every eight registers. The branch taps the chain at the point
that puts the group within 10 ps of the mean, one chain cell at a time, and
BUFx2 cells at the branch's head add delay where the chain's end is still
too early. A second pass takes the registers that the first branches' load
on the chain made late. Then each ``clk`` register on a port path clocked
more than 15 ps ahead of the mean gets BUFx2 cells on its clock pin until it
is within 5 ps. A low-latency branch for every port register would put the
skew that the lanes' insertion delay forces on the 496 paths from the port
registers to the next stage, each of which would then need hold buffers, so
only the late ones move.

Synthesis gives each enable one clock gate, however far apart its registers
are placed. At the top, a register that stands more than 50 um from the
middle of its gate's registers moves to a copy of the gate placed among the
far registers near it (in 50 um squares). The copy has the same clock,
enable and test enable. Without the copies, one gate's registers spread
over 147 um, and three of the plane distribution's input hold registers
were clocked 99.6 ps after the mean of the port registers at SS. The tree's
nets carry no non-default rule at either level. Inside the lane, the
double-spaced root of one gated branch ran on M2 through the datapath column
between the two ``fakeram_256x128``, where the router left 17 of its 20
violations.

No cell is placed in the three rows below each line-buffer SRAM's halo. The
tree builder's root and large buffers gathered there at ``436b36c`` and
``e2e3aa1``, where the rails had the fewest straps, and hard blockages
between the taps keep them out from placement on.

Between frames the lanes' clocks are stopped, and the top's clock runs only
to its port registers, the register file and the sequencer. This idle state
draws at most 15% of the standard-cell power of a frame.

Lane timing views
~~~~~~~~~~~~~~~~~

The top is built and signed off on the lane's Liberty views, one for each of
SS, TT and FF, each written in a session with that corner alone and from
constraints without a driving cell. ``write_timing_model`` sets the derates
aside and times each input with the edge that the constraints give it, an
ideal one, and writes scalar checks. So the view stage measures every input's
setup and hold check again with the derates on, as a table over input edges
of 5, 25, 50 and 100 ps, and gives every input but ``clk`` a 100 ps
transition limit, which the top's repair keeps. On the top of the clean
rebuild at ``68c3682``, timed with the scalar view, the plane rows into
``u_lane3`` passed by 15.9 ps at SS where flat timing read -25.1 ps; with the
table they read -28.2 ps. The clock-to-output arcs are still the model's own,
without derates: the top's paths from the lanes read a few ps better in the
top's own timing than in flat timing.

Scan and test
-------------

Scan is full and muxed, with no asynchronous reset. Each lane has four chains
and the top four, stitched by placement. ``scan_in[3:0]`` and
``scan_out[3:0]`` are the top's own chains, and ``scan_in[4k+7:4k+4]`` and
``scan_out[4k+7:4k+4]`` are lane ``k``'s. The modes are ``func``
(``test_mode`` and ``scan_en`` low) and ``shift`` (both high, ``clk`` at
10 ns, every clock gate open). The lanes' chains reach the test ports only
while ``test_mode`` is high: in func mode the top holds the lanes' scan
inputs and ``scan_out[19:4]`` at 0, so no func path runs from the east edge
to a lane. Within each of the top's chains the registers on ``lite_clk``
come first: the one crossing then runs from the later clock to the earlier.

In func mode, sign-off still times ``scan_in[3:0]`` to each chain's first
SI pin and the last register to ``scan_out[3:0]`` against the port budget,
whatever ``scan_en`` holds, so the flow times those paths in one cycle too.
The top's scan inputs stand on the east edge just above its other test
pins, level with the top of the lane row, and each chain starts at its
register nearest the port, of the same clock as the chain's first register.
The long run from there to the rest of the chain lies between two
registers, with a whole cycle.

Approved cell list
------------------

Synthesis, clock tree and repair use only the approved cells, which a script
writes at build time from the installed Liberty files. It drops every xp33
cell, every SLVT flop, latch and clock gate, and every AND-OR or OR-AND cell,
inverting or not, whose pull-up or pull-down network has three or more
transistors in series. The series depth is the longest series path of the
cell's Liberty function, found for both the function and its complement.

The script drops these cells in the L, R and SL flavours (67 cells each), listed
here as written by ``scripts/approved_cells.py`` from the installed Liberty
files.

xp33 drive only:

   AOI21xp33, AOI22xp33, INVxp33, NAND2xp33, NAND3xp33, NOR2xp33, NOR3xp33,
   OAI21xp33, OAI22xp33

Three or more transistors in series (xp33 ones included):

   A2O1A1Ixp33, A2O1A1O1Ixp25, AO211x2, AO221x1, AO221x2, AO222x2, AO31x2,
   AO322x2, AO32x1, AO32x2, AO331x1, AO331x2, AO332x1, AO332x2, AO333x1,
   AO333x2, AO33x2, AOI211x1, AOI211xp5, AOI221x1, AOI221xp5, AOI222xp33,
   AOI311xp33, AOI31xp33, AOI31xp67, AOI321xp33, AOI322xp5, AOI32xp33,
   AOI331xp33, AOI332xp33, AOI333xp33, AOI33xp33, O2A1O1Ixp33, O2A1O1Ixp5,
   OA211x2, OA221x2, OA222x2, OA31x2, OA331x1, OA331x2, OA332x1, OA332x2,
   OA333x1, OA333x2, OA33x2, OAI211xp5, OAI221xp5, OAI222xp33, OAI311xp33,
   OAI31xp33, OAI31xp67, OAI321xp33, OAI322xp33, OAI32xp33, OAI331xp33,
   OAI332xp33, OAI333xp33, OAI33xp33

SLVT flavour only, every flop, latch and clock gate:

   DFFASRHQNx1, DFFHQNx1, DFFHQNx2, DFFHQNx3, DFFHQx4, DFFLQNx1, DFFLQNx2,
   DFFLQNx3, DFFLQx4, DHLx1, DHLx2, DHLx3, DLLx1, DLLx2, DLLx3, ICGx1, ICGx2,
   ICGx2p67DC, ICGx3, ICGx4, ICGx4DC, ICGx5, ICGx5p33DC, ICGx6p67DC, ICGx8DC,
   SDFHx1, SDFHx2, SDFHx3, SDFHx4, SDFLx1, SDFLx2, SDFLx3, SDFLx4

Floorplan
---------

The lane holds its SRAMs on both sides of the loop. The two
``fakeram_256x128`` macros face each other across the datapath column, the
even one mirrored with its pins east at the west edge and the odd one in R0
with its pins west, so the 256-bit read, the band select and the address
return stay short. The two ``fakeram_256x64`` macros stand stacked at the east
edge with pins west, facing the candidate generator and lane control. Every
macro sits on the placement grid and flush with a core edge. The lane's
stream ports are on the north edge, the up link enters on the west edge and
the winner link leaves on the east edge. Signals and power route up to M6,
with power pins on M6.

The top is a 2:1 rectangle. The four lanes stand in a row on the south edge,
all R0, with 12 um channels that hold the lane-to-lane FIFOs, and a strip of
about 20 um west of lane 0 holds the plane distribution and its link. The
four line-buffer SRAMs stand above lanes 1 and 2 in two facing pairs, pins
inward, one of each pair mirrored, with their control between them. They
stand under the north core edge, which leaves a band of about 34 um between
them and the lane row for the lanes' north pins and the logic that feeds
them; 12 um above the lanes, that band was where global routing needed 33
rounds to clear its overflow, and the clock and data nets there took
detours. The streams are on the west edge, AXI4-Lite on the north edge and
the test ports on the east edge. Signals route up to M7, and power runs on
M8 and M9, down to the lanes' M6 pins through M7. The top's global routes
assign layers by resistance as well as by congestion, because its long
nets (a plane row runs some 460 um from its register to ``u_lane3``)
otherwise stayed on the lower, more resistive layers. On the same tree, the
first global route read -66.3 ps at SS over 136 endpoints with it and
-160.1 ps over 289 without.

Power grid
~~~~~~~~~~

Both levels have M1 and M2 rails on every row boundary, joined to vertical
M5 straps (0.12 um, pairs 0.192 um apart, on a 2.7 um pitch) and horizontal
M6 straps (0.288 um on a 5.4 um pitch). The worst static drop of a lane sat
at a clock buffer at the end of a row beside an SRAM, which its rails fed
from one side only: 0.445% at a 5.4 um pitch and 0.384% at 2.7 um with the
straps 0.3 um from the core edge, against 0.3%. On that placement, with the
sign-off's own drop analysis and power, the straps' offset decided the
figure: 0.31% at 0.75 um, 0.23% at 1.2 um, 0.19% at 1.65 um and 0.21% at
2.1 um. A 1.35 um pitch read 0.18%, but that lane did not finish detailed
routing. The lane's straps therefore start 1.65 um from its core edge.

The top adds vertical M7 straps (0.544 um on a 5.4 um pitch), horizontal M8
straps (2 um, the layer's widest, on an 8 um pitch) and vertical M9 straps
(1.6 um on a 25 um pitch), which the bumps feed. M8 and M9 carry no signals.
The drop analysis gives M7 to M9 0.4 ohm a square and each cut 6 to 8 ohm,
so the lanes' current needs that much metal: with M7 on a 10.8 um pitch and
M8 1.6 um wide on a 25 um pitch, the top read 8.7% on VDD and 5.2% on VSS.
The lanes' power halo at the top is 1 um at the sides and 0.27 um above and
below, so that the core's M5 straps reach the first row outside a lane; with
1 um all round, that row's rails were fed only from the channels, and a
clock buffer above the east lane read 61 mV. The line-buffer SRAMs' power
halo is 0.27 um above and below for the same reason. With 0.54 um the VSS
straps under ``u_left_odd`` stopped at 150.14 um, short of the rail at
150.66 um of the first row below the SRAM, and sign-off read 2.21% on VSS
there at ``e2e3aa1``. Each SRAM has M5
straps of its own over it, joined to its M4 supply bars.

Sizes and margins
~~~~~~~~~~~~~~~~~

Utilization is the standard-cell area with taps over the core area less the
macro area. The lane is planned at 53% of that.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - lane macros
     - 4,213 um2
     - 2 x 16.72 x 84 + 2 x 16.72 x 42
   * - lane standard cells
     - 3,360 um2
     - 24,000 instances at 0.14 um2
   * - lane core, planned
     - 10,553 um2
     - 3,360 / 0.53 + 4,213, about 100 x 106 um
   * - lane core, trial netlist
     - 11,011 um2
     - 99.954 x 110.16 um, scan-inserted cells 3,516 um2 at 51.7%
   * - lane core, frozen RTL
     - 11,516.6 um2
     - (3,515.5 + 352.9) / 0.53 + 4,213.4, kept 110.16 um tall, so 104.544 um wide
   * - lane die
     - 12,067.1 um2
     - 105.408 x 114.48 um, with 0.432 um margins east and west and 2.16 um north and south
   * - lane step at the top
     - 117.072 um
     - the largest multiple of 0.432 um within lane width plus 12 um, so channels are 11.664 um
   * - top core width
     - 476.496 um
     - 19.872 west strip + 3 x 117.072 + 105.408
   * - top die
     - 113,936.3 um2
     - 477.36 x 238.68 um, twice as wide as tall, core 234.36 um tall on the row grid
   * - static IR drop
     - 0.3% lane, 1.7% top
     - the drops add; the chip feeds the top's M9 straps from 16 um bumps on a 50 um pitch
   * - loads a net
     - 64 at most, from placement on
     - a select net of 115 loads on one BUFx10 passed global route's estimate and missed slew by 54.8 ps extracted

The outlines are derived from the frozen RTL. The lane's standard-cell area
is the scan-inserted netlist's with taps (3,515.5 um2) plus the hold buffers
that its first routed pass needed (3,454 HB4xp67 and 7 HB1xp67, 352.9 um2),
at 53% of the core less the four SRAMs (4,213.4 um2). The core height stays at
110.16 um, which holds the stacked plane-row SRAMs and the 84 um image SRAMs,
so the width takes the growth. The top's width is the lane row, and its
height follows from the 2:1 outline. Placement repair and the tree add about
3 points, so a routed lane stands near 56%.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit ``0f72706``, and both outlines above are built
from it. A later RTL change needs a reason from a report, a review finding or
a failing test, and the change's commit names it.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The top passes the lanes' scan inputs and ``scan_out[19:4]`` only
       while ``test_mode`` is high; otherwise they are 0 (``ste_top``). The
       bench checks that ``scan_out[19:4]`` reads 0 outside test mode.
     - The top's sign-off in func mode (``0a86115``) read setup -266.4 ps
       from ``scan_in[6]`` into ``u_lane0/scan_in[2]`` and output setup
       -205.2 ps at ``scan_out[5]``: the test ports stand on the east edge,
       up to 440 um from lane 0, and have the 555 ps budget of every port.
       Neither outline changes: the lane RTL is untouched and the top's
       outline comes from the lane row.

Timing budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - clock
     - 1.111 ns at SS, 0.63 V, 100 C; uncertainty 33 ps setup and 8 ps hold; 5% OCV on cells and nets; hold also at FF
   * - image ports
     - 444 ps outside the block, in and out
   * - plane ports and other ports
     - 555 ps in func, 3 ns in shift
   * - AXI4-Lite ports and ``irq``
     - 1,000 ps against ``lite_clk``
   * - lane ports
     - 60% of the period outside the lane, 40% inside
   * - SRAMs
     - typical view only, derated by 10%; clock pins about 40 ps early on the register tree; 50 ps input hold
   * - SLVT
     - at most 32% of instances at each level
