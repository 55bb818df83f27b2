Flow timing against sign-off on the top at e2e3aa1
==================================================

On the top built at ``e2e3aa1`` the ECO stage read its worst setup slack at
SS as +10.0 ps, while sign-off read -17.5 ps on ``prow_data[8]`` into
``u_lane3/prow_data[8]``. The ECO swaps flavours only on endpoints under
10 ps, so it never touched that path. This record compares the two timers
path by path and gives the causes.

You can repeat the comparison with ``make flow-vs-signoff``. It times the
same database twice. The flow's way loads both scenes in one session, reads
the flow's SDC and then the flow's own SPEF, as ``flow/eco.tcl`` does. The
sign-off way loads one corner, sets ``SIGNOFF_MODE=func``, reads sign-off's
SPEF before and after the SDC, and uses the lane view of that corner. The
20 worst setup paths at SS and the 20 worst hold paths at FF are taken from
the sign-off sessions, and the flow session is then asked for the same
start and end.

Causes
------

Two causes account for every difference among the worst paths, and
extraction, the lane views and the derates are not among them. The flow's after-ECO SPEF and sign-off's SS SPEF hold the
same 32,627 nets and 293,794 resistors with the same totals, and their
text differs only in the date and the filler cells in the name map. The flow
session gives the same slack on sign-off's SPEF as on its own for every
path below.

The first cause is the setup uncertainty at the lane clock pins. Without
``SIGNOFF_MODE`` the top SDC sets ``set_clock_uncertainty -hold 33`` on
``u_lane*/clk``. OpenSTA then takes the uncertainty of those pins from that
pin setting alone, and since it has no setup value, setup checks at every
lane input get 0 ps in place of 33 ps. The comparison's flow session reports the
worst path with no uncertainty line:

.. code-block:: text

            57.4    1.9 1618.9 ^ u_lane3/clk (ste_lane)
                    0.0 1618.9   clock reconvergence pessimism
                   69.4 1688.3   library setup time
   ...
                          15.5   slack (MET)

Sign-off's ``setup.rpt`` for the same path has it:

.. code-block:: text

                       0.0574    0.0019    1.6189 ^ u_lane3/clk (ste_lane)
                                -0.0330    1.5859   clock uncertainty
                                 0.0694    1.6553   library setup time
   ...
                                          -0.0175   slack (VIOLATED)

The second cause is the reference register of the port budgets.
``at_mean_arrival clk`` picks the register whose clock arrival is nearest
the mean when the SDC is read. ``flow/eco.tcl`` reads the SDC before any
SPEF, so the flow picks ``g_lane[2].u_ref_gen.count[0]$_SDFFE_PN0P_/CLK``
on unextracted clock wires. Its latency with the SPEF is 745.2 ps at SS,
against a mean of 764.2 ps over all registers (each taken midway between
early and late). Sign-off reads its SPEF
first and picks ``u_plane_merge.entries[169]$_DFFE_PP_/CLK`` at 764.4 ps.
Input budgets therefore launch 20.8 ps early in the flow at SS (9.4 ps at
FF), so every input path is that much optimistic in setup and pessimistic in
hold. The same shift should make output setup pessimistic and output hold
optimistic in the flow, but no output path is among the worst 20 and the
comparison did not time them.

Setup at SS
-----------

