# Global placement stage: timing-driven placement, then scan chains by location
source flow/lib/common.tcl
source flow/lib/scan.tcl
load_stage floorplan
read_flow_sdc
set_dont_use $dont_use

global_placement -timing_driven -density $place_density

lassign [scan_stitch $scan_chains $scan_domains $scan_band_width $build/reports/scan_chains.txt] flops latches
puts "scan: $flops flops in $scan_chains chains, $latches lockup latches"

# Repair buffers from timing-driven placement and the lockup latches join the supplies
global_connect

save_stage global_place
