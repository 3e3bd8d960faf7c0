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

# Starting utilization as the floorplan check measures it: standard cells over the core less the
# macros and every blockage, merged on a 0.27 um raster
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set obstructions [$block getBlockages]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend obstructions $inst }
}
set blocked {}
foreach object $obstructions {
  set box [$object getBBox]
  lappend blocked [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set step 0.27
set rows [expr {int(ceil(([$core yMax] - [$core yMin]) / $dbu / $step))}]
set placeable_area 0.0
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$core_y0 + ($row + 0.5) * $step}]
  set spans {}
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$y > $y0 && $y < $y1} { lappend spans [list $x0 $x1] }
  }
  set covered 0.0
  set reach $core_x0
  foreach span [lsort -real -index 0 $spans] {
    lassign $span x0 x1
    set x0 [expr {max($x0, $reach)}]
    set x1 [expr {min($x1, $core_x1)}]
    if {$x1 > $x0} {
      set covered [expr {$covered + $x1 - $x0}]
      set reach $x1
    }
  }
  set placeable_area [expr {$placeable_area + ($core_x1 - $core_x0 - $covered) * $step}]
}
set cell_area [std_cell_area]
set utilization [expr {100.0 * $cell_area / $placeable_area}]

# The outline is fixed, so a netlist that needs more than the target utilization is reported, not fitted
set figures [open $build/reports/floorplan.txt a]
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "placeable_area_um2 %.1f" $placeable_area]
puts $figures [format "utilization %.1f%%" $utilization]
if {$utilization > 100.0 * $target_utilization} {
  set finding [format "WARNING outline: the netlist needs %.1f%% utilization in the fixed core, over the %.0f%% target" \
    $utilization [expr {100.0 * $target_utilization}]]
  puts $figures $finding
  puts $finding
}
close $figures

read_flow_sdc
set_estimates
save_stage floorplan
