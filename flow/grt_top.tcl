# The top's repair on global route, sourced by grt.tcl
#
# The top repairs outside incremental routing, in which repair_timing stopped
# with GRT-0229 (an edge usage of 65535), and then routes again in full.
repair_on_global_route
global_route -congestion_iterations 50 -congestion_report_file $reports/7_route_congestion_repair.rpt -verbose