.. list-table::
   :header-rows: 1

   * - endpoint
     - start
     - flow (ps)
     - sign-off (ps)
     - sign-off less flow (ps)
   * - ``u_lane3/prow_data[8]``
     - ``prow_data[8]$_DFFE_PP_``
     - 15.5
     - -17.5
     - -33.0
   * - ``u_sequencer.fill_min[4]$_SDFF_PN0_/D``
     - ``fill_front[39]$_SDFFE_PP0P_``
     - 10.0
     - 10.0
     - +0.0
   * - ``u_lane3/prow_data[27]``
     - ``prow_data[27]$_DFFE_PP_``
     - 43.6
     - 10.6
     - -33.0
   * - ``u_sequencer.fill_min[3]$_SDFF_PN0_/D``
     - ``fill_front[39]$_SDFFE_PP0P_``
     - 11.6
     - 11.6
     - +0.0
   * - ``m_plane_tdata[50]$_DFFE_PP_/D``
     - ``u_plane_merge.pointer[0]$_SDFFE_PN0P_``
     - 12.3
     - 12.3
     - +0.0
   * - ``m_plane_tdata[51]$_DFFE_PP_/D``
     - ``u_plane_merge.pointer[0]$_SDFFE_PN0P_``
     - 13.0
     - 13.0
     - +0.0
   * - ``_30169_/ENA``
     - ``s_plane_tvalid``
     - 34.0
     - 13.3
     - -20.7
   * - ``m_plane_tdata[47]$_DFFE_PP_/D``
     - ``u_plane_merge.pointer[0]$_SDFFE_PN0P_``
     - 14.3
     - 14.3
     - +0.0
   * - ``u_sequencer.fill_min[5]$_SDFF_PN0_/D``
     - ``fill_front[39]$_SDFFE_PP0P_``
     - 14.6
     - 14.6
     - +0.0
   * - ``_30143_/ENA``
     - ``g_link[2].u_link_fifo.u_credits.count[2]$_SDFF_PN1_``
     - 15.5
     - 15.5
     - +0.0
   * - ``_30168_/ENA``
     - ``g_link[2].u_link_fifo.u_credits.count[2]$_SDFF_PN1_``
     - 16.3
     - 16.3
     - +0.0
   * - ``_30151_/ENA``
     - ``s_plane_tvalid``
     - 37.3
     - 16.5
     - -20.8
   * - ``_30137_/ENA``
     - ``g_link[2].u_link_fifo.u_credits.count[2]$_SDFF_PN1_``
     - 17.7
     - 17.7
     - +0.0
   * - ``_30144_/ENA``
     - ``g_link[2].u_link_fifo.u_credits.count[2]$_SDFF_PN1_``
     - 17.9
     - 17.9
     - +0.0
   * - ``u_plane_dist.up_upper$_SDFFE_PP0P_/D``
     - ``s_plane_tvalid``
     - 38.8
     - 18.1
     - -20.7
   * - ``s_left_tready$_DFF_P_/D``
     - ``rst_n``
     - 41.2
     - 20.5
     - -20.7
   * - ``s_right_tready$_DFF_P_/D``
     - ``rst_n``
     - 42.3
     - 21.6
     - -20.7
   * - ``_30195_/ENA``
     - ``g_link[2].u_link_fifo.u_credits.count[2]$_SDFF_PN1_``
     - 22.0
     - 22.0
     - +0.0
   * - ``fill_data[7]$_DFFE_PP_/D``
     - ``u_read_return.view$_SDFFE_PN0P_``
     - 22.0
     - 22.0
     - +0.0
   * - ``m_plane_tdata[48]$_DFFE_PP_/D``
     - ``u_plane_merge.pointer[0]$_SDFFE_PN0P_``
     - 23.6
     - 23.6
     - +0.0

Every difference is either the missing 33.0 ps at a lane pin or the 20.7 to
20.8 ps of an input budget. The other 13 paths agree to 0.1 ps.

Hold at FF
----------

