Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and had only the requirements and the plan. Each finding below was worked as
a concrete case, and the fix is in the specification. The top's clock plan
changed after the first full pass, and that section and the change to the
grid under the line buffers were reviewed again on the same terms (rows 19
to 23), and so was the later change that balances the lanes behind the
top's registers and gives late registers branches of their own (rows 24 to
29). The lanes' balance by their mean clock arrival, the lane views' input
checks, the sizing of the lane's hold buffers and a re-stitch of the lane's
chains by clock leaf were reviewed on the same terms (rows 30 to 37).

The last two columns give each finding's state: the test or run that covers
it, with its figure and one sentence of history, and whether the finding is
met, open or was only read. Rows 18, 21, 28, 30, 38 and 39 give the release 1.4
run (record ``runs/2026-12-26-top-eco-margin.rst``), in which both levels
are signed off. The other rows give the release rebuild, the clean rebuild
of release 1.1 (``e9ed6a6``, record ``runs/2026-12-26-release-1.1.rst``),
unless the row names another build.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 24 31 8

   * - #
     - failing case
     - severity
     - fix
     - test or run on the release rebuild, outcome
     - state
   * - 1
     - At 3 or 4 samples a cycle a window row took two cycles, so a dependent link was 17 cycles and a pixel 57, over the 50 allowed.
     - serious
     - Samples are packed across rows and the previous read's words are held, so a candidate takes 7 cycles at 4 and 9 at 3, and a pixel 42 and 48.
     - Schedule simulation (``make schedule``): 36, 42 and 48 cycles a pixel at 5, 4 and 3 samples. The workload run of the lane's sign-off bench in the release rebuild: 9 cycles a candidate and 48 a pixel at 3 samples. The plan's first schedule needed 57 cycles a pixel.
     - Met
   * - 2
     - ``lite_clk`` was divided inside the block with no clock or phase at the boundary, so a master one ``clk`` cycle out of phase left 78 ps of a 1,222 ps budget.
     - serious
     - The port ``lite_clk_en`` sets the gate's enable through one flop without reset, so ``lite_clk`` keeps the master's phase.
     - Bench runs ``regmap``, ``reg_reset`` and ``min_resets`` pass at both levels in the release rebuild. The top's sign-off times every ``s_axil_*`` budget against ``lite_clk`` in both modes at SS, TT and FF, and passes. On the same databases, the flow's timer with sign-off's parasitics gives the ``s_axil_*`` inputs +143.6 ps of setup at SS and +47.0 ps of hold at FF, and the outputs +46.5 ps of hold at FF. Until release 1.1 the row named only the early sign-off run.
     - Met
   * - 3
     - A 0.5% lane and 1.5% top IR split left the top at about 1.7% with one source point a bump.
     - serious
     - The split is 0.3% in the lane and 1.7% at the top, with each bump as source points along the M9 straps under its pad.
     - Sign-off ``ir`` in the release rebuild: 0.19% on VDD and 0.18% on VSS in the lane, against 0.3%, and 1.42% on VDD and 1.59% on VSS at the top, against 1.7%, so 1.61% and 1.77% in sum against 2%. The first reading of the top's grid was 2.21% on VSS (row 23).
     - Met (the 1.5% aim on the top's VSS is missed)
   * - 4
     - "53% utilization" had two readings, so the outline would move after freeze.
     - serious
     - Utilization is standard cells with taps over core less macros, measured by the project's floorplan script.
     - Floorplan check on the final netlists in the release rebuild: lane 55.0% within its window of 46 to 56%, top 8.3%. In CI the placed lane reads 49.1%, and the check fails on a rotated macro and a broken chain. The final lane read 58.0% before its hold buffers were sized down and its shift paths given a margin of their own.
     - Met
   * - 5
     - The banned-cell rule passed O2A1O1Ixp5 and A2O1A1O1Ixp25, which have three transistors in series.
     - serious
     - The rule takes the longest series path of the Liberty function, and the specification lists the dropped cells.
     - The cell list script drops both. The ``cells`` check on the final netlists of the release rebuild finds no banned cell and no SLVT cell (lane 71,126 cells, top 223,780 with the lanes flat). It was first run on the lane built at ``0ebf216`` and the top built at ``e2e3aa1``.
     - Met
   * - 6
     - A core reset while a lane's root gate was closed never reached the lane, so a stale winner left as the next frame's first.
     - serious
     - Every root lane gate is open while the core reset is asserted, and the minimum reset length covers the gate and the lane's reset pipeline.
     - Bench runs ``min_resets`` and ``core_reset`` pass at both levels in the release rebuild, and so does gate simulation of every run on the synthesised and final netlists from three random starts and from all ones. ``x_after_reset`` passes on both final netlists, and every control output is unknown without reset. ``core_reset`` failed on the fault of row 18 before its fix.
     - Met
   * - 7
     - Registered valid and ready across the lane boundary took a beat twice or lost one, and a gate closing with a beat pending lost it.
     - serious
     - Credit flow control on lane ports, gates held open while beats or credits are outstanding, and the top sends only into an open lane.
     - Bench run ``backpressure`` passes at both levels in the release rebuild, on the RTL and on both netlists, with random ``m_plane_tready`` and input starvation, in which lanes finish passes at different times. The gates are not visible at the ports, so their closing is not confirmed by the bench.
     - Met (gate closing not observed)
   * - 8
     - At a width of 3 pixels lane 1 waited for lane 0 to be four pixels ahead, which never happened, and the pass hung.
     - serious
     - Lanes wait only for the data they need, and sizes below 32 x 8 or off the 16 and 4 pixel steps are refused with a flag.
     - Bench run ``smallest`` passes at 32 x 8 at both levels in the release rebuild, and 16 x 8, 32 x 4 and widths off the 16-pixel step are refused.
     - Met
   * - 9
     - A 4-fraction-bit disparity with 9-fraction-bit slopes rounded every move, so slanted surfaces became steps.
     - serious
     - Disparity has 8 fraction bits and slopes 7, so moves and sample disparities are exact.
     - Case ``slant`` passes bit for bit at both levels in the release rebuild.
     - Met
   * - 10
     - The plane input carries five destinations on one stream, and a full plane-row buffer at its head could hold back lane 0's up row.
     - serious
     - The specification fixes the order of the plane input and shows that no full buffer blocks lane 0's up row.
     - Bench run ``backpressure`` passes at both levels in the release rebuild, with the fabric at its largest latency and backpressure on every stream.
     - Met
   * - 11
     - At a row end the next pixel's window lies elsewhere, and at widths of about 513 to 790 its columns shared ring positions with the live span.
     - minor
     - A third reference window, and ring word numbers that run on across rows.
     - Schedule simulation at a width of 608: no stall at row starts at any sample count. Workload run in the release rebuild: 48 cycles a pixel, row starts included.
     - Met
   * - 12
     - Four 100 um lanes and three 12 um channels left no room west of lane 0 in a 440 um top.
     - minor
     - The top is about 460 x 230 um with a 20 um west strip.
     - Final top of the release rebuild: 477.36 x 238.68 um, the lanes 20.30 um from the west edge and 11.67 um apart (read from ``8_final.odb``), and the floorplan check passes. The first placed top was 459.9 x 230.0 um, with a 19.87 um strip and 11.93 um channels.
     - Met
   * - 13
     - About five hold buffers on each SRAM input added about 2,100 and 5,300 instances after the outline was fixed.
     - minor
     - SRAM clock pins about 40 ps early on the register tree, and the remaining hold buffers counted in the outline.
     - Tree stage log of the release rebuild: four delay buffers put the line buffers' clock 42.6 ps ahead of the top's registers at SS. At the end of global route the top holds 5,224 hold buffers and the lane 3,730, and the lane's floorplan check passes at 55.0% with them. The hold buffers on SRAM inputs alone were not counted.
     - Met
   * - 14
     - Top port registers balanced to the lanes left about 110 ps of the plane ports' internal budget.
     - minor
     - Port registers on a low-latency branch before the lane gates, one stage to the balanced logic, outputs registered at the pins.
     - The top's sign-off of the release rebuild passes every port budget in both modes at every corner: output setup +56.0 ps at SS, input hold +29.0 ps at SS and output hold +46.5 ps at FF, and port skew 47.1 ps at SS against 55.6 ps. The row was raised before any whole sign-off run of the top.
     - Met (the 10 ps skew aim at SS is missed by 1.5 ps)
   * - 15
     - A registered ``scan_en`` inside the lane would itself be a scan flop.
     - minor
     - ``clk``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` are exempt from the registered-port rule.
     - ``make scan-shift`` in the release rebuild: all 20 chains of the top and all 4 of the lane shift. Chain 2 of the top delivered its first bit one cycle early until the cell models' output delay was set (``runs/2026-12-25-scan-chain-2.rst``).
     - Met
   * - 16
     - The plan raised ``lite_clk_en`` in the ``clk`` cycle before the master's rising edge, but the enable flop takes it one edge later, so ``lite_clk`` rose one cycle after the master's clock. AXI4-Lite inputs then had 1,111 ps from the master's edge in place of 2,222 ps, and a write that the block took on its edge could be repeated by a master that saw READY low on its own edge.
     - serious
     - The flop stays. ``lite_clk_en`` is high in the ``clk`` cycle that starts at each rising edge of the master's clock, two ``clk`` edges before the ``lite_clk`` edge it enables, which is the phase that the constraints assume (edges 1, 2 and 5).
     - Bench run ``lite_phase`` passes at both levels in the release rebuild. It derives the master's clock from ``clk`` and ``lite_clk_en`` from that clock by the rule. The AXI4-Lite outputs change on 169 master edges and no other, 22 writes and 24 reads before the frame get exactly one response each, reads return the written values and a frame runs to ``DONE``. With the enable one cycle later the run fails at the first output change.
     - Met
   * - 17
     - At 1024 x 768, pass 1 ends with lane 3 writing row 767, column 1023, and pass 2 starts with lane 0 reading that plane for its view candidate. A fabric that read ahead of the write returned the initial plane, a legal value, so the depth map was wrong with no stall. A bench memory without write latency hid it.
     - serious
     - The fabric reads a plane only after its latest write has completed, across pass boundaries and for lane 0's up row. The block cannot check this, so the rule is the fabric's, and the fabric latency bound includes the write.
     - Bench run ``fabric_ahead`` passes at both levels in the release rebuild. At 32 x 16, writes complete 528 to 1,055 cycles after a winner leaves, and the fabric reads every beat as early as the rule allows, up to 222 beats ahead. With the bench's fabric changed to read without waiting, pass 0 has 351 wrong winners and nothing stalls.
     - Met
   * - 18
     - A core reset alone while the rectifier held a beat of a mid-frame row on TVALID, which AXI4-Stream does not let it withdraw. The next frame took that beat as its first pixels, the plane input had the same fault, and a fabric still waiting for the aborted frame's winners would hang the next frame.
     - serious
     - TUSER on each input stream marks only the first beat of a frame, and from a start the block drops beats until that one. The beat on TVALID that did not move at the core reset's edge is dropped even with TUSER high and aligns nothing. The fabric abandons the aborted frame before the next start and may keep its held beat.
     - Bench run ``core_reset`` passes at both levels in the release 1.4 run. It keeps every source's beat across one reset, lets the image sources finish the aborted frame and restarts the fabric with TUSER, and then resets the core while every source holds the first beat of a frame that never runs, once with the start after the reset and once two cycles before it, after which each source keeps that beat and sends a new frame. ``regmap`` resets the sources one cycle after the core. On the RTL of ``928aae8`` the held first beats were taken, pass 0 differed from its first winner and the run hung with 238 of 256 winners.
     - Met
   * - 19
     - The line buffers' lead over the top's registers is set at SS only. At ``e2e3aa1`` the SRAMs' mean clock was 33.0 ps ahead at SS but 20.5 ps behind at FF, so with the SRAM's 50 ps hold an input from the earliest port register to the latest SRAM needs about 90 ps of hold delay at FF, on 1,064 pins in the band under the SRAMs.
     - serious
     - None in the plan. The hold repair at both corners buffers these pins, and the clock report shows the lead at every corner.
     - ``make clock-report`` on the release rebuild: the line buffers' clock is 103.9 ps ahead of the top's registers at SS, 84.6 ps at TT and 72.6 ps at FF, so the lead holds at every corner. Sign-off hold at FF is +7.4 ps, and no SRAM pin is the worst. On run A of ``runs/2026-12-24-top-global-route.rst`` the lead was 129.0, 85.3 and 62.1 ps and hold missed by 1.8 ps at an image input.
     - Met
   * - 20
     - The top's registers are balanced against the lane pin's arrival plus the view's ``max_clock_tree_path``, a maximum, at SS only on placement parasitics. At ``e2e3aa1`` the flat means were 819.9 ps (top) and 848.3 ps (lane registers) at SS, and delay cells and register trees shrink by different factors towards FF (BUFx2 1.81 times, the trees about 1.7 times), so the offset moves by corner.
     - serious
     - None in the plan. Flat timing at SS and FF times every path across the lane boundary with both levels' own trees.
     - ``make flat-timing`` on the release rebuild: SS setup +11.8 ps, SS hold +24.4 ps and FF hold +7.4 ps. ``make clock-report``: the lanes' registers are 6.4 ps behind the top's at SS, and 1.7 and 4.9 ps ahead at TT and FF. Run A failed flat timing by 55.0 ps at SS, with the top 80 ps later than the lanes.
     - Met
   * - 21
     - The ``lite_clk`` registers are balanced to within 10 ps of the ``clk`` registers at SS, which does not make them the later clock in the chains' one crossing. At ``e2e3aa1`` they were 16.5 ps early at FF, and the earliest ``lite_clk`` register to the latest ``clk`` register is 65.2 ps of skew, against about 47 ps of clock-to-output.
     - minor
     - None in the plan. Shift mode is timed at every corner by sign-off.
     - Release 1.4 run: sign-off's shift mode, with ``test_mode`` free, times all 4,270 of the top's scan inputs and the clock gates' test enables, and its hold at FF is +7.3 ps; ``make flat-shift-hold`` times the 193 scan inputs launched on ``lite_clk`` with both levels flat at +23.5 ps at FF, and ``make scan-shift`` passes every chain. ``make clock-report`` on the release 1.1 rebuild put the ``lite_clk`` registers 8.0 ps ahead of the ``clk`` registers at SS and 20.3 ps at FF. On run A hold missed by 1.8 ps at an image input and one chain did not shift.
     - Met
   * - 22
     - A BUFx2 drives about 12.8 fF within 60 ps of slew at TT, and a line buffer's clock pin is 25 fF.
     - minor
     - Every BUFx2 chain ends on the input of a buffer of the tree (the SRAM branch's BUFx12f, the tree's roots) or on one register's clock pin, never on an SRAM pin.
     - Sign-off of the top in the release rebuild: clock slew 45.9 ps at TT against 60 ps, no clock pin over, and the electrical check passes with no pin over. Run A read 29.1 ps, and its electrical check failed on 23 lane data inputs.
     - Met
   * - 23
     - The only drop reading of the top's grid is 2.21% on VSS at ``e2e3aa1``, and scaling the grid's metal from the 8.7% grid does not show 1.7%.
     - serious
     - The VSS straps now reach the row under each line buffer, and no cell stands in the three rows below a line buffer's halo.
     - Sign-off static drop of the top in the release rebuild: 1.42% on VDD (at ``u_lane1``) and 1.59% on VSS (at ``u_lane2``) against 1.7%. ``e2e3aa1`` read 2.21% on VSS at the clock root.
     - Met (the 1.5% aim on VSS is missed)
   * - 24
     - The lanes' balance against the top's registers is set once, at SS on placement parasitics, and nothing holds it after routing or at TT and FF. Run A's flat means were 882.7 ps (top) and 802.9 ps (lane registers) at SS, 80 ps apart, and delay cells and trees scale differently between corners.
     - serious
     - The lanes are balanced 20 ps behind the top's registers at the tree stage, because routing moved them earlier against the top (0 to 14 ps at ``a73d4e4``). Flat timing times every path across the boundary with both levels' own trees.
     - ``make clock-report`` on the release rebuild: the lanes' registers are 6.4 ps behind the top's at SS, 1.7 ps ahead at TT and 4.9 ps ahead at FF, and ``make flat-timing`` passes (row 20). At ``68c3682`` the routed lanes were 18 to 19 ps ahead at every corner, and flat timing failed.
     - Met
   * - 25
     - The lanes' lag, the SRAMs' lead and the ``lite_clk`` balance are set against the top's mean arrival, which the late-register branches then move, and none is measured again. Run A had the SRAMs 129.0 ps ahead at SS against 30 to 55 ps.
     - serious
     - The SRAMs' lead is measured after every tree step, in the tree stage's log at SS and FF.
     - Tree stage log of the release rebuild: after the tree and its repairs the four line buffers are 23.0 to 24.5 ps ahead of the registers' mean at SS and 18.3 to 19.6 ps at FF. ``make clock-report`` on the routed design: 103.9 ps ahead at SS, 84.6 ps at TT and 72.6 ps at FF, so routing takes the lead past the 30 to 55 ps of the plan, as it did at ``68c3682`` (108.5 ps at SS). Sign-off passes setup and hold at the SRAMs' pins at every corner.
     - Open in the plan's terms (no timing miss)
   * - 26
     - The late-register step skips a register that has no delay chain above it (one behind a clock gate), and its loops stop at fixed counts without failing the stage.
     - serious
     - Each skipped register is logged by name, and the loops' counts are logged. The registers behind clock gates follow their gate, which the tree builder hangs at the leaf level.
     - Tree stage log of the release rebuild: 288 late registers with no delay chain above them are logged by name, and each branch loop logs its count (13 branches for late top registers and 2 for late port registers, in two passes each).
     - Met
   * - 27
     - The new branches add ungated clock buffers (a BUFx12f every 30 um and a BUFx4 for every eight registers) that toggle between frames, where the idle ratio's margin is thin.
     - serious
     - None in the plan.
     - ``make idle-power`` in the release rebuild: ratio 0.1243 at TT (idle 3.1765 mW, of which the clock network 2.5376 mW, against 25.5573 mW). At ``68c3682`` it read 0.1317.
     - Met (under the 0.13 aim)
   * - 28
     - Branches and port padding can move neighbours in a scan chain tens of picoseconds apart, which is a shift hold risk.
     - serious
     - None in the plan. Shift mode is timed at every corner by sign-off.
     - Release 1.4 run: sign-off's shift mode holds ``scan_en`` and leaves ``test_mode`` free at both levels; hold in shift mode at the top +7.3 ps at FF, +23.6 ps at TT and +34.3 ps at SS, in the lane +10.2 ps at FF; ``make flat-shift-hold`` passes with all 22,786 scan inputs timed, and ``make scan-shift`` passes every chain (20 at the top, 4 in the lane). At ``68c3682`` shift hold at FF was +5.1 ps.
     - Met
   * - 29
     - The plan gives the tree stage's hold repair 25 ps, and ``flow/cts.tcl`` repairs to 10 ps.
     - minor
     - Both hold: the tree script repairs to 10 ps and ``flow/cts_hold_top.tcl``, run in the same stage, repairs the top to 25 ps (``TOP_CTS_HOLD_MARGIN``). The plan names the second.
     - Read of the Makefile and both scripts: ``TOP_CTS_HOLD_MARGIN`` is 25 ps. No run checks the margin.
     - Met by reading, no run
   * - 30
     - The lane views give each output one clocked arc, from its latest path and without derates, so the top's own timing reads hold on paths out of the lanes better than flat timing does. The flow's extra hold uncertainty sits on ``u_lane*/clk`` and covers only paths into the lanes.
     - serious
     - None in the plan. Flat timing times the paths out of the lanes with both levels' trees and derates.
     - ``make flat-timing`` in the release 1.4 run: SS setup +9.5 ps, FF hold +5.6 ps and SS hold +17.0 ps over every endpoint; ``make flat-shift-hold``: shift hold +10.2 ps in the lanes and +15.6 ps at the top at FF. The first run of release 1.2, at ``fa23387``, read FF hold -1.2 ps at two image inputs, mended by the top's ECO. The hand-off measures the lanes' output arcs again, but the flow's own lane views, which the top is built and signed off with, still keep the model's arcs. At ``99f05fe`` flat FF hold was +1.8 ps.
     - Met for hold in this build (the flow's lane views are unchanged)
   * - 31
     - The top's hand-off Liberty has scalar checks without derates, and a cell-delay derate that an integrator applies to the block reaches its delay arcs but not its setup and hold checks, which hold some 800 ps of the top's clock insertion.
     - serious
     - None in the plan. The integration notes state it.
     - ``make handoff-liberty-check`` on the release rebuild, both sides with the sign-off derates: every port but four lane scan outputs agrees within 0.1 ps (row 39). The integration notes state that the checks carry the block's derates and the arcs do not. The first views differed on 163 port checks at SS.
     - Met for the checks
   * - 32
     - Flat timing takes its port reference from the mean of all registers, the lanes' 18,532 among 22,606, so any offset between the lanes and the top moves it by about 0.8 of that offset, and the balance stops anywhere within 10 ps of its target at SS only.
     - serious
     - The lanes are balanced by their mean, 24 ps ahead of the top's registers at the tree stage, the drift that routing showed at ``68c3682``.
     - ``make clock-report`` on the release rebuild: the lanes' registers 6.4 ps behind the top's at SS, 1.7 and 4.9 ps ahead at TT and FF; ``make flat-timing``: FF hold +7.4 ps. At ``99f05fe`` the lanes were 0.8 to 6.4 ps ahead and flat FF hold +1.8 ps, so the offset moves by some 7 ps between rebuilds that differ in the lane alone.
     - Met
   * - 33
     - The lanes are balanced before the late-register branches and the port padding move the top's mean, and are not measured again.
     - serious
     - None in the plan.
     - Tree stage log of the release rebuild: one delay buffer brings the lanes' registers to 665.9 ps against 682.0 ps for the top's before the branches are built. ``make clock-report`` reads them 6.4 ps behind the top's at SS once routed. The order of the steps is unchanged since the row was raised.
     - Met in this build
   * - 34
     - The views and the lanes' mean are written with an ideal edge at the lane's ``clk`` pin, while the top drives it from an ICGx5, so a slow edge there delays every lane register in flat timing but not in the view.
     - serious
     - None in the plan.
     - ``make clock-report`` on the release rebuild: lane clock pins 546.5 to 552.7 ps at SS; ``make flat-timing``: setup +11.8 ps at SS and hold +7.4 ps at FF. The view's clock edge was not varied.
     - Met in this build
   * - 35
     - At the global-route margin (18 ps) a shift path between two flops of one leaf still misses hold (about 25 ps of clock-to-output at FF against 8 ps of uncertainty and the margin), so a re-stitch by leaf turns hold buffers smaller rather than removing them.
     - serious
     - None in the plan.
     - Global route of the lane in the release rebuild: 3,730 hold buffers (2,001 of them HB1xp67), with the shift paths at a margin of their own (row 38), and the floorplan check passes at 55.0%. The re-stitch by clock leaf at ``465d051`` gave 4,242 and was reverted for a routing marker.
     - Met
   * - 36
     - Sizing the hold buffers down leaves thousands of paths at the global-route margin, with only the ECO's flavour swaps after it.
     - minor
     - None in the plan.
     - Lane sign-off of the release rebuild: hold +10.1 ps at FF, every mode and corner passing. At ``99f05fe`` it read +10.6 ps.
     - Met
   * - 37
     - Between frames the trunk, the H to the four lane gates, the gates' clock pins and the SRAM branch keep toggling, which the plan's idle statement leaves out.
     - minor
     - None in the plan.
     - ``make idle-power`` in the release rebuild: ratio 0.1243 at TT, with 2.5376 mW of clock network power in the idle run. The idle clock power was not split by branch.
     - Met (the split by branch was not measured)
   * - 38
     - The lane's scan shift paths keep 12 ps of hold margin at global route, against 18 ps for its functional paths, on the ground that only the lane's sign-off times them; in place, a lane's shift path sees the top's clock edge at the lane pin, as its functional paths do, which the smaller margin does not allow for.
     - serious
     - None in the plan.
     - ``make flat-shift-hold`` in ``make signoff`` (both levels flat, sign-off SPEF, the shift mode of the constraints, ``test_mode`` free) in the release 1.4 run: all 22,786 scan inputs timed and judged; lanes +10.2 ps at FF and +18.6 ps at SS over 18,516 scan inputs, top ``clk`` +15.6 and +38.2 ps, top ``lite_clk`` +23.5 and +58.4 ps; lane sign-off shift hold +10.2 ps at FF.
     - Met
   * - 39
     - A Liberty view lumps at a block pin the wire that continues outside it, so a pin driven by a small buffer onto a long net reads slower in the view than flat.
     - minor
     - None in the plan.
     - ``make handoff-liberty-check`` after the release 1.4 run: setup at the first and the last scan output of each lane (``scan_out[4]``, ``[7]``, ``[8]``, ``[11]``, ``[12]``, ``[15]``, ``[16]`` and ``[19]``) differs by up to 11.7 ps at SS, the view pessimistic, at every corner; every other port agrees within 0.1 ps. On the release 1.1 rebuild only the four first outputs differed (up to 11.5 ps), and the last outputs' difference was not analysed. Three attempts are recorded in ``runs/2026-12-25-shift-margin-and-port-views.rst``.
     - Open (``signoff/pending``: ``handoff_liberty``)
