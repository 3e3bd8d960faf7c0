# Functional ECO, routed setup: the ECO's routed database at SS in func mode with its own extracted wires, and
# each cell on a path under the setup margin one threshold flavour faster. A flavour has the same size and pins,
# so no cell moves and no wire changes. One step (ECO_STEP) a session: 'setup_extract' writes the parasitics
# and saves nothing, since extraction drops the router's patches; 'setup_swap' swaps and saves the database.
source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/corner_report.tcl
source flow/$::env(FLOW_BLOCK)/back.tcl
source flow/$::env(FLOW_BLOCK)/eco.tcl
set step $::env(ECO_STEP)
set spef $build/eco_setup.spef
set back_corners {ss SS}
read_corner_views $back_corners
read_db $build/route_eco.odb
if {$step eq "setup_extract"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}

read_spef $spef
read_mode_sdc [dict get $flow_modes func]
read_spef $spef
write_corner_report $build/reports/eco_setup_before.txt \
  "ECO timing before its routed setup swaps, func mode, SS, the ECO's extracted parasitics, 5% OCV"

# Faster flavours in order; a master outside the kit's three flavours, or barred in its faster flavour, stays
set faster {R L L SL}
set margin [dict get $route_eco_margin_ps setup]
set block [ord::get_db_block]
set swapped {}
for {set round 1} {$round <= $eco_swap_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $paths]} break
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour] || ![dict exists $faster $flavour]} continue
      set other ${base}_ASAP7_75t_[dict get $faster $flavour]
      if {[[ord::get_db] findMaster $other] eq "NULL"} continue
      # Scan flops and the kit's hold cells take every flavour here, as in the release's routed ECO
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $other]} { set barred 1 }
      }
      if {$barred && ![string match SDF* $other] && "${base}_ASAP7_75t_R" ni $hold_cells} continue
      replace_cell [$inst getName] $other
      dict set swapped [$inst getName] $other
      incr count
    }
  }
  puts [format "setup round %d: %d endpoints under %s ps, worst %.1f ps, %d cells faster" $round [llength $paths] \
    $margin [get_property [lindex $paths 0] slack] $count]
  if {!$count} break
}

set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
set report [open $build/reports/functional_eco.txt a]
puts $report [format "routed setup, func mode, SS, the ECO's extracted parasitics: %d cells one flavour faster, %d endpoints under %s ps after" \
  [dict size $swapped] [llength $paths] $margin]
close $report
write_corner_report $build/reports/eco_setup.txt \
  "ECO timing after its routed setup swaps, func mode, SS, the ECO's extracted parasitics, 5% OCV"
save_stage route_eco