.. list-table::
   :header-rows: 1

   * - endpoint
     - start
     - flow (ps)
     - sign-off (ps)
     - sign-off less flow (ps)
   * - ``u_right_odd.u_ram/addr_in[7]``
     - ``right_odd_address[7]$_DFFE_PP_``
     - 2.5
     - 2.5
     - +0.0
   * - ``u_right_odd.u_ram/addr_in[0]``
     - ``right_odd_address[0]$_DFFE_PP_``
     - 3.9
     - 3.9
     - +0.0
   * - ``u_right_odd.u_ram/addr_in[5]``
     - ``right_odd_address[5]$_DFFE_PP_``
     - 4.0
     - 4.0
     - +0.0
   * - ``u_right_odd.u_ram/addr_in[3]``
     - ``right_odd_address[3]$_DFFE_PP_``
     - 4.4
     - 4.4
     - +0.0
   * - ``u_right_odd.u_ram/addr_in[2]``
     - ``right_odd_address[2]$_DFFE_PP_``
     - 6.4
     - 6.4
     - +0.0
   * - ``u_right_odd.u_ram/ce_in``
     - ``right_odd_enable$_SDFF_PN0_``
     - 6.9
     - 6.9
     - +0.0
   * - ``u_right_even.u_ram/ce_in``
     - ``right_even_enable$_SDFF_PN0_``
     - 8.7
     - 8.7
     - +0.0
   * - ``u_right_odd.u_ram/we_in``
     - ``right_odd_write$_SDFF_PN0_``
     - 12.4
     - 12.4
     - +0.0
   * - ``u_plane_merge.entries[439]$_DFFE_PP_/SI``
     - ``u_plane_merge.entries[545]$_DFFE_PP_``
     - 12.8
     - 12.8
     - +0.0
   * - ``u_right_odd.u_ram/addr_in[6]``
     - ``right_odd_address[6]$_DFFE_PP_``
     - 13.8
     - 13.8
     - +0.0
   * - ``s_left_tready$_DFF_P_/D``
     - ``u_left_buffer.row[8]$_SDFFE_PP0P_``
     - 14.5
     - 14.5
     - +0.0
   * - ``u_left_even.u_ram/we_in``
     - ``left_even_write$_SDFF_PN0_``
     - 15.5
     - 15.5
     - +0.0
   * - ``u_right_even.u_ram/we_in``
     - ``right_even_write$_SDFF_PN0_``
     - 15.6
     - 15.6
     - +0.0
   * - ``u_left_even.u_ram/addr_in[3]``
     - ``left_even_address[3]$_DFFE_PP_``
     - 16.6
     - 16.6
     - +0.0
   * - ``u_left_even.u_ram/addr_in[4]``
     - ``left_even_address[4]$_DFFE_PP_``
     - 16.9
     - 16.9
     - +0.0
   * - ``u_left_odd.u_ram/we_in``
     - ``left_odd_write$_SDFF_PN0_``
     - 17.0
     - 17.0
     - +0.0
   * - ``u_left_even.u_ram/addr_in[5]``
     - ``left_even_address[5]$_DFFE_PP_``
     - 17.3
     - 17.3
     - +0.0
   * - ``u_left_even.u_ram/addr_in[2]``
     - ``left_even_address[2]$_DFFE_PP_``
     - 17.8
     - 17.8
     - +0.0
   * - ``g_link[2].u_link_fifo.read_pointer[1]$_SDFF_PN0_/SI``
     - ``g_link[2].u_link_fifo.entries[64]$_DFFE_PP_``
     - 18.1
     - 18.1
     - +0.0
   * - ``u_left_even.u_ram/addr_in[1]``
     - ``left_even_address[1]$_DFFE_PP_``
     - 18.5
     - 18.5
     - +0.0

All 20 agree. The flow's extra 25 ps of hold uncertainty at the lane clock
pins makes it pessimistic there, and no lane pin is among sign-off's 20
worst.

Breakdown of the worst paths
----------------------------

Each part is given as it adds to the slack, in ps. The flow's ``ss`` scene
uses ``ste_lane_ss`` at the lane pin, as sign-off does, so the library setup
time is the same. Launch latency, data path and capture latency are equal to
0.1 ps, so the derates agree as well.

.. list-table:: ``prow_data[8]$_DFFE_PP_`` to ``u_lane3/prow_data[8]``, setup at SS
   :header-rows: 1

   * - part
     - flow
     - flow on sign-off SPEF
     - sign-off
     - difference
   * - launch clock latency
     - -857.4
     - -857.4
     - -857.4
     - 0.0
   * - data path
     - -815.3
     - -815.3
     - -815.3
     - 0.0
   * - capture clock latency
     - +507.9
     - +507.9
     - +507.9
     - 0.0
   * - library setup time (``ste_lane_ss``)
     - +69.4
     - +69.4
     - +69.4
     - 0.0
   * - period, uncertainty and CRPR
     - +1111.0
     - +1111.0
     - +1078.0
     - -33.0
   * - slack
     - 15.5
     - 15.5
     - -17.5
     - -33.0

