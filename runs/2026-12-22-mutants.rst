Mutants at both levels
======================

``signoff run signoff/ste_top.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic. On the first passing testbench (commit
``e93f5b5``) it passed its bars with nine survivors. The testbench was then
extended from the specification (commit ``c3ba24e``) and the same draw was
run again.

.. list-table::
   :header-rows: 1

   * - draw
     - caught before
     - caught after
   * - all modules
     - 27 of 30
     - 27 of 30
   * - control logic
     - 14 of 20
     - 18 of 20

.. list-table::
   :header-rows: 1

   * - survivor
     - place
     - outcome
   * - 93
     - ``ste_regs``: register reset stuck inactive for ``read_ready``
     - caught: ARREADY rose during a register reset with a read pending
   * - 101
     - ``ste_regs``: ``read_fire`` stuck at 1 for ``s_axil_rdata``
     - caught: RDATA changed while RREADY was held low
   * - 100
     - ``ste_fill_gen``: bit 5 of the lane row counter
     - caught by the 32 x 72 case in the ``borders`` run
   * - 106
     - ``ste_lane_ctrl``: bit 6 of ``target_row``
     - caught by the 32 x 72 case
   * - 17
     - ``ste_window_rows``: bottom-border test of lane 3's fill rows
     - survives: the changed beat goes to a ring slot that a later beat of the same word column overwrites before any read
   * - 105
     - ``ste_lane``: ``cfg_valid_q`` stuck at 1 for the lane's TAU copy
     - survives: the top holds the lane's settings constant through a frame, so the lane's copy never changes after the pass starts
   * - 1, 94, 27
     - lane clock gate enables
     - survive: they only keep a lane's clock running longer, which no port shows; the idle power script is meant to measure it

The lane configuration (``signoff/ste_lane.toml``, mutants drawn over the lane's
modules) passed its bars in the CI check of commit ``d33ea6d`` with five
survivors: the up candidate's slope clamp constant, the view candidate's
choice of the odd or even plane of a plane-row word (two mutants), the chain
parity reset at a pass start, and bit 7 of the lane's last-row number, which
needs an image of 512 rows or more.
