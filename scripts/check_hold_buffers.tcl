# Hold-repair report of CHECK_DB (.odb or .def), written to CHECK_REPORT; fails at 8% of the standard-cell area
source flow/lib/platform.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/$::env(FLOW_BLOCK)/back.tcl
source flow/lib/clock_tree.tcl
if {[string match *.def $::env(CHECK_DB)]} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_limit_pct 8.0
set class_plan {macro 2.5 shift 3.0 north 1.0 rest 1.0}

proc area {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# A hold buffer is a cell that hold repair named hold*, or an HB delay cell
proc is_hold_buffer {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  return [expr {[string match HB* $master] || ([regexp {^hold[0-9]+$} $name] && [string match BUF* $master])}]
}
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}]
}

# Clock domain of a register or macro clock pin: the clock whose multiplexer roots its tree
set domain_of_root {}
foreach net [clock_mux_nets $scan_domains] {
  set driver [[net_driver $net] getInst]
  dict for {mux port} $clock_ports {
    if {[string first $mux. [$driver getName]] == 0} { dict set domain_of_root [$net getName] $port }
  }
}
proc clock_pin_domain {iterm} {
  global domain_of_root
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return unclocked }
  set root [[lindex [tree_ancestors [$iterm getNet]] end] getName]
  if {[dict exists $domain_of_root $root]} { return [dict get $domain_of_root $root] }
  return unclocked
}

# Clock of a port's budget
proc port_clock {name} {
  foreach {pattern clock} {fp_* core_clk xp_* core_clk axil_* cfg_clk tx_axis_* tx_clk scan_* scan_clk test_mode scan_clk} {
    if {[string match $pattern $name]} { return $clock }
  }
  return unclocked
}

# Clock domains of a macro's clock pins (clk, or wclk and rclk), by the pin name's first letter
set macro_domains {}
proc macro_clock_domains {macro} {
  global macro_domains
  set name [$macro getName]
  if {![dict exists $macro_domains $name]} {
    set clocks {}
    foreach candidate [$macro getITerms] {
      set pin [[$candidate getMTerm] getName]
      if {![string match *clk $pin] || [$candidate getNet] eq "NULL"} continue
      set domain [clock_pin_domain $candidate]
      if {$domain ne "unclocked"} { dict set clocks [string index $pin 0] $domain }
    }
    dict set macro_domains $name $clocks
  }
  return [dict get $macro_domains $name]
}

# Capture ends past a hold buffer: register and macro inputs and output ports, through at most four levels of
# logic beside buffers. Returns {end label} pairs, where the end is an iterm or a port name.
proc capture_ends {net} {
  set found {}
  set work [list [list $net 0]]
  set seen {}
  while {[llength $work] && [dict size $seen] < 4000} {
    set work [lassign $work entry]
    lassign $entry net depth
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list [$bterm getName] [port_clock [$bterm getName]]/output] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        set clocks [macro_clock_domains $inst]
        set key [string index $pin 0]
        set clock [expr {[dict exists $clocks $key] ? [dict get $clocks $key] : [lindex [dict values $clocks] 0]}]
        lappend found [list $iterm $clock/macro]
      } elseif {[is_register $inst]} {
        lappend found [list $iterm [clock_pin_domain [$inst findITerm CLK]]]
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        lappend found [list $iterm [clock_pin_domain [$inst findITerm CLK]]/gate]
      } else {
        set next [expr {[is_buffer $inst] ? $depth : $depth + 1}]
        if {$next > 4} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend work [list [$output getNet] $next] }
        }
      }
    }
  }
  return $found
}

# Launch clocks behind a hold buffer, through at most four levels of logic beside buffers. Returns the labels
# and whether a north input is among the sources. test_mode is held in every mode and launches nothing.
proc launch_clocks {net} {
  set found {}
  set north 0
  set work [list [list $net 0]]
  set seen {}
  while {[llength $work] && [dict size $seen] < 4000} {
    set work [lassign $work entry]
    lassign $entry net depth
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "test_mode"} continue
      dict set found [port_clock [$bterm getName]]/input 1
      if {[string match {[fx]p_*} [$bterm getName]]} { set north 1 }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        dict set found [lindex [dict values [macro_clock_domains $inst]] end]/macro 1
      } elseif {[is_register $inst]} {
        dict set found [clock_pin_domain [$inst findITerm CLK]] 1
      } else {
        set next [expr {[is_buffer $inst] ? $depth : $depth + 1}]
        if {$next > 4} continue
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend work [list [$input getNet] $next] }
        }
      }
    }
  }
  return [list [lsort [dict keys $found]] $north]
}

proc add {dictionary_name key value} {
  upvar $dictionary_name dictionary
  dict set dictionary $key [expr {([dict exists $dictionary $key] ? [dict get $dictionary $key] : 0.0) + $value}]
}

