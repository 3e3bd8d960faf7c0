# Insertion delay and skew of each functional clock tree, every sink counted (macro clock pins too), and the
# core/cfg skew at the registers that cross between them. One corner a session: CHECK_DB (.odb or .def),
# CHECK_SDC, CHECK_CORNER (SS, TT or FF), optional CHECK_SPEF. Prints one FAIL line per miss and exits 1 on any.
source flow/lib/platform.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/corners.tcl
set failures {}
proc fail {item message} {
  global failures
  lappend failures "$item $message"
}

# Design at one corner
set corner $::env(CHECK_CORNER)
read_corner_views [list [string tolower $corner] $corner]
if {[string match *.def $::env(CHECK_DB)]} {
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
read_mode_sdc $::env(CHECK_SDC)
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

# Rising arrival at every clock sink, midway between early and late, by clock
set functional_clocks {core_clk cfg_clk tx_clk}
proc arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}
set sinks {}
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_register_clock]} continue
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {$name ni $functional_clocks} continue
    dict lappend sinks $name [list [get_full_name $pin] [arrival $pin]]
  }
}

puts [format "%-8s %-8s %7s %12s %12s %9s" corner clock sinks insertion_ps earliest_ps skew_ps]
foreach name $functional_clocks {
  if {![dict exists $sinks $name]} {
    fail $name "has no clock sinks"
    continue
  }
  set arrivals [lsort -real -index 1 [dict get $sinks $name]]
  lassign [lindex $arrivals 0] first_pin earliest
  lassign [lindex $arrivals end] last_pin latest
  set skew [expr {$latest - $earliest}]
  puts [format "%-8s %-8s %7d %12.1f %12.1f %9.1f" $corner $name [llength $arrivals] $latest $earliest $skew]
  if {$latest > $insertion_target_ps} {
    fail insertion "$name $corner: [format %.1f $latest] ps at $last_pin, over $insertion_target_ps"
  }
  if {$skew > $skew_target_ps} {
    fail skew "$name $corner: [format %.1f $skew] ps from $first_pin to $last_pin, over $skew_target_ps"
  }
}

# core/cfg crossing registers: both ends of every path between the two clocks
set ends {}
foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    foreach end {startpoint endpoint} {
      set pin [get_property $path $end]
      if {![get_property $pin is_port]} { dict set ends [get_full_name [get_cells -of_objects $pin]] 1 }
    }
  }
}
# Arrivals only once every path is read: a query that retimes the design frees the paths
set crossing {}
foreach cell [dict keys $ends] {
  foreach clock_pin [get_pins -of_objects [get_cells $cell] -filter "is_register_clock"] {
    dict set crossing [get_full_name $clock_pin] [arrival $clock_pin]
  }
}
if {[dict size $crossing] == 0} {
  fail crossing "no registers found between core_clk and cfg_clk"
} else {
  set arrivals [lsort -real -stride 2 -index 1 $crossing]
  set skew [expr {[lindex $arrivals end] - [lindex $arrivals 1]}]
  puts [format "%-8s %-8s %7d %12.1f %12.1f %9.1f" $corner core/cfg [dict size $crossing] \
    [lindex $arrivals end] [lindex $arrivals 1] $skew]
  if {$skew > $skew_target_ps} {
    fail crossing "core/cfg $corner: [format %.1f $skew] ps from [lindex $arrivals 0] to [lindex $arrivals end-1], over $skew_target_ps"
  }
}

# Every register clock pin within reach of the cell that drives its net
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set far 0
set farthest {0.0 none}
foreach pin [get_pins -hierarchical */CLK] {
  if {![get_property $pin is_register_clock]} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set driver [$other getInst] }
  }
  if {$driver eq ""} continue
  set sink_box [[$iterm getInst] getBBox]
  set driver_box [$driver getBBox]
  set distance [expr {(abs(([$sink_box xMin] + [$sink_box xMax]) - ([$driver_box xMin] + [$driver_box xMax]))
    + abs(([$sink_box yMin] + [$sink_box yMax]) - ([$driver_box yMin] + [$driver_box yMax]))) / 2.0 / $dbu}]
  if {$distance > [lindex $farthest 0]} { set farthest [list $distance [get_full_name $pin] [$driver getName]] }
  if {$distance > $clock_sink_reach_um} {
    incr far
    puts [format "far sink %s %.1f um from %s" [get_full_name $pin] $distance [$driver getName]]
  }
}
puts [format "%-8s clock sinks over %.0f um from their driver: %d, farthest %.1f um (%s)" $corner $clock_sink_reach_um \
  $far {*}[lrange $farthest 0 1]]
if {$far} {
  fail reach "$far clock sinks farther than $clock_sink_reach_um um from their driver, up to [format %.1f [lindex $farthest 0]] um at [lindex $farthest 1]"
}

foreach failure $failures { puts "FAIL $failure" }
puts "clock tree check $corner: [llength $failures] failures"
exit [expr {[llength $failures] ? 1 : 0}]
