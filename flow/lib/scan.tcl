# Scan insertion by odb: flop swap after floorplan, chain stitching after global placement

# Swap each plain flop for its scan twin. ASAP7 has no pin-compatible master, so the scan flop is
# made beside the old one and takes over its connections. SDFHx1 has QN like DFFHQNx1, so polarity holds.
# A tie cell left driving only its own net after the port has moved is removed with the net, so
# that the written netlist has one driver on each scan output
proc scan_drop_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {![string match "TIE*" [[[$iterm getInst] getMaster] getName]]} return
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

proc scan_swap {pairs enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findNet $enable_port]
  if {$enable eq "NULL"} { error "scan enable net $enable_port not found" }
  set twins {}
  foreach {plain scan} $pairs {
    set master [$db findMaster ${scan}_ASAP7_75t_R]
    if {$master eq "NULL"} { error "scan master $scan not found" }
    dict set twins ${plain}_ASAP7_75t_R $master
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $twins $old_master]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set placement [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [dict get $twins $old_master] $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $enable
    if {$placement ne "NONE"} {
      $twin setOrient $orient
      $twin setLocation {*}$location
      $twin setPlacementStatus $placement
    }
    incr swapped
  }
  return $swapped
}

# Functional clock domain of a register: the clock multiplexer or port its clock pin traces back to,
# through buffers, inverters and clock gates
proc clock_domain {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return unclocked }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq "NULL"} { return undriven }
    set source [$driver getInst]
    if {[regexp {^(u_[a-z]+_clock_mux)\.} [$source getName] -> mux]} { return $mux }
    set master [[$source getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$source findITerm A]
    } elseif {[regexp {^ICG} $master]} {
      set iterm [$source findITerm CLK]
    } else {
      return "logic:[$source getName]"
    }
  }
  return deep
}

# A register whose data input comes straight from a register of another domain is a synchronizer's first stage
proc first_stage {inst domains} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set source [$iterm getInst]
    if {[dict exists $domains [$source getName]] && [dict get $domains [$source getName]] ne [dict get $domains [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Stitch the scan flops into count chains of equal length by location. Domains follow each other in
# domain_order, and each column band is walked up and down in turn, so neighbours in a chain are neighbours
# on the die. Where a chain passes into another domain a lockup latch, clocked like the last register
# before it, holds the data for half a cycle.
proc scan_stitch {count domain_order band_width report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

  set domains {}
  set members {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_domain $inst]
    if {$domain ni $domain_order} { error "scan flop [$inst getName] is clocked from $domain" }
    dict set domains [$inst getName] $domain
    dict lappend members $domain $inst
  }

  set ordered {}
  foreach domain $domain_order {
    if {![dict exists $members $domain]} continue
    set keyed {}
    foreach inst [dict get $members $domain] {
      lassign [$inst getLocation] x y
      set band [expr {int($x / ($band_width * $dbu))}]
      set along [expr {$band % 2 ? -$y : $y}]
      lappend keyed [list $band $along $x $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -integer -index 2 $keyed]]] {
      lappend ordered [lindex $entry 3]
    }
  }

  set total [llength $ordered]
  if {$total < $count} { error "only $total scan flops for $count chains" }
  set report [open $report_file w]
  puts $report "# chain length latches domains first last"
  set start 0
  set latches 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    set cells [lrange $ordered $start [expr {$end - 1}]]
    set start $end

    # No chain ends on a synchronizer's first stage: swap it with an earlier ordinary register
    set last [expr {[llength $cells] - 1}]
    if {[first_stage [lindex $cells $last] $domains]} {
      for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $cells $index] $domains]} {
          set swap [lindex $cells $index]
          lset cells $index [lindex $cells $last]
          lset cells $last $swap
          break
        }
      }
    }

    set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_domain ""
    set previous_inst ""
    set chain_latches 0
    set chain_domains {}
    foreach inst $cells {
      set domain [dict get $domains [$inst getName]]
      if {$previous_domain ne "" && $domain ne $previous_domain} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$chain_latches"]
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm D] connect $previous_net
        set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${chain_latches}_q"]
        [$latch findITerm Q] connect $latch_net
        $latch setLocation {*}[$previous_inst getLocation]
        $latch setPlacementStatus PLACED
        set previous_net $latch_net
        incr chain_latches
      }
      if {$domain ni $chain_domains} { lappend chain_domains $domain }
      [$inst findITerm SI] connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous_net
      }
      set previous_domain $domain
      set previous_inst $inst
    }

    # The RTL ties scan_out low until now; the port moves onto the last register's output
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous_net
    scan_drop_tie $tie_net
    incr latches $chain_latches
    puts $report "$chain [llength $cells] $chain_latches [join $chain_domains ,] [[lindex $cells 0] getName] [[lindex $cells end] getName]"
  }
  close $report
  return [list $total $latches]
}