# Standard cells and hold buffers
set cell_area 0.0
set hold {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [area $inst]}]
  if {[is_hold_buffer $inst]} { lappend hold $inst }
}
if {$cell_area == 0.0} {
  puts "FAIL cells: no standard cells in $::env(CHECK_DB)"
  exit 1
}

# Each hold buffer by class, mode and clock pair. Its mode is shift where it ends on a scan input or scan enable.
set class_area {}
set class_count {}
set mode_area {}
set mode_count {}
set pair_area {}
set pair_count {}
foreach inst $hold {
  set ends [capture_ends [[$inst findITerm Y] getNet]]
  lassign [launch_clocks [[$inst findITerm A] getNet]] launch north
  set mode func
  set macro 0
  set captures {}
  foreach item $ends {
    lassign $item end label
    dict set captures $label 1
    if {[string match *dbITerm* $end]} {
      if {[[[$end getInst] getMaster] isBlock]} { set macro 1 }
      if {[[$end getMTerm] getName] in {SI SE}} { set mode shift }
    }
  }
  if {$macro} {
    set class macro
  } elseif {$mode eq "shift"} {
    set class shift
  } elseif {$north} {
    set class north
  } else {
    set class rest
  }
  set size [area $inst]
  add class_area $class $size
  add class_count $class 1
  add mode_area $mode $size
  add mode_count $mode 1
  set capture [lsort [dict keys $captures]]
  set key [list $mode [expr {[llength $launch] ? [join $launch ,] : "none"}] [expr {[llength $capture] ? [join $capture ,] : "none"}]]
  add pair_area $key $size
  add pair_count $key 1
}

# Report
set report [open $::env(CHECK_REPORT) w]
set total 0.0
foreach inst $hold { set total [expr {$total + [area $inst]}] }
set share [expr {100.0 * $total / $cell_area}]
puts $report "Hold-repair report of [file tail $::env(CHECK_DB)], generated by scripts/check_hold_buffers.tcl"
puts $report [format "standard-cell area %.1f um2; %d hold buffers of %.1f um2, %.2f%% of it (limit %.1f%%)" \
  $cell_area [llength $hold] $total $share $hold_limit_pct]
puts $report ""
puts $report "By class against the plan, as a share of the standard-cell area"
puts $report [format "%-8s %8s %10s %9s %8s" class buffers area_um2 share_pct plan_pct]
dict for {class plan} $class_plan {
  set value [expr {[dict exists $class_area $class] ? [dict get $class_area $class] : 0.0}]
  set count [expr {[dict exists $class_count $class] ? int([dict get $class_count $class]) : 0}]
  set class_share [expr {100.0 * $value / $cell_area}]
  set over [expr {$class_share > $plan ? "  over plan" : ""}]
  puts $report [format "%-8s %8d %10.1f %9.2f %8.1f%s" $class $count $value $class_share $plan $over]
}
puts $report [format "%-8s %8d %10.1f %9.2f %8.1f" total [llength $hold] $total $share $hold_limit_pct]
puts $report ""
puts $report "By mode"
puts $report [format "%-8s %8s %10s %9s" mode buffers area_um2 share_pct]
foreach mode {func shift} {
  set value [expr {[dict exists $mode_area $mode] ? [dict get $mode_area $mode] : 0.0}]
  set count [expr {[dict exists $mode_count $mode] ? int([dict get $mode_count $mode]) : 0}]
  puts $report [format "%-8s %8d %10.1f %9.2f" $mode $count $value [expr {100.0 * $value / $cell_area}]]
}
puts $report ""
puts $report "By launch and capture clock in each mode. A register is named by its clock; /input, /output, /macro and"
puts $report "/gate mark a port, a macro pin or a clock-gate enable. In shift every tree carries scan_clk, and the"
puts $report "clock names the tree of the register. Ends are traced through at most four levels of logic."
puts $report [format "%-6s %8s %10s  %s" mode buffers area_um2 "launch -> capture"]
foreach key [lsort [dict keys $pair_count]] {
  lassign $key mode launch capture
  puts $report [format "%-6s %8d %10.1f  %s -> %s" $mode [expr {int([dict get $pair_count $key])}] \
    [dict get $pair_area $key] $launch $capture]
}
close $report

puts [format "hold buffers %d, %.1f um2, %.2f%% of %.1f um2 of standard cells (limit %.1f%%)" \
  [llength $hold] $total $share $cell_area $hold_limit_pct]
if {$share >= $hold_limit_pct} {
  puts [format "FAIL share: hold buffers take %.2f%% of the standard-cell area, at or over %.1f%%" $share $hold_limit_pct]
  exit 1
}
puts "PASS hold buffers"
