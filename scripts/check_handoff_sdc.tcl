# Port slacks of one mode's SDC at CHECK_CORNER through the hand-off netlist, read as the flow reads it (CHECK_SIDE
# flow) or as a chip team reads the hand-off SDC (handoff); compare then holds the two within CHECK_LIMIT_PS
source flow/lib/platform.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
set side $::env(CHECK_SIDE)
set failures 0

proc fail {item message} {
  puts "FAIL $item: $message"
  incr ::failures
}

if {$side eq "compare"} {
  proc read_figures {file_name} {
    set figures {}
    set figures_in [open $file_name]
    foreach line [split [string trim [read $figures_in]] \n] {
      dict set figures [lindex $line 0] [lrange $line 1 end]
    }
    close $figures_in
    return $figures
  }
  set flow [read_figures $::env(CHECK_FLOW_FIGURES)]
  set handoff [read_figures $::env(CHECK_HANDOFF_FIGURES)]
  set limit $::env(CHECK_LIMIT_PS)
  set label $::env(CHECK_LABEL)
  set worst {setup {0.0 -} hold {0.0 -}}
  set timed {setup 0 hold 0}
  dict for {name values} $flow {
    if {![dict exists $handoff $name]} {
      fail port "$name is timed with the flow SDC and missing with the hand-off SDC"
      continue
    }
    foreach check {setup hold} flow_slack [lrange $values 1 2] handoff_slack [lrange [dict get $handoff $name] 1 2] {
      if {$flow_slack eq "INF" && $handoff_slack eq "INF"} continue
      if {$flow_slack eq "INF" || $handoff_slack eq "INF"} {
        fail path "$name has a $check path only with the [expr {$flow_slack eq "INF" ? "hand-off" : "flow"}] SDC\
          (flow $flow_slack, hand-off $handoff_slack)"
        continue
      }
      dict incr timed $check
      set difference [expr {$handoff_slack - $flow_slack}]
      if {abs($difference) > abs([lindex [dict get $worst $check] 0])} { dict set worst $check [list $difference $name] }
      if {abs($difference) > $limit} {
        fail slack [format "%s %s slack %.2f ps with the hand-off SDC, %.2f ps with the flow SDC" $name $check \
          $handoff_slack $flow_slack]
      }
    }
  }
  dict for {name values} $handoff {
    if {![dict exists $flow $name]} { fail port "$name is timed with the hand-off SDC only" }
  }
  foreach check {setup hold} {
    lassign [dict get $worst $check] difference name
    puts [format "%s %-5s hand-off against flow SDC: %d ports timed, worst %+.2f ps at %s (limit %.1f ps)" $label $check \
      [dict get $timed $check] $difference $name $limit]
  }
  if {[dict get $timed setup] == 0} { fail ports "no port has a setup path" }
  if {$failures} {
    puts "hand-off SDC check $label: $failures failures"
    exit 1
  }
  puts "PASS hand-off SDC $label: every port's setup and hold slack within $limit ps of the flow SDC"
  exit
}

set sdc $::env(CHECK_SDC)
set kit_corner $::env(CHECK_CORNER)
set views_dir [file normalize $::env(CHECK_VIEWS)]
set kit_dir [file normalize $platform_dir]
proc outside {path} {
  set path [file normalize $path]
  foreach dir [list $::views_dir $::kit_dir] {
    if {[string equal -length [string length $dir/] $path $dir/]} { return 0 }
  }
  return 1
}

