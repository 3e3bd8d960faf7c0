# Placement stage: electrical repair, detailed placement, setup repair and placed timing
source flow/lib/common.tcl
source flow/lib/timing_report.tcl
source flow/$::env(FLOW_BLOCK)/eco.tcl
load_stage global_place
set_dont_use $dont_use

estimate_parasitics -placement
repair_design {*}$repair_design_args
global_connect
detailed_placement {*}$detailed_place_args

estimate_parasitics -placement
write_timing_report $build/reports/place_timing_before_repair.txt "Legalized before setup repair, SS corner, placement parasitics, 5% OCV"
repair_timing -setup {*}$repair_timing_args
global_connect
detailed_placement {*}$detailed_place_args
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_timing_report $build/reports/place_timing.txt "Placed timing, SS corner, placement parasitics, 5% OCV"
report_design_area
save_stage place