.. list-table:: ``right_odd_address[7]$_DFFE_PP_`` to ``u_right_odd.u_ram/addr_in[7]``, hold at FF
   :header-rows: 1

   * - part
     - flow
     - flow on sign-off SPEF
     - sign-off
     - difference
   * - launch clock latency
     - +419.3
     - +419.3
     - +419.3
     - 0.0
   * - data path
     - +152.0
     - +152.0
     - +152.0
     - 0.0
   * - capture clock latency
     - -510.8
     - -510.8
     - -510.8
     - 0.0
   * - library hold time
     - +50.0
     - +50.0
     - +50.0
     - 0.0
   * - uncertainty and CRPR
     - -8.0
     - -8.0
     - -8.0
     - 0.0
   * - slack
     - 2.5
     - 2.5
     - 2.5
     - 0.0

The worst input path, ``s_plane_tvalid`` to ``_30169_/ENA``, differs only
in its launch: the input arrives at 1354.0 ps in the flow and 1374.8 ps in
sign-off, and the slack goes from 34.0 to 13.3 ps.

The lite_clk registers
----------------------

The flow times the lite_clk registers on ``clk`` with two-cycle multicycle
paths, and sign-off times them on the generated clock. The table gives
sign-off's worst paths from and to lite_clk registers at each corner,
beside the flow's slack on the same path.

.. list-table::
   :header-rows: 1

   * - corner, check
     - path
     - clocks
     - flow (ps)
     - sign-off (ps)
   * - SS, setup
     - ``scan_in[2]`` to ``config_weights[54]$_SDFFE_PN0P_/SI``
     - clk to lite_clk
     - 136.1
     - 115.3
   * - SS, setup
     - ``s_axil_araddr[7]`` to ``s_axil_rdata[28]$_SDFFE_PN0P_/D``
     - lite_clk to lite_clk
     - 172.6
     - 239.2
   * - SS, setup
     - ``pass[2]$_SDFFE_PN0P_`` to ``s_axil_rdata[6]$_SDFFE_PN0P_/D``
     - clk to lite_clk
     - 261.5
     - 261.5
   * - SS, hold
     - ``config_dmax[4]$_SDFFE_PN0P_`` to ``config_weights[3]$_SDFFE_PN1P_/SI``
     - lite_clk to lite_clk
     - 57.9
     - 57.9
   * - SS, hold
     - ``config_width[2]$_SDFFE_PN0P_`` to ``g_lane[0].u_fill_gen.width[2]$_DFFE_PP_/D``
     - lite_clk to clk
     - 68.1
     - 68.1
   * - FF, setup
     - ``scan_in[2]`` to ``config_weights[54]$_SDFFE_PN0P_/SI``
     - clk to lite_clk
     - 266.2
     - 256.8
   * - FF, setup
     - ``s_axil_araddr[7]`` to ``s_axil_rdata[28]$_SDFFE_PN0P_/D``
     - lite_clk to lite_clk
     - 684.2
     - 737.6
   * - FF, hold
     - ``config_tau[0]$_SDFFE_PN0P_`` to ``tau[0]$_DFFE_PP_/D``
     - lite_clk to clk
     - 19.4
     - 19.4
   * - FF, hold
     - ``config_dmax[4]$_SDFFE_PN0P_`` to ``config_weights[3]$_SDFFE_PN1P_/SI``
     - lite_clk to lite_clk
     - 26.7
     - 26.7

On all 32 lite_clk paths that the comparison lists, the register-to-register
slacks agree to 0.1 ps. The AXI4-Lite inputs are 53 to 67 ps pessimistic in
the flow, because their budget counts from a ``clk`` register there. The
only optimistic one is ``scan_in[2]``, by the input budget's 20.8 ps at SS.
The multicycle approximation therefore holds, with sign-off's worst
lite_clk slack at 115.3 ps for setup and 19.4 ps for hold.

Check of the fixes
------------------

