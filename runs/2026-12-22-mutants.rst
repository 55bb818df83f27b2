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

The lane configuration (``signoff/ste_lane.toml``, mutants drawn over the
lane's modules) first passed with five survivors. The case ``long`` (32 x 132,
commit ``351c775``) caught the last-row mutant, and the clean CI run of commit
``6fcf21d`` caught 27 of 30 and 19 of 20.

.. list-table::
   :header-rows: 1

   * - survivor
     - place
     - outcome
   * - 28
     - ``ste_lane_ctrl``: bit 7 of ``last_row``
     - caught by the 32 x 132 case in the ``slant`` run
   * - 11, 102
     - ``ste_candidate_gen``: the register that picks the odd or even plane of a plane-row word
     - survive: the mutated register flips on every idle cycle or reloads the same address, and it is always read an even number of cycles after its load, so its value at use is unchanged
   * - 23
     - ``ste_lane_ctrl``: chain parity reset at a pass start
     - survives: a pass holds W x H / 4 pixels a lane, always even with the supported sizes, so the parity is already 0 at the next start
   * - 4
     - ``ste_lane_pkg``: the up candidate's slope clamp at 112
     - survives: up planes are winners, already clamped, so only a fabric that returns other planes could show it
