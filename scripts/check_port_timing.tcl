# Setup and hold slack at every port at CHECK_CORNER, through the flat layout (PORT_TIMING_SIDE flat) or through the
# block's Liberty view in a top (view), which is then held to the flat figures in PORT_TIMING_FLAT
source flow/lib/platform.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/corners.tcl
set side $::env(PORT_TIMING_SIDE)
set kit_corner $::env(CHECK_CORNER)
read_corner_views [list [string tolower $kit_corner] $kit_corner]

if {$side eq "flat"} {
  if {[string match *.odb $::env(CHECK_DB)]} {
    read_db $::env(CHECK_DB)
  } else {
    read_verilog $::env(CHECK_DB)
    link_design $design_name
  }
} else {
  read_lef $::env(CHECK_LEF)
  read_liberty -corner [string tolower $kit_corner] $::env(CHECK_LIB)
  read_verilog $::env(CHECK_TOP)
  link_design ${design_name}_top
}

# Budgets count from the clock pin's edge on both sides, since a Liberty arc starts at the pin and cannot carry
# the mean register arrival that the signed-off SDC refers to
set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# The model that write_timing_model writes leaves out the SDC's derates, so the view is timed without them and the
# flat run is measured both ways: nominal, to hold the view to, and with OCV as signed off, to show what it leaves out
if {$side eq "flat" && $::env(CHECK_SPEF) ne ""} { read_spef $::env(CHECK_SPEF) }
if {$side eq "view"} { unset_timing_derate }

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
proc port_slacks {ports} {
  set figures {}
  foreach port $ports {
    dict set figures [get_full_name $port] [list [get_property $port direction] [get_property $port slack_max] \
      [get_property $port slack_min]]
  }
  return $figures
}
set figures [port_slacks $ports]
if {$side eq "flat"} {
  # Mean register arrival of each clock, from which the signed-off budgets count
  if {[info commands mean_clock_arrival] ne ""} {
    foreach clock [all_clocks] {
      puts [format "mean arrival %s %s %.1f ps" $kit_corner [get_name $clock] [mean_clock_arrival [get_name $clock]]]
    }
  }
  unset_timing_derate
  set nominal [port_slacks $ports]
  dict for {name values} $nominal {
    dict lappend figures $name {*}[lrange $values 1 2]
  }
}
set out [open $::env(PORT_TIMING_OUT) w]
dict for {name values} $figures {
  puts $out "$name $values"
}
close $out
puts "$side timing at $kit_corner: [dict size $figures] ports written to $::env(PORT_TIMING_OUT)"
if {$side eq "flat"} exit

# Agreement with the flat run, port by port: setup and hold at inputs and setup at outputs against the nominal
# figures. The view has one clock-to-output table, the longest path's, so hold at outputs is only reported.
set limit $::env(PORT_TIMING_LIMIT_PS)
set excluded $::env(PORT_TIMING_EXCLUDE)
set failures 0
set compared 0
set skipped 0
set worst {}
proc note_worst {key difference name} {
  upvar worst worst
  if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
    dict set worst $key [list $difference $name]
  }
}
set flat_in [open $::env(PORT_TIMING_FLAT)]
foreach line [split [string trim [read $flat_in]] \n] {
  if {[llength $line] != 6} {
    puts "FAIL read: cannot parse '$line' in $::env(PORT_TIMING_FLAT)"
    exit 1
  }
  lassign $line name direction ocv_setup ocv_hold nominal_setup nominal_hold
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
  lassign [dict get $figures $name] view_direction view_setup view_hold
  if {$view_direction ne $direction} {
    puts "FAIL port: $name is an $direction flat and an $view_direction through the view"
    incr failures
    continue
  }
  foreach check {setup hold} flat [list $nominal_setup $nominal_hold] ocv [list $ocv_setup $ocv_hold] \
    view [list $view_setup $view_hold] {
    if {$flat eq "INF" && $view eq "INF"} continue
    if {$flat eq "INF" || $view eq "INF"} {
      puts "FAIL path: $name has a $check path [expr {$flat eq "INF" ? "only through the view" : "only flat"}] (flat $flat, view $view)"
      incr failures
      continue
    }
    set key "$direction $check"
    note_worst "ocv $key" [expr {$view - $ocv}] $name
    if {$direction eq "output" && $check eq "hold"} {
      note_worst "reported $key" [expr {$view - $flat}] $name
      continue
    }
    set difference [expr {$view - $flat}]
    note_worst "compared $key" $difference $name
    if {abs($difference) > $limit} {
      puts [format "FAIL agreement: %s %s slack %.1f ps through the view, %.1f ps flat" $name $check $view $flat]
      incr failures
    }
  }
  incr compared
}
close $flat_in

foreach key {{input setup} {input hold} {output setup}} {
  if {![dict exists $worst "compared $key"]} continue
  lassign [dict get $worst "compared $key"] difference name
  puts [format "%s %-12s view against flat, nominal: worst %+7.1f ps at %s (limit %.1f ps)" $kit_corner $key $difference \
    $name $limit]
}
if {[dict exists $worst "reported output hold"]} {
  lassign [dict get $worst "reported output hold"] difference name
  puts [format "%s %-12s view against flat, nominal: worst %+7.1f ps at %s (not carried by the view)" $kit_corner \
    "output hold" $difference $name]
}
foreach key {{input setup} {input hold} {output setup} {output hold}} {
  if {![dict exists $worst "ocv $key"]} continue
  lassign [dict get $worst "ocv $key"] difference name
  puts [format "%s %-12s view against flat with 5%% OCV: worst %+7.1f ps at %s (OCV not carried by the view)" \
    $kit_corner $key $difference $name]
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
puts "PASS port timing at $kit_corner: $compared ports agree with the nominal flat run within $limit ps"
