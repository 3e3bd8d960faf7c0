# Setup and hold slack by data edge at every port at CHECK_CORNER, through the flat layout (PORT_TIMING_SIDE flat)
# or through the block's late (CHECK_LIB, read as -max) and early (CHECK_LIB_EARLY, -min) views in a top (view),
# which is then held to the flat figures in PORT_TIMING_FLAT. CHECK_SDC names one or more constraint files.
source flow/lib/platform.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/corners.tcl
set side $::env(PORT_TIMING_SIDE)
set kit_corner $::env(CHECK_CORNER)
set corner [string tolower $kit_corner]
read_corner_views [list $corner $kit_corner]

if {$side eq "flat"} {
  if {[string match *.odb $::env(CHECK_DB)]} {
    read_db $::env(CHECK_DB)
  } else {
    read_verilog $::env(CHECK_DB)
    link_design $design_name
  }
} else {
  read_lef $::env(CHECK_LEF)
  read_liberty -corner $corner -max $::env(CHECK_LIB)
  read_liberty -corner $corner -min $::env(CHECK_LIB_EARLY)
  read_verilog $::env(CHECK_TOP)
  link_design ${design_name}_top
}

# Budgets count from the clock pin's edge on both sides, since a Liberty arc starts at the pin and cannot carry
# the mean register arrival that the signed-off SDC refers to
set ::clock_tree_built 0
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Both sides keep the SDC's 5% OCV. The view's arcs carry it already, so the instance is not derated again,
# as in the chip.
if {$side eq "flat" && $::env(CHECK_SPEF) ne ""} { read_spef $::env(CHECK_SPEF) }
if {$side eq "view"} {
  set_timing_derate -early -cell_delay 1.0 [get_cells u_block]
  set_timing_derate -late -cell_delay 1.0 [get_cells u_block]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] 1 }
}
set block [ord::get_db_block]
set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $clock_ports $name] || [[$block findBTerm $name] getSigType] in {POWER GROUND}} continue
  lappend ports $port
}
set figures {}
foreach port $ports {
  dict set figures [get_full_name $port] [list [get_property $port direction] [get_property $port slack_max_rise] \
    [get_property $port slack_max_fall] [get_property $port slack_min_rise] [get_property $port slack_min_fall]]
}
if {$side eq "flat"} {
  # Mean register arrival of each clock, from which the signed-off budgets count
  if {[info commands mean_clock_arrival] ne ""} {
    foreach clock [all_clocks] {
      puts [format "mean arrival %s %s %.1f ps" $kit_corner [get_name $clock] [mean_clock_arrival [get_name $clock]]]
    }
  }
}
set out [open $::env(PORT_TIMING_OUT) w]
puts $out "# Port slack at $kit_corner through the $side side (ps): setup rise, setup fall, hold rise, hold fall,\
  written by scripts/check_port_timing.tcl"
dict for {name values} $figures {
  puts $out [list $name {*}$values]
}
close $out
puts "$side timing at $kit_corner: [dict size $figures] ports written to $::env(PORT_TIMING_OUT)"
if {$side eq "flat"} exit

# Agreement with the flat run with OCV, port by port and edge by edge: setup and hold at inputs and outputs.
# A view may be at most PORT_TIMING_OPTIMISM_PS optimistic and PORT_TIMING_LIMIT_PS off either way.
set limit $::env(PORT_TIMING_LIMIT_PS)
set optimism $::env(PORT_TIMING_OPTIMISM_PS)
set excluded $::env(PORT_TIMING_EXCLUDE)
set failures 0
set compared 0
set skipped 0
set worst {}
set flat_in [open $::env(PORT_TIMING_FLAT)]
foreach line [split [string trim [read $flat_in]] \n] {
  if {[string match #* $line]} continue
  if {[catch {llength $line} count] || $count != 6} {
    puts "FAIL read: cannot parse '$line' in $::env(PORT_TIMING_FLAT)"
    exit 1
  }
  set flat [lassign $line name direction]
  set skip 0
  foreach pattern $excluded {
    if {$name eq $pattern || [string match $pattern $name]} { set skip 1 }
  }
  if {$skip} {
    incr skipped
    continue
  }
  if {![dict exists $figures $name]} {
    puts "FAIL port: $name is timed flat and is not a port of the top"
    incr failures
    continue
  }
  set view [lassign [dict get $figures $name] view_direction]
  if {$view_direction ne $direction} {
    puts "FAIL port: $name is an $direction flat and an $view_direction through the view"
    incr failures
    continue
  }
  foreach check {setup setup hold hold} edge {rise fall rise fall} flat_slack $flat view_slack $view {
    if {$flat_slack eq "INF" && $view_slack eq "INF"} continue
    if {$flat_slack eq "INF" || $view_slack eq "INF"} {
      puts "FAIL path: $direction $name has a $check path ($edge) [expr {$flat_slack eq "INF" ? "only through the view" : "only flat"}]\
        (flat $flat_slack, view $view_slack)"
      incr failures
      continue
    }
    set difference [expr {$view_slack - $flat_slack}]
    set key "$direction $check"
    if {![dict exists $worst $key]} { dict set worst $key [list $difference "$name ($edge)" $difference "$name ($edge)"] }
    lassign [dict get $worst $key] low low_name high high_name
    if {$difference < $low} { dict set worst $key [list $difference "$name ($edge)" $high $high_name] }
    if {$difference > $high} { dict set worst $key [list $low $low_name $difference "$name ($edge)"] }
    set label ""
    if {$difference > $optimism} {
      set label optimistic
    } elseif {abs($difference) > $limit} {
      set label agreement
    }
    if {$label ne ""} {
      puts [format "FAIL %s: %s %s %s (%s) slack %.1f ps through the views, %.1f ps flat with OCV (%+.1f ps)" $label \
        $direction $name $check $edge $view_slack $flat_slack $difference]
      incr failures
    }
  }
  incr compared
}
close $flat_in

foreach key {{input setup} {input hold} {output setup} {output hold}} {
  if {![dict exists $worst $key]} continue
  lassign [dict get $worst $key] low low_name high high_name
  puts [format "%s %-12s views minus flat with 5%% OCV: %+6.1f ps at %s to %+6.1f ps at %s (limits %+.1f and %.1f ps)" \
    $kit_corner $key $low $low_name $high $high_name $optimism $limit]
}
puts "$compared ports compared, $skipped left out by PORT_TIMING_EXCLUDE"
if {$compared == 0} {
  puts "FAIL ports: no port compared"
  incr failures
}
if {$failures} {
  puts "port timing check at $kit_corner: $failures failures"
  exit 1
}
puts "PASS port timing at $kit_corner: $compared ports agree with the flat run with OCV within $limit ps and at most\
  $optimism ps optimistic"
