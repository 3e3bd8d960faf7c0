# Detailed route stage
source flow/lib/common.tcl
source flow/$::env(FLOW_BLOCK)/back.tcl
load_stage global_route 0
set_routing_layers -signal [join $route_signal_layers -] -clock [join $clock_layers -]

# A violation report after every pass, so that a long route can be read while it runs
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $route_end_iteration \
  -verbose 1
check_antennas -report_file $build/reports/route_antennas.txt

set violations [drt::detailed_route_num_drvs]
set report [open $build/reports/route_drc.txt w]
puts $report "detailed route: $violations violations after the last iteration"
close $report
save_stage route
