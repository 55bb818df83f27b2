# The top's repair on global route, sourced by grt.tcl
#
# The top repairs outside incremental routing, in which repair_timing stopped
# with GRT-0229 (an edge usage of 65535), and then routes again in full.
repair_on_global_route
global_route -congestion_iterations 50 -congestion_report_file $reports/7_route_congestion_repair.rpt -verbose

# Repair slew and hold again on the new routes
# Outside incremental routing the repair estimates every net that it
# changes without a route (EST-0026, over a thousand pins), and nothing looks
# at slew once the full route has run again. At 1302ea6 the routed top then
# had 89 slew violators at this point, 117 pins over at sign-off (426.2 ps
# against 320), and a hold miss of -2.7 ps at FF into an SRAM address pin
# that was -8.4 ps at sign-off. These repairs run in an incremental session,
# which routes each net that they touch.
# Their margins are wider than the first repair's. With 5% of slew margin
# and 15 ps of hold margin here, the extracted top at 436b36c still had 31
# pins over the slew limit (358.0 ps on nets to the lanes, under 304 ps in
# this estimate) and missed hold by 3.9 ps at FF at an image input register.
global_route -start_incremental
estimate_parasitics -global_routing
report_slack global_route_rerouted
repair_design -slew_margin 25 -cap_margin 25
repair_timing -hold -hold_margin 25
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_route_congestion_slew.rpt
