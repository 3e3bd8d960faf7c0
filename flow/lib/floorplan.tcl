# Floorplan stage: netlist, scan flops, block floorplan, taps and power grid
source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/geometry.tcl

read_views
read_verilog $build/synth.v
link_design $design_name

set swapped [scan_swap $scan_swap scan_en]
puts "scan flops: $swapped"

source flow/$::env(FLOW_BLOCK)/floorplan.tcl

read_flow_sdc
set_estimates
save_stage floorplan
