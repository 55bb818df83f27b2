Top Liberty views against flat timing
=====================================

The hand-off's Liberty views of ``ste_top`` (``make handoff``, written by
``scripts/handoff_liberty.tcl`` one corner a session from the constraints
without ``set_driving_cell``) were compared with flat timing on every port
path. ``scripts/liberty_vs_flat.tcl`` times each port bit twice under the
same plain constraints (an ideal ``clk`` edge at the pin, the tree inside
propagated, no outside delay, no driver, a 4 fF load): once through the view
in a wrapper, and once flat with both levels' final netlists and sign-off
SPEF. ``scripts/liberty_vs_flat.py`` then compares the worst setup and hold
slack of each port and fails on any difference over 5 ps. The make target is
``make handoff-liberty-check``; ``handoff-liberty-check-self-test`` shows the
check failing when the SS view is set against FF flat timing.

The views and netlists were those of run B of
``runs/2026-12-24-top-global-route.rst`` (the top routed with the flow of
``78f25dc`` on the clean rebuild's lane), written by hand in
a folder of their own with the committed scripts
(``make handoff-liberty-check`` with ``HANDOFF_*`` pointed at that build).

Derates
-------

The first comparison kept the sign-off derates in both sessions and read
the view's hold 50 ps better than flat on every input. A path printed from
each side showed why: ``write_timing_model`` leaves ``set_timing_derate`` out
of its arcs. For ``s_left_tdata[0]`` at SS the view's setup arc is -351.0 ps,
which equals the flat path's data delay (473.1 ps), capture clock (822.1 ps)
and setup (20.6 ps) with the derates taken out. The comparison therefore runs
without derates, and the flat session writes a second table with them, which
shows what on-chip variation takes from each port on top of the view.

Result
------

::

   liberty_vs_flat: SS, worst slack in ps with an ideal edge at the clk pin, no derates; in parentheses flat with the sign-off derates
   interface                ports  setup view           setup flat  hold view            hold flat  largest difference
   images                     136       -86.5       -87.4 (-147.3)     -692.3      -692.3 (-742.4)  +36.8 (s_right_tready hold)
   plane rows in               71        -7.1         -7.5 (-63.4)     -674.5      -674.5 (-727.1)  +35.5 (s_plane_tready hold)
   register interface         114        27.6         26.9 (-27.3)     -660.8      -660.8 (-711.4)  +46.9 (s_axil_arready hold)
   reset and clock enable       2      1568.5      1568.5 (1508.9)     -619.7      -619.7 (-674.5)  +0.0 ()
   test                        42      -365.2      -368.2 (-442.1)     -682.4      -682.4 (-731.9)  +40.3 (scan_out[0] hold)
   liberty_vs_flat: FAIL SS, 163 differences over 5.0 ps

   liberty_vs_flat: FF, ...
   images                     136       399.2        398.3 (362.6)     -421.9      -421.9 (-452.3)  +18.9 (s_right_tready hold)
   winners out                 71       389.3        389.0 (352.9)     -376.2      -376.2 (-409.9)  +20.7 (m_plane_tvalid hold)
   liberty_vs_flat: FAIL FF, 164 differences over 5.0 ps

   liberty_vs_flat: TT, ...
   images                     136       223.1        222.1 (177.7)     -517.7      -517.7 (-555.2)  +25.6 (s_right_tready hold)
   register interface         114       333.0        332.4 (293.4)     -487.5      -487.5 (-523.7)  +30.6 (s_axil_arready hold)
   liberty_vs_flat: FAIL TT, 166 differences over 5.0 ps

The slacks are large because the outside delay is zero and the edge is ideal
at the pin: they compare the two views, not the block against its budgets.

.. list-table:: Difference view minus flat, by port bit, ps
   :header-rows: 1

   * - check
     - SS
     - FF
   * - input setup (288 bits)
     - 0.0 to +23.6
     - 0.0 to +14.0
   * - input hold (288 bits)
     - -13.5 to +0.2
     - -11.1 to 0.0
   * - output setup (121 bits)
     - -2.3 to +9.5
     - -0.8 to +17.9
   * - output hold (121 bits)
     - +3.4 to +46.9
     - +1.0 to +21.6

Two causes account for the misses.

* Output hold. The view has one delay arc for each output, from the latest
  path, and no separate early arc. For ``m_plane_tdata[0]`` at SS the view
  gives 1,145.6 ps at the pin's load and the flat early path 1,110.2 ps. A
  receiver that times hold on the view sees every output up to 46.9 ps (SS)
  and 21.6 ps (FF) later than it is. The tool has no option for early arcs.
* Paths through the lanes. Inside the top's view the lanes are their own
  Liberty views. Every input over 5 ps reaches a lane (``scan_in[19:4]``,
  ``scan_en``, ``test_mode``), as do the lanes' ``scan_out[19:4]`` bits among
  the outputs, and there the lane's view and its netlist differ by up to
  23.6 ps on inputs and 17.9 ps on outputs.
* Output setup on ``m_plane_tdata``. Seven bits at SS and ten at FF (bits 34
  to 53) read up to 9.2 ps (SS) and 10.6 ps (FF) better in the view than
  flat. Their registers are the top's own, so the lanes do not explain them;
  the cause was not found.

Every top input that ends at a top register agrees within 5 ps at both
corners, and the worst slack of each interface agrees within 3.1 ps.

What follows
------------

The check stays in and fails (``handoff_liberty`` in ``signoff/pending``).
The integration notes tell you to take the outputs' hold from the flat
netlists and SPEF in the hand-off, or to allow the margins above. The clean
rebuild's views have not been compared yet.
