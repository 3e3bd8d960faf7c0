# Scan chain description of SCAN_DB (.odb), traced from each scan_in port to its scan_out port, written to SCAN_CHAINS
set database $::env(SCAN_DB)
set output $::env(SCAN_CHAINS)
read_db $database
set block [ord::get_db_block]
set design [$block getName]

proc stop {message} {
  puts "FAIL trace: $message"
  exit 1
}

# Clock source of a register or latch: the clock multiplexer that its CLK pin traces back to, through
# buffers, inverters and clock gates. Returns the multiplexer or port and whether the clock is inverted.
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return [list unclocked $inverted] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted] }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq "NULL"} { return [list undriven $inverted] }
    set source [$driver getInst]
    if {[regexp {^(u_[a-z]+_clock_mux)\.} [$source getName] -> mux]} { return [list $mux $inverted] }
    set master [[$source getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set iterm [$source findITerm A]
    } elseif {[regexp {^INV} $master]} {
      set iterm [$source findITerm A]
      set inverted [expr {!$inverted}]
    } elseif {[regexp {^ICG} $master]} {
      set iterm [$source findITerm CLK]
    } else {
      return [list "logic:[$source getName]" $inverted]
    }
  }
  return [list deep $inverted]
}

# Input port behind a net, through buffers and inverters
proc port_behind {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Functional clock of each multiplexer: the one clock port among its inputs that is neither scan_clk nor test_mode
set mux_clocks {}
foreach inst [$block getInsts] {
  if {![regexp {^(u_[a-z]+_clock_mux)\.} [$inst getName] -> mux]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set port [port_behind [$iterm getNet]]
    if {$port ne "" && $port ni {scan_clk test_mode} && ![dict exists $mux_clocks $mux]} {
      dict set mux_clocks $mux $port
    }
  }
}

# Clock nets have thousands of sinks, so each is traced once
set clock_nets {}
proc domain_of {inst} {
  global mux_clocks clock_nets
  set net [[$inst findITerm CLK] getNet]
  set key [expr {$net eq "NULL" ? "" : [$net getName]}]
  if {![dict exists $clock_nets $key]} { dict set clock_nets $key [clock_source $inst] }
  lassign [dict get $clock_nets $key] source inverted
  set domain [expr {[dict exists $mux_clocks $source] ? [dict get $mux_clocks $source] : $source}]
  return [list $domain [expr {$inverted ? "fall" : "rise"}]]
}

# Next chain element on a net: the scan input of a scan flop, the data input of a lockup latch or a
# scan_out port, searched through the buffers and inverters that repair puts on chain nets. Exactly one
# must be found. Returns the element (iterm or bterm) and the inversion parity picked up on the way.
proc next_element {net parity} {
  set queue [list [list $net $parity]]
  set seen [list $net]
  set found {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] current current_parity
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list $bterm $current_parity] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
        lappend found [list $iterm $current_parity]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set step_parity [expr {[string match INV* $master] ? !$current_parity : $current_parity}]
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && $out ni $seen} {
          lappend seen $out
          lappend queue [list $out $step_parity]
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
if {$chain_count == 0} { stop "no scan_in ports in $design" }

set chains {}
set placed {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} { stop "scan_in\[$chain\] has no net" }
  set parity 0
  set rows {}
  set length 0
  set latches 0
  set domains {}
  set end ""
  for {set step 0} {$step < 100000} {incr step} {
    set found [next_element $net $parity]
    if {[llength $found] != 1} {
      set names {}
      foreach item $found {
        set element [lindex $item 0]
        lappend names [expr {[string match *dbBTerm* $element] ? [$element getName] : "[[$element getInst] getName]/[[$element getMTerm] getName]"}]
      }
      stop "chain $chain: [llength $found] successors after net [$net getName] ([join $names { }])"
    }
    lassign [lindex $found 0] element parity
    if {[string match *dbBTerm* $element]} {
      set end [$element getName]
      break
    }
    set inst [$element getInst]
    set name [$inst getName]
    if {[dict exists $placed $name]} { stop "chain $chain: $name is already on chain [dict get $placed $name]" }
    dict set placed $name $chain
    set master [[$inst getMaster] getName]
    lassign [domain_of $inst] domain edge
    if {$domain ni $domains} { lappend domains $domain }
    if {[string match DLL* $master]} {
      set kind latch
      set output_pin Q
      incr latches
    } else {
      set kind flop
      set output_pin QN
      set parity [expr {!$parity}]
      incr length
    }
    lappend rows [list $kind $length $name $master [[$element getMTerm] getName] $output_pin $domain $edge $parity]
    set net [[$inst findITerm $output_pin] getNet]
    if {$net eq "NULL"} { stop "chain $chain: $output_pin of $name has no net" }
  }
  if {$end ne "scan_out\[$chain\]"} { stop "chain $chain from scan_in\[$chain\] ends at '$end'" }

  # Segments: runs of flops in one domain
  set segments {}
  foreach row $rows {
    lassign $row kind position name master pin_in pin_out domain
    if {$kind ne "flop"} continue
    if {[llength $segments] && [lindex $segments end 0] eq $domain} {
      lset segments end 2 $position
    } else {
      lappend segments [list $domain $position $position]
    }
  }
  lappend chains [list $chain $end $length $latches $domains $parity $rows $segments]
}

