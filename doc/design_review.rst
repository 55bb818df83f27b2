Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and had only the requirements and the plan. Each finding below was worked as
a concrete case. The fix is in the specification, and the last column names
the test or run that covers it and what it showed. The top's clock plan
changed after the first full pass, and that section and the change to the
grid under the line buffers were reviewed again on the same terms (rows 19
to 23), and so was the later change that balances the lanes behind the
top's registers and gives late registers branches of their own (rows 24 to
29). The lanes' balance by their mean clock arrival, the lane views' input
checks, the sizing of the lane's hold buffers and a re-stitch of the lane's
chains by clock leaf were reviewed on the same terms (rows 30 to 37).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 32

   * - #
     - failing case
     - severity
     - fix
     - test or run, outcome
   * - 1
     - At 3 or 4 samples a cycle a window row took two cycles, so a dependent link was 17 cycles and a pixel 57, over the 50 allowed.
     - serious
     - Samples are packed across rows and the previous read's words are held, so a candidate takes 7 cycles at 4 and 9 at 3, and a pixel 42 and 48.
     - Schedule simulation (``make schedule``): 36, 42 and 48 cycles a pixel, every link nine cycles. Workload run at 3 samples: 9 cycles a candidate, 48 a pixel. Met.
   * - 2
     - ``lite_clk`` was divided inside the block with no clock or phase at the boundary, so a master one ``clk`` cycle out of phase left 78 ps of a 1,222 ps budget.
     - serious
     - The port ``lite_clk_en`` sets the gate's enable through one flop without reset, so ``lite_clk`` keeps the master's phase.
     - Bench runs ``regmap``, ``reg_reset`` and ``min_resets`` drive ``lite_clk_en`` from the bench and pass. The early sign-off run holds the ``s_axil_*`` budgets against ``lite_clk``. Sign-off timing not run yet.
   * - 3
     - A 0.5% lane and 1.5% top IR split left the top at about 1.7% with one source point a bump.
     - serious
     - The split is 0.3% in the lane and 1.7% at the top, with each bump as source points along the M9 straps under its pad.
     - Sign-off ``ir`` at both levels, the sum in the README. Not run yet.
   * - 4
     - "53% utilization" had two readings, so the outline would move after freeze.
     - serious
     - Utilization is standard cells with taps over core less macros, measured by the project's floorplan script.
     - Floorplan check in CI: the placed lane reads 52.5%, and the check fails on a rotated macro and a broken chain.
   * - 5
     - The banned-cell rule passed O2A1O1Ixp5 and A2O1A1O1Ixp25, which have three transistors in series.
     - serious
     - The rule takes the longest series path of the Liberty function, and the specification lists the dropped cells.
     - The cell list script drops both; ``banned_cells`` on the final netlists finds none (lane built at ``0ebf216``, 67,661 cells; top built at ``e2e3aa1``, 221,716 cells).
   * - 6
     - A core reset while a lane's root gate was closed never reached the lane, so a stale winner left as the next frame's first.
     - serious
     - Every root lane gate is open while the core reset is asserted, and the minimum reset length covers the gate and the lane's reset pipeline.
     - Bench run ``min_resets`` passes. ``core_reset`` now also holds the sources' beats across the reset and fails on the fault of row 18. ``x_after_reset`` and gate-level runs not run yet.
   * - 7
     - Registered valid and ready across the lane boundary took a beat twice or lost one, and a gate closing with a beat pending lost it.
     - serious
     - Credit flow control on lane ports, gates held open while beats or credits are outstanding, and the top sends only into an open lane.
     - Bench run ``backpressure`` passes with random ``m_plane_tready`` and input starvation, in which lanes finish passes at different times. The gates are not visible at the ports, so their closing is not confirmed by the bench.
   * - 8
     - At a width of 3 pixels lane 1 waited for lane 0 to be four pixels ahead, which never happened, and the pass hung.
     - serious
     - Lanes wait only for the data they need, and sizes below 32 x 8 or off the 16 and 4 pixel steps are refused with a flag.
     - Bench run ``smallest`` passes at 32 x 8, and 16 x 8, 32 x 4 and widths off the 16-pixel step are refused.
   * - 9
     - A 4-fraction-bit disparity with 9-fraction-bit slopes rounded every move, so slanted surfaces became steps.
     - serious
     - Disparity has 8 fraction bits and slopes 7, so moves and sample disparities are exact.
     - Case ``slant`` passes bit for bit in the bench.
   * - 10
     - The plane input carries five destinations on one stream, and a full plane-row buffer at its head could hold back lane 0's up row.
     - serious
     - The specification fixes the order of the plane input and shows that no full buffer blocks lane 0's up row.
     - Bench run ``backpressure`` passes with the fabric at its largest latency and backpressure on every stream.
   * - 11
     - At a row end the next pixel's window lies elsewhere, and at widths of about 513 to 790 its columns shared ring positions with the live span.
     - minor
     - A third reference window, and ring word numbers that run on across rows.
     - Schedule simulation at a width of 608: no stall at row starts at any sample count. Workload figure 48, row starts included. Met.
   * - 12
     - Four 100 um lanes and three 12 um channels left no room west of lane 0 in a 440 um top.
     - minor
     - The top is about 460 x 230 um with a 20 um west strip.
     - Placed top: 19.87 um west strip, 11.93 um channels, 459.9 x 230.0 um die; floorplan check passes.
   * - 13
     - About five hold buffers on each SRAM input added about 2,100 and 5,300 instances after the outline was fixed.
     - minor
     - SRAM clock pins about 40 ps early on the register tree, and the remaining hold buffers counted in the outline.
     - Clock tree and hold reports. Not run yet.
   * - 14
     - Top port registers balanced to the lanes left about 110 ps of the plane ports' internal budget.
     - minor
     - Port registers on a low-latency branch before the lane gates, one stage to the balanced logic, outputs registered at the pins.
     - Sign-off timing of the port budgets at the top. Not run yet.
   * - 15
     - A registered ``scan_en`` inside the lane would itself be a scan flop.
     - minor
     - ``clk``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` are exempt from the registered-port rule.
     - ``scan_shift`` through every chain. Not run yet.
   * - 16
     - The plan raised ``lite_clk_en`` in the ``clk`` cycle before the master's rising edge, but the enable flop takes it one edge later, so ``lite_clk`` rose one cycle after the master's clock. AXI4-Lite inputs then had 1,111 ps from the master's edge in place of 2,222 ps, and a write that the block took on its edge could be repeated by a master that saw READY low on its own edge.
     - serious
     - The flop stays. ``lite_clk_en`` is high in the ``clk`` cycle that starts at each rising edge of the master's clock, two ``clk`` edges before the ``lite_clk`` edge it enables, which is the phase that the constraints assume (edges 1, 2 and 5).
     - Bench run ``lite_phase`` derives the master's clock from ``clk`` and ``lite_clk_en`` from that clock by the rule. The AXI4-Lite outputs change on 169 master edges and no other, 22 writes and 24 reads before the frame get exactly one response each, reads return the written values and a frame runs to ``DONE``. Passes. With the enable one cycle later the run fails at the first output change.
   * - 17
     - At 1024 x 768, pass 1 ends with lane 3 writing row 767, column 1023, and pass 2 starts with lane 0 reading that plane for its view candidate. A fabric that read ahead of the write returned the initial plane, a legal value, so the depth map was wrong with no stall. A bench memory without write latency hid it.
     - serious
     - The fabric reads a plane only after its latest write has completed, across pass boundaries and for lane 0's up row. The block cannot check this, so the rule is the fabric's, and the fabric latency bound includes the write.
     - Bench run ``fabric_ahead`` at 32 x 16: writes complete 528 to 1,055 cycles after a winner leaves, and the fabric reads every beat as early as the rule allows, up to 222 beats ahead. The first beat of pass 2 is read 647 cycles after the last winner of pass 1, and all six passes match the model. Passes. With the bench's fabric changed to read without waiting, pass 0 has 351 wrong winners and nothing stalls.
   * - 18
     - A core reset alone while the rectifier held a beat of a mid-frame row on TVALID, which AXI4-Stream does not let it withdraw. The next frame took that beat as its first pixels, the plane input had the same fault, and a fabric still waiting for the aborted frame's winners would hang the next frame.
     - serious
     - TUSER on each input stream marks only the first beat of a frame, and from a start the block drops beats until that one. The fabric abandons the aborted frame before the next start and may keep its held beat.
     - Bench run ``core_reset`` keeps every source's beat across the reset, lets the image sources finish the aborted frame and restarts the fabric with TUSER. It failed before the fix (pass 0 differed from its first winner and hung with 238 of 256 winners). Each input stream now keeps an aligned flag, cleared at reset and at a frame's start and set by a beat with TUSER high, and beats before it are taken and dropped; the run passes.
   * - 19
     - The line buffers' lead over the top's registers is set at SS only. At ``e2e3aa1`` the SRAMs' mean clock was 33.0 ps ahead at SS but 20.5 ps behind at FF, so with the SRAM's 50 ps hold an input from the earliest port register to the latest SRAM needs about 90 ps of hold delay at FF, on 1,064 pins in the band under the SRAMs.
     - serious
     - None in the plan. The hold repair at both corners buffers these pins, and the clock report shows the lead at every corner.
     - Sign-off hold at FF, and ``make clock-report`` at SS, TT and FF on the clean rebuild. Not yet run on a clean rebuild; read on run A of ``runs/2026-12-24-top-global-route.rst`` (the top routed with the flow of ``4bad148``, on the clean rebuild's lane). ``make clock-report``: the line buffers' mean clock is 129.0 ps ahead of the top's registers at SS, 85.3 ps at TT and 62.1 ps at FF, so the lead now holds at every corner. Sign-off hold at FF: -1.8 ps at one endpoint, an image input port to ``u_right_buffer.beat_data[62]``; no SRAM pin misses.
   * - 20
     - The top's registers are balanced against the lane pin's arrival plus the view's ``max_clock_tree_path``, a maximum, at SS only on placement parasitics. At ``e2e3aa1`` the flat means were 819.9 ps (top) and 848.3 ps (lane registers) at SS, and delay cells and register trees shrink by different factors towards FF (BUFx2 1.81 times, the trees about 1.7 times), so the offset moves by corner.
     - serious
     - None in the plan. Flat timing at SS and FF times every path across the lane boundary with both levels' own trees.
     - ``make flat-timing`` (setup and hold at SS, hold at FF) and ``make clock-report`` on the clean rebuild. Not yet run on a clean rebuild; read on run A of ``runs/2026-12-24-top-global-route.rst``. ``make clock-report`` at SS: flat means 882.7 ps (top registers) and 802.9 ps (lane registers), so the top is now 80 ps later, where the tree stage had balanced it within 10 ps on placement parasitics. ``make flat-timing`` fails: SS setup -55.0 ps (worst inside the top), -22.9 ps into ``u_lane3`` from ``prow_data[63]``; SS hold -39.5 ps and FF hold -23.3 ps, both on input-port paths. The row stays open.
   * - 21
     - The ``lite_clk`` registers are balanced to within 10 ps of the ``clk`` registers at SS, which does not make them the later clock in the chains' one crossing. At ``e2e3aa1`` they were 16.5 ps early at FF, and the earliest ``lite_clk`` register to the latest ``clk`` register is 65.2 ps of skew, against about 47 ps of clock-to-output.
     - minor
     - None in the plan. Shift mode is timed at every corner by sign-off.
     - Sign-off hold in shift mode at FF, and ``make scan-shift``, on the clean rebuild. Not yet run on a clean rebuild; read on run A of ``runs/2026-12-24-top-global-route.rst``. ``lite_clk`` registers at FF: mean 505.6 ps against 520.5 ps for the ``clk`` registers. Sign-off hold in shift mode at FF: -1.8 ps at one endpoint, the same image input path as in func mode; no crossing between the two clocks misses. ``make scan-shift``: 19 of 20 top chains pass; chain 2 (``clk`` registers only) delivers its first bit one cycle early, not yet diagnosed.
   * - 22
     - A BUFx2 drives about 12.8 fF within 60 ps of slew at TT, and a line buffer's clock pin is 25 fF.
     - minor
     - Every BUFx2 chain ends on the input of a buffer of the tree (the SRAM branch's BUFx12f, the tree's roots) or on one register's clock pin, never on an SRAM pin.
     - Sign-off clock slew at TT and the electrical check on the clean rebuild. Not yet run on a clean rebuild; read on run A of ``runs/2026-12-24-top-global-route.rst``. Sign-off clock slew: worst 29.1 ps at ``u_regs.done`` against 60 ps, no clock pin over. The electrical check fails on data pins (23 at SS, lane data inputs), not on the clock.
   * - 23
     - The only drop reading of the top's grid is 2.21% on VSS at ``e2e3aa1``, and scaling the grid's metal from the 8.7% grid does not show 1.7%.
     - serious
     - The VSS straps now reach the row under each line buffer, and no cell stands in the three rows below a line buffer's halo.
     - Sign-off static drop on VDD and VSS on the clean rebuild. Not yet run on a clean rebuild; read on run A of ``runs/2026-12-24-top-global-route.rst``. Sign-off static drop: 1.43% on VDD (at ``u_lane1``) and 1.59% on VSS (at ``u_lane2``) against 1.7%; ``e2e3aa1`` read 2.21% on VSS at the clock root. Met.
   * - 24
     - The lanes' balance against the top's registers is set once, at SS on placement parasitics, and nothing holds it after routing or at TT and FF. Run A's flat means were 882.7 ps (top) and 802.9 ps (lane registers) at SS, 80 ps apart, and delay cells and trees scale differently between corners.
     - serious
     - The lanes are balanced 20 ps behind the top's registers at the tree stage, because routing moved them earlier against the top (0 to 14 ps at ``a73d4e4``). Flat timing times every path across the boundary with both levels' own trees.
     - ``make flat-timing`` at SS and FF and ``make clock-report`` on the clean rebuild at ``68c3682``. With the lanes 20 ps behind at the tree stage, the routed lanes' registers are 18.3 ps ahead of the top's at SS, 19.3 ps at TT and 18.7 ps at FF (means 799.5 against 817.8 ps at SS), so routing moved the balance by about 38 ps. Flat timing: SS setup -25.1 ps (14 endpoints, the plane rows into ``u_lane3``), SS hold +9.9 ps, FF hold -8.6 ps (5 stream inputs). Sign-off, timed by the lanes' views, passes the same paths. Open.
   * - 25
     - The lanes' lag, the SRAMs' lead and the ``lite_clk`` balance are set against the top's mean arrival, which the late-register branches then move, and none is measured again. Run A had the SRAMs 129.0 ps ahead at SS against 30 to 55 ps.
     - serious
     - The SRAMs' lead is measured after every tree step, in the tree stage's log at SS and FF.
     - Tree stage log of the clean rebuild at ``68c3682``: after every tree step and the repairs, the four SRAMs are 31.8 to 33.2 ps ahead of the top's registers' mean at SS and 24.4 to 25.7 ps at FF. The ``lite_clk`` registers were balanced to 5.7 ps at SS before the branches were built, and are read again at every corner in ``make clock-report``, on the flat netlists with sign-off's parasitics: there the SRAMs are 108.5 ps ahead of the top's registers at SS, 88.9 ps at TT and 77.5 ps at FF, so routing took the lead past the 30 to 55 ps that the tree stage set, and the ``lite_clk`` registers are 8.8 ps ahead at SS and 20.1 ps at FF. Sign-off passes setup and hold at the SRAMs' pins at every corner in that build. The lead stays open in the plan's terms.
   * - 26
     - The late-register step skips a register that has no delay chain above it (one behind a clock gate), and its loops stop at fixed counts without failing the stage.
     - serious
     - Each skipped register is logged by name, and the loops' counts are logged. The registers behind clock gates follow their gate, which the tree builder hangs at the leaf level.
     - Tree stage log of the clean rebuild at ``68c3682``: one register skipped (``u_left_buffer.row[5]``, a port register behind a clock gate), the lanes' balance reached in one delay cell of 24, the SRAMs' in five of 30 and ``lite_clk``'s in two of 30, and every branch within 20 ps of its mean in eight rounds. Met.
   * - 27
     - The new branches add ungated clock buffers (a BUFx12f every 30 um and a BUFx4 for every eight registers) that toggle between frames, where the idle ratio's margin is thin.
     - serious
     - None in the plan.
     - ``make idle-power`` on the clean rebuild at ``68c3682``: ratio 0.1317 at TT (idle 3.4228 mW, of which the clock network 2.7792 mW, against 25.9798 mW), where ``a73d4e4`` read 0.1267. Met against 0.15; the 0.13 aim is missed by 0.17 points.
   * - 28
     - Branches and port padding can move neighbours in a scan chain tens of picoseconds apart, which is a shift hold risk.
     - serious
     - None in the plan. Shift mode is timed at every corner by sign-off.
     - Sign-off hold in shift mode and ``make scan-shift`` on the clean rebuild at ``68c3682``: hold +5.1 ps at FF, +15.2 ps at TT and +23.8 ps at SS in shift mode; every chain shifts (20 at the top, 4 in the lane). Met.
   * - 29
     - The plan gives the tree stage's hold repair 25 ps, and ``flow/cts.tcl`` repairs to 10 ps.
     - minor
     - Both hold: the tree script repairs to 10 ps and ``flow/cts_hold_top.tcl``, run in the same stage, repairs the top to 25 ps (``TOP_CTS_HOLD_MARGIN``). The plan names the second.
     - Read of the Makefile and both scripts. No run.
   * - 30
     - The lane views give each output one clocked arc, from its latest path and without derates, so the top's own timing reads hold on paths out of the lanes better than flat timing does. The flow's extra hold uncertainty sits on ``u_lane*/clk`` and covers only paths into the lanes.
     - serious
     - None in the plan. Flat timing times the paths out of the lanes with both levels' trees and derates.
     - ``make flat-timing`` on the clean rebuild at ``cf17612``: FF hold +7.4 ps over every endpoint, SS hold +24.4 ps (``99f05fe``: +1.8 and +24.0 ps); ``make flat-shift-hold``: shift hold into every scan input from clk +10.1 ps in the lanes and +16.8 ps at the top at FF. Met in this build. The hand-off now measures the lanes' output arcs and writes an early lane view for the top's hand-off views; the flow's own lane views, which the top is built and signed off with, still keep the model's arcs.
   * - 31
     - The top's hand-off Liberty has scalar checks without derates, and a cell-delay derate that an integrator applies to the block reaches its delay arcs but not its setup and hold checks, which hold some 800 ps of the top's clock insertion.
     - serious
     - None in the plan. The integration notes state it.
     - The hand-off measures each input check of the top with the sign-off derates (``scripts/handoff_ports.tcl``), and ``make handoff-liberty-check`` now compares both sides with the derates: on the clean rebuild at ``cf17612`` every port but four lane scan outputs agrees within 0.1 ps (row 39). The integration notes state that the checks carry the block's derates and the arcs do not. Met for the checks.
   * - 32
     - Flat timing takes its port reference from the mean of all registers, the lanes' 18,532 among 22,606, so any offset between the lanes and the top moves it by about 0.8 of that offset, and the balance stops anywhere within 10 ps of its target at SS only.
     - serious
     - The lanes are balanced by their mean, 24 ps ahead of the top's registers at the tree stage, the drift that routing showed at ``68c3682``.
     - ``make clock-report`` on the clean rebuild at ``99f05fe``: the lanes' registers 0.8 ps ahead of the top's at SS, 5.1 ps at TT and 6.4 ps at FF; at ``cf17612``, 6.4 ps behind at SS, 1.7 and 4.9 ps ahead at TT and FF. ``make flat-timing``: FF hold +1.8 ps at ``99f05fe``, +7.4 ps at ``cf17612`` (``68c3682``: -8.6 ps). Met; the offset moves by some 7 ps between rebuilds that differ in the lane alone.
   * - 33
     - The lanes are balanced before the late-register branches and the port padding move the top's mean, and are not measured again.
     - serious
     - None in the plan.
     - Tree stage log and ``make clock-report`` of the clean rebuild at ``99f05fe``: balanced at 19.0 ps ahead (684.3 against 665.3 ps) before the branches, and within 0.8 ps of the top's mean at SS once routed. Met in this build; the order of the steps is unchanged.
   * - 34
     - The views and the lanes' mean are written with an ideal edge at the lane's ``clk`` pin, while the top drives it from an ICGx5, so a slow edge there delays every lane register in flat timing but not in the view.
     - serious
     - None in the plan.
     - ``make clock-report`` and ``make flat-timing`` on the clean rebuild at ``99f05fe``: lane clock pins 533.7 to 546.0 ps at SS, lanes within 0.8 ps of the top at SS, flat setup +4.3 ps and FF hold +1.8 ps. The view's clock edge was not varied. Met in this build.
   * - 35
     - At the global-route margin (18 ps) a shift path between two flops of one leaf still misses hold (about 25 ps of clock-to-output at FF against 8 ps of uncertainty and the margin), so a re-stitch by leaf turns hold buffers smaller rather than removing them.
     - serious
     - None in the plan.
     - The clean rebuild at ``465d051`` (chains by leaf): 4,242 hold buffers at global route against 4,781, 2,889 of them HB1, and 55.3% utilization, but a routing marker failed its lane's sign-off, and the re-stitch was reverted. The clean rebuild at ``cf17612`` gives the shift paths a margin of their own instead (row 38): 3,730 hold buffers, floorplan check 55.0% (PASS). Met.
   * - 36
     - Sizing the hold buffers down leaves thousands of paths at the global-route margin, with only the ECO's flavour swaps after it.
     - minor
     - None in the plan.
     - Lane sign-off of the clean rebuild at ``99f05fe``: hold +10.6 ps at FF (``68c3682``: +10.4 ps), every mode and corner passing. Met.
   * - 37
     - Between frames the trunk, the H to the four lane gates, the gates' clock pins and the SRAM branch keep toggling, which the plan's idle statement leaves out.
     - minor
     - None in the plan.
     - ``make idle-power`` on the clean rebuild at ``99f05fe`` (ECO of ``81a2f8f``): ratio 0.1256 at TT (idle 3.2315 mW, workload 25.7270 mW), under the 0.13 aim; 0.1243 at ``cf17612``. The idle clock power was not split by branch.
   * - 38
     - The lane's scan shift paths keep 12 ps of hold margin at global route, against 18 ps for its functional paths, on the ground that only the lane's sign-off times them; in place, a lane's shift path sees the top's clock edge at the lane pin, as its functional paths do, which the smaller margin does not allow for.
     - serious
     - None in the plan.
     - ``make flat-shift-hold`` (both levels flat, sign-off SPEF, shift mode, ``test_mode`` left free) on the clean rebuild at ``cf17612``: lanes +10.1 ps at FF and +24.4 ps at SS over 18,516 scan inputs, top +16.8 and +41.7 ps; lane sign-off shift hold +10.1 ps at FF. Met. The 193 scan inputs launched on lite_clk are not judged there (the generated clock has no source latency in that session); the top's sign-off passes them in shift mode. The run is not part of ``make signoff``.
   * - 39
     - A Liberty view lumps at a block pin the wire that continues outside it, so a pin driven by a small buffer onto a long net reads slower in the view than flat.
     - minor
     - None in the plan.
     - ``make handoff-liberty-check`` on the clean rebuild at ``cf17612``: ``scan_out[4]``, ``[8]``, ``[12]`` and ``[16]`` at setup differ by up to 11.5 ps at SS, the view pessimistic, at every corner; every other port within 0.1 ps. Open (``signoff/pending``: ``handoff_liberty``).