Both fixes were tried in a scratch copy of the comparison's flow session,
with no change to ``flow/`` or ``constraints/``. It added
``set_clock_uncertainty -setup 33 [get_pins u_lane*/clk]`` after the SDC,
and read the SPEF before the SDC and again after it.

.. list-table::
   :header-rows: 1

   * - figure
     - flow
     - flow with both fixes
     - sign-off
   * - worst setup at SS (ps)
     - +10.0
     - -17.5
     - -17.5
   * - ``u_lane3/prow_data[8]`` setup at SS (ps)
     - +15.5
     - -17.5
     - -17.5
   * - ``s_plane_tvalid`` to ``_30169_/ENA`` setup at SS (ps)
     - +34.0
     - +14.4
     - +13.3
   * - worst hold at SS (ps)
     - +25.0
     - +29.9
     - +29.9
   * - worst hold at FF (ps)
     - +0.1
     - +0.1
     - +2.5

The fixed flow picks ``u_plane_merge.entries[189]$_DFFE_PP_/CLK`` as the
reference, because it must suit both scenes at once. Input paths are then
1.1 to 1.2 ps optimistic at SS and 0.2 ps at FF. The flow's worst hold at SS
was an input (``s_plane_tdest[1]``), pessimistic by the early reference. The
FF hold figure differs by the flow's own 25 ps at the lane pins.

Recommendation
--------------

Remove the first cause. In the flow branch of the top SDC, set the lane clock
pins' setup uncertainty together with their hold uncertainty
(``set_clock_uncertainty -setup 33 -hold 33 [get_pins u_lane*/clk]``). Then
remove the second one in ``flow/eco.tcl`` by reading the SPEF before the SDC
and again after it, as sign-off does. Note that the SDC can't simply be read
a second time, because the port helper refuses to replace an input delay
that has a reference pin. With both fixes the table leaves at most 1.2 ps between
the flow and sign-off.

Until the first cause is removed, the ECO needs a setup margin of 33 ps on
top of its 10 ps floor, so it must treat any endpoint under 43 ps at SS as
failing. 33 ps is the largest difference in the setup table, and the input
paths' 20.8 ps lies inside it. Sign-off has 5 of the 1,704 lane input
endpoints under 43 ps and one of them under zero. The hold margin can stay at
0 ps, since the 20 hold paths agree exactly.

What was run and what was not
-----------------------------

``make flow-vs-signoff`` ran on a frozen copy of the ``e2e3aa1`` build, with
the ``COMPARE_*`` variables pointing at its ECO database, its after-ECO SPEF,
sign-off's SS and FF SPEFs and the lane views that top used. It took 1 min
50 s on 4 threads. ``make flow-vs-signoff-self-test`` passed on the same
copy: a missing SPEF and an unknown endpoint each stopped the comparison with
a non-zero status.

The sign-off session matched sign-off's own per-endpoint slacks within
0.05 ps on all 40 endpoints, and it found the same 20 worst endpoints at
each corner. Several points were not checked:

- Sign-off reads its own edited copies of the SEQ libraries, in which the
  clock gates' CLK to GCLK arcs have no ``when`` condition. The comparison reads the
  kit's originals. The agreement above covers only the listed paths.
- Both ways time ``7_eco.odb``. Sign-off times the final database, which
  adds only filler cells.
- Only the listed 40 paths and 32 lite_clk paths were compared. TT, the
  shift mode and the output ports were not.
- The fixes were tried in a scratch session on the same copy only, where the
  flow's worst setup at SS read -17.5 ps, as sign-off's did.

Fix
---

Both fixes are in ``ce2d497``: the top SDC's flow branch sets
``-setup 33 -hold 33`` on the lane clock pins, and ``flow/eco.tcl`` reads its
SPEF before and after the constraints. With the causes removed, the table
leaves at most 1.2 ps between the two timers, so the top's ECO keeps 15 ps of
setup (``TOP_ECO_SETUP_MARGIN``) and 5 ps of hold. The lite_clk registers
stay on ``clk`` with multicycle paths in the flow, since sign-off's worst
lite_clk slack is 115.3 ps for setup at SS and 19.4 ps for hold at FF. The
effect on a rebuilt top is recorded with that build.