# Description file
set stream [open $output.tmp w]
puts $stream "# format octans-scan-chains 1, generated by scripts/write_scan_chains.tcl from [file tail $database]"
puts $stream "#"
puts $stream "# Shift protocol"
puts $stream "#   test_mode  1 throughout the test. Each clock multiplexer then passes scan_clk into its functional tree,"
puts $stream "#              and the reset synchronizers hold every reset inactive, so the reset pins have no effect."
puts $stream "#   scan_en    1 to shift, 0 for a capture cycle. It also enables every clock gate."
puts $stream "#   scan_clk   the one clock of every register in test, at most 200 MHz, rising edge. scan_in is sampled"
puts $stream "#              and scan_out changes on its rising edge, with 2 ns outside the block on either side."
puts $stream "#"
puts $stream "# chain: index, scan_in port, scan_out port, length in flops, lockup latches, domains, parity."
puts $stream "# segment: a run of flops in one functional clock domain, by its first and last flop position. In shift every"
puts $stream "# domain's tree carries scan_clk, and consecutive segments are joined by a lockup latch."
puts $stream "# Each element then follows from scan_in to scan_out: kind, position (flops counted from 1, a latch"
puts $stream "# takes the position of the flop before it), instance, master, scan-in pin, output pin, functional"
puts $stream "# clock domain, active clock edge (rise, or fall for an inverted clock) and the inversion parity of"
puts $stream "# its output against scan_in. SDFHx1 has only QN, so every flop inverts; a DLLx1 lockup latch is"
puts $stream "# transparent while its clock is low and does not invert. scan_out carries the value shifted in at"
puts $stream "# scan_in exactly length cycles earlier, inverted when the chain's parity is 1."
puts $stream "# Instance names are those of the database, with brackets escaped by a backslash."
puts $stream "design $design"
puts $stream "scan_flops $scan_flops"
puts $stream "chains $chain_count"
foreach item $chains {
  lassign $item chain end length latches domains parity rows segments
  puts $stream "chain $chain scan_in\[$chain\] $end $length $latches [join $domains ,] $parity"
  foreach segment $segments {
    puts $stream [format "  segment %-8s %5d %5d" {*}$segment]
  }
  foreach row $rows {
    puts $stream [format "  %-5s %5d %-72s %-20s %-2s %-2s %-8s %-4s %d" {*}$row]
  }
  puts $stream "end $chain"
}
close $stream
file rename -force $output.tmp $output

foreach item $chains {
  lassign $item chain end length latches domains parity
  puts [format "chain %2d length %4d latches %d parity %d domains %s" $chain $length $latches $parity [join $domains ,]]
}
puts "scan chains: $chain_count chains, [tcl::mathop::+ {*}[lmap item $chains { lindex $item 2 }]] of $scan_flops scan flops, written to $output"
