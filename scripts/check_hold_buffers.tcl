# Hold-repair report of CHECK_DB (.odb or .def), written to CHECK_REPORT: the hold buffers' share of the
# standard-cell area by class (macro pins, shift paths, north inputs, rest), and their count by domain pair
# and mode. A hold buffer is a cell that hold repair named hold*, or an HB delay cell. Its mode is shift where its
# chain ends on a scan input or scan enable, func otherwise. Prints FAIL and exits 1
# when the share reaches the limit or nothing can be counted.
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
proc is_hold_buffer {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  return [expr {[string match HB* $master] || ([regexp {^hold[0-9]+$} $name] && [string match BUF* $master])}]
}
proc passes {inst} {
  return [expr {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}]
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
proc port_domain {name} {
  foreach {pattern domain} {fp_* north xp_* north axil_* cfg_clk tx_axis_* tx_clk scan_* scan_clk} {
    if {[string match $pattern $name]} { return $domain }
  }
  return port
}

# Sinks past a hold buffer, through further buffers
proc sinks {net} {
  set found {}
  set work [list $net]
  for {set count 0} {[llength $work] && $count < 1000} {incr count} {
    set work [lassign $work net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[passes $inst]} {
        lappend work [[$inst findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Launch domains behind a hold buffer, through at most four levels of logic; north ports count as their own
proc sources {net} {
  set found {}
  set work [list [list $net 0]]
  set seen {}
  while {[llength $work]} {
    set work [lassign $work entry]
    lassign $entry net depth
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { dict set found [port_domain [$bterm getName]] 1 }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set found [clock_pin_domain [$inst findITerm CLK]] 1
      } elseif {$depth < 4} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend work [list [$input getNet] [expr {$depth + 1}]] }
        }
      }
    }
  }
  return [lsort [dict keys $found]]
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

# Every hold buffer, classified where its chain ends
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

set by_class {}
set counts {}
set pair_area {}
foreach inst $hold {
  set ends [sinks [[$inst findITerm Y] getNet]]
  set launch [sources [[$inst findITerm A] getNet]]
  set mode func
  set class rest
  set capture unclocked
  foreach end $ends {
    set target [$end getInst]
    set pin [[$end getMTerm] getName]
    if {[[$target getMaster] isBlock]} {
      set class macro
      set clocks [macro_clock_domains $target]
      set key [string index $pin 0]
      set capture [expr {[dict exists $clocks $key] ? [dict get $clocks $key] : [lindex [dict values $clocks] 0]}]
    } elseif {[$target findITerm CLK] ne "NULL"} {
      set capture [clock_pin_domain [$target findITerm CLK]]
      if {$pin in {SI SE}} { set mode shift }
    }
  }
  if {$class ne "macro"} {
    if {$mode eq "shift"} {
      set class shift
    } elseif {"north" in $launch} {
      set class north
    }
  }
  dict set by_class $class [expr {([dict exists $by_class $class] ? [dict get $by_class $class] : 0.0) + [area $inst]}]
  set pair "[join $launch ,] -> $capture"
  dict incr counts [list $pair $mode]
  dict set pair_area [list $pair $mode] [expr {([dict exists $pair_area [list $pair $mode]] ? [dict get $pair_area [list $pair $mode]] : 0.0) + [area $inst]}]
}

# Report
set report [open $::env(CHECK_REPORT) w]
puts $report "Hold-repair report of $::env(CHECK_DB), generated by scripts/check_hold_buffers.tcl"
puts $report [format "standard-cell area %.1f um2, %d hold buffers" $cell_area [llength $hold]]
puts $report ""
puts $report [format "%-8s %10s %8s %8s" class area_um2 share_pct plan_pct]
set total 0.0
dict for {class plan} $class_plan {
  set value [expr {[dict exists $by_class $class] ? [dict get $by_class $class] : 0.0}]
  set total [expr {$total + $value}]
  puts $report [format "%-8s %10.1f %8.2f %8.1f" $class $value [expr {100.0 * $value / $cell_area}] $plan]
}
set share [expr {100.0 * $total / $cell_area}]
puts $report [format "%-8s %10.1f %8.2f %8.1f" total $total $share $hold_limit_pct]
puts $report ""
puts $report [format "%-40s %-6s %7s %10s" "launch -> capture" mode buffers area_um2]
foreach key [lsort [dict keys $counts]] {
  lassign $key pair mode
  puts $report [format "%-40s %-6s %7d %10.1f" $pair $mode [dict get $counts $key] [dict get $pair_area $key]]
}
close $report
puts [format "hold buffers %d, %.1f um2, %.2f%% of %.1f um2 of standard cells (limit %.1f%%)" \
  [llength $hold] $total $share $cell_area $hold_limit_pct]
if {$share >= $hold_limit_pct} {
  puts [format "FAIL share: hold buffers take %.2f%% of the standard-cell area, at or over %.1f%%" $share $hold_limit_pct]
  exit 1
}
puts "PASS hold buffers"