# Text: SDC commands and queries only, no variable, no path outside the views and the kit
if {$side eq "handoff"} {
  set sdc_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_clock_groups set_propagated_clock set_case_analysis set_driving_cell set_load set_input_transition
    set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_units}
  set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs
    all_clocks all_registers}
  set sdc_in [open $sdc]
  set lines [split [read $sdc_in] \n]
  close $sdc_in
  set command ""
  set line_number 0
  foreach line $lines {
    incr line_number
    if {$command eq ""} { set first_line $line_number }
    append command $line \n
    if {![info complete $command]} continue
    set text [string trim $command]
    set command ""
    if {$text eq "" || [string index $text 0] eq "#"} continue
    # Braced words are not substituted, so names such as u_egress.status\[399\]$_DFFE_PP_ stay out of the scan
    set bare [regsub -all {\\.} $text ""]
    while {[regsub -all {\{[^\{\}]*\}} $bare " " bare]} {}
    set verbs [lindex [regexp -inline {^\s*(\S+)} $bare] 1]
    foreach {whole verb} [regexp -all -inline {\[\s*(\S+)} $bare] { lappend verbs [string trimright $verb \]] }
    set first 1
    foreach verb $verbs {
      if {($first && $verb ni $sdc_commands) || (!$first && $verb ni $sdc_queries)} {
        fail command "line $first_line: '$verb' is not an SDC [expr {$first ? "command" : "object query"}]"
      }
      set first 0
    }
    foreach {whole name} [regexp -all -inline {\$\{?((?:::)?\w+)} $bare] {
      fail variable "line $first_line: \$$name"
    }
    foreach {whole path} [regexp -all -inline {(?:^|[\s\{"])((?:/|~/|\.\.?/)[^\s\}\]"]*)} $text] {
      if {[outside $path]} { fail path "line $first_line: $path is outside the views and the kit" }
    }
  }
}

# Session: hand-off netlist and parasitics with the kit's and the macros' views at one corner
source flow/lib/corners.tcl
read_corner_views [list [string tolower $kit_corner] $kit_corner]
read_verilog $::env(CHECK_NETLIST)
link_design $design_name
set spef $::env(CHECK_SPEF)
if {$spef ne ""} { read_spef $spef }

# Every file that the SDC reads, and every proc or namespace that it leaves behind
set files_read {}
rename ::source ::check_source
rename ::open ::check_open
proc ::source {args} {
  lappend ::files_read [lindex $args end]
  uplevel 1 [list ::check_source {*}$args]
}
proc ::open {args} {
  lappend ::files_read [lindex $args 0]
  uplevel 1 [list ::check_open {*}$args]
}
set procs_before [info procs ::*]
set namespaces_before [namespace children ::]

# The flow reads its SDC with the trees built; a hand-off SDC must need no such switch
if {$side eq "flow"} { set ::clock_tree_built 1 }
puts "reading $sdc"
read_sdc $sdc
puts "read $sdc"
rename ::source {}
rename ::open {}
rename ::check_source ::source
rename ::check_open ::open
if {$spef ne ""} { read_spef $spef }

if {$side eq "handoff"} {
  foreach file_name $files_read {
    if {[outside $file_name]} { fail read "the SDC read $file_name" }
  }
  foreach name {::at_mean_arrival ::mean_clock_arrival} {
    if {[info commands $name] ne ""} { fail signoff "$name from the sign-off installation exists after the read" }
  }
  foreach name [info procs ::*] {
    if {$name ni $procs_before} { fail proc "the SDC defined $name" }
  }
  foreach name [namespace children ::] {
    if {$name ni $namespaces_before} { fail proc "the SDC defined namespace $name" }
  }
} else {
  foreach {key pin} [array get ::clock_arrival::chosen] {
    lassign [split $key ,] clock name
    set mean [mean_clock_arrival $clock]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock [string tolower $kit_corner]]
    puts [format "flow reference %s %s %s %.2f ps, mean %.2f ps" $kit_corner $clock $name [sta::time_sta_ui $arrival] $mean]
  }
}

set figures_out [open $::env(CHECK_OUT) w]
set ports [get_ports *]
foreach port $ports {
  puts $figures_out [list [get_full_name $port] [get_property $port direction] [get_property $port slack_max] \
    [get_property $port slack_min]]
}
close $figures_out
puts "$side SDC at $kit_corner: [llength $ports] ports written to $::env(CHECK_OUT)"
if {$failures} {
  puts "$side SDC $sdc: $failures failures"
  exit 1
}
