# Clock tree helpers: macro clock pins, crossing registers and clock arrivals

proc db_iterm {pin_name} {
  return [sta::sta_to_db_pin [get_pins $pin_name]]
}

# A buffer named name at x y (um) between net and the given loads (all of them if none), by odb so that
# the names stay as given. Returns the buffer's output net.
proc add_buffer {net loads master_name x y name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![llength $loads]} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType [$net getSigType]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Clock pins of every macro: its inputs on the roots of the clock trees, with the net each is on
proc macro_clock_pins {root_nets} {
  set found {}
  foreach net $root_nets {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
        lappend found [list $iterm $net]
      }
    }
  }
  return $found
}

proc detach_macro_clocks {root_nets} {
  set pins [macro_clock_pins $root_nets]
  foreach entry $pins {
    [lindex $entry 0] disconnect
  }
  return $pins
}

# Rising clock arrival at a pin in ps, midway between early and late, in a session of one corner
proc clock_arrival {pin} {
  set pin [get_pins $pin]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The driver of a net, as an iterm, or NULL for a port or an undriven net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Tree nets from a leaf up to the root, through buffers and clock gates
proc tree_ancestors {net} {
  set chain [list $net]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } else {
      break
    }
    lappend chain $net
  }
  return $chain
}

# Registers that drive a macro's data inputs, through buffers and inverters (the scan flops have QN only)
proc macro_launch_registers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} break
      set source [$driver getInst]
      if {[$source findITerm CLK] ne "NULL"} {
        dict set found [$source getName] $source
        break
      }
      if {![regexp {^(BUF|INV)} [[$source getMaster] getName]]} break
      set net [[$source findITerm A] getNet]
    }
  }
  return [dict values $found]
}

# Whether a chain of tree nets passes a clock gate
proc gated {nets} {
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# Buffers of a tree below its root net, not passing a clock gate
proc tree_buffers {root_net} {
  set found {}
  set work [list $root_net]
  while {[llength $work]} {
    set work [lassign $work net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      # The tree builder's dummy loads drive nothing
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend found $inst
      lappend work $output
    }
  }
  return $found
}

# Tree buffer within radius_um of a point whose output arrival is nearest to a target, or the nearest one
proc pick_tree_net {candidates x y radius_um target} {
  global dbu
  set best ""
  set nearest ""
  foreach candidate $candidates {
    lassign $candidate buffer at
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {(abs($buffer_x - $x) + abs($buffer_y - $y)) / double($dbu)}]
    set error [expr {abs($target - $at)}]
    if {$distance <= $radius_um && ($best eq "" || $error < [lindex $best 1])} {
      set best [list $buffer $error $distance]
    }
    if {$nearest eq "" || $distance < [lindex $nearest 2]} { set nearest [list $buffer $error $distance] }
  }
  if {$best eq ""} { set best $nearest }
  return [list [[[lindex $best 0] findITerm Y] getNet] [lindex $best 2]]
}

# Hang each macro clock pin on the register tree through a buffer of its own beside the pin, since the
# pin's 25 fF would slow a leaf. The buffer's input goes on the tree net, within radius_um, whose arrival
# makes the macro lead its launch registers by early_ps; the best of three tries is kept. The tree nets
# lie about 25 ps apart, so a macro that leads by delay_ps too much then gets delay cells.
proc attach_macro_clocks {pins early_ps radius_um buffer_cell buffer_delay_ps delay_cell delay_ps report_file} {
  global dbu
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  set candidates {}
  set attached {}
  set index 0
  foreach entry $pins {
    lassign $entry iterm root_net
    set inst [$iterm getInst]
    if {![dict exists $candidates [$root_net getName]]} {
      dict set candidates [$root_net getName] [lmap buffer [tree_buffers $root_net] {
        list $buffer [clock_arrival [$buffer getName]/Y]
      }]
    }

    # Launch registers: those driving the macro's inputs, on the same root and no clock gate
    set arrivals {}
    foreach register [macro_launch_registers $inst] {
      set clock [$register findITerm CLK]
      set path [tree_ancestors [$clock getNet]]
      if {[lindex $path end] ne $root_net || [gated $path]} continue
      lappend arrivals [clock_arrival [$register getName]/CLK]
    }
    if {![llength $arrivals]} { error "no launch registers on the tree of [$inst getName]" }
    set target [expr {[mean $arrivals] - $early_ps}]

    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block $master macro_clock_$index]
    set net [odb::dbNet_create $block macro_clock_${index}_net]
    $net setSigType CLOCK
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    lassign [pick_tree_net [dict get $candidates [$root_net getName]] $x $y $radius_um [expr {$target - $buffer_delay_ps}]] \
      tree_net distance
    [$buffer findITerm A] connect $tree_net
    lappend attached [list $iterm $buffer $target $root_net $x $y]
    incr index
  }

  # Two corrections from the measured arrivals, then each buffer back on the best net seen
  set best {}
  for {set pass 0} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    foreach entry $attached {
      lassign $entry iterm buffer target root_net x y
      set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set input [[$buffer findITerm A] getNet]
      set error [expr {[clock_arrival $pin] - $target}]
      if {![dict exists $best $pin] || abs($error) < abs([lindex [dict get $best $pin] 1])} {
        dict set best $pin [list $input $error]
      }
      if {$pass == 2 || abs($error) < 5.0} continue
      set at [clock_arrival [[[net_driver $input] getInst] getName]/Y]
      lassign [pick_tree_net [dict get $candidates [$root_net getName]] $x $y $radius_um [expr {$at - $error}]] \
        tree_net distance
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $tree_net
    }
  }
  foreach entry $attached {
    lassign $entry iterm buffer
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex [dict get $best $pin] 0]
  }
  estimate_parasitics -placement

  # A macro that still leads by more than delay_ps over early_ps gets delay cells in front of its buffer
  set delays 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set changed 0
    foreach entry $attached {
      lassign $entry iterm buffer target root_net x y
      set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {$target - [clock_arrival $pin] < $delay_ps} continue
      set name macro_clock_delay_$delays
      add_buffer [[$buffer findITerm A] getNet] [list [$buffer findITerm A]] $delay_cell [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] $name
      [$block findNet ${name}_net] setSigType CLOCK
      incr delays
      incr changed
    }
    if {!$changed} break
    estimate_parasitics -placement
  }

  set report [open $report_file w]
  puts $report [format "%-36s %-34s %12s %9s %9s" pin tree_net registers_ps macro_ps early_ps]
  foreach entry $attached {
    lassign $entry iterm buffer target
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set macro [clock_arrival $pin]
    puts $report [format "%-36s %-34s %12.1f %9.1f %9.1f" $pin [[[$buffer findITerm A] getNet] getName] \
      [expr {$target + $early_ps}] $macro [expr {$target + $early_ps - $macro}]]
  }
  close $report
}

# Registers on paths between two clocks, by their clock pins
proc crossing_clock_pins {clock_a clock_b} {
  set pins {}
  foreach {from to} [list $clock_a $clock_b $clock_b $clock_a] {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
      foreach end {startpoint endpoint} {
        set pin [get_property $path $end]
        if {[get_property $pin is_port]} continue
        dict set pins [get_name [get_cells -of_objects $pin]]/CLK 1
      }
    }
  }
  return [dict keys $pins]
}

# Delay the root of a tree by a chain of buffers beside its multiplexer until its crossing registers
# are clocked with those of the reference tree
proc match_tree_root {root_net_name pins reference_pins buffer_cell max_buffers report_file} {
  set block [ord::get_db_block]
  set report [open $report_file w]
  set root_net [$block findNet $root_net_name]
  set driver [net_driver $root_net]
  lassign [[$driver getInst] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  for {set count 0} {$count <= $max_buffers} {incr count} {
    set reference [mean [lmap pin $reference_pins { clock_arrival $pin }]]
    set own [mean [lmap pin $pins { clock_arrival $pin }]]
    puts $report [format "buffers %2d  reference %7.1f ps  own %7.1f ps  difference %7.1f ps" \
      $count $reference $own [expr {$reference - $own}]]
    if {$count == 0} {
      set step 0.0
    } else {
      set step [expr {$own - $previous}]
    }
    if {$reference - $own < 0.5 * max($step, 1.0) || $count == $max_buffers} break
    add_buffer $root_net {} $buffer_cell {*}$location ${root_net_name}_delay_$count
    estimate_parasitics -placement
    set previous $own
  }
  close $report
}

# Take every plain buffer out of the clock networks below the given root nets, through clock gates, so
# that the tree builder starts from bare nets. Returns the number of buffers removed.
proc unbuffer_clock_nets {root_nets} {
  set block [ord::get_db_block]
  set removed 0
  set work $root_nets
  set seen {}
  while {[llength $work]} {
    set work [lassign $work net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set again 1
    while {$again} {
      set again 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          set gated [[$inst findITerm GCLK] getNet]
          if {$gated ne "NULL"} { lappend work $gated }
          continue
        }
        if {![string match BUF* $master]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getBTerms]]} continue
        foreach load [$output getITerms] {
          if {[$load getInst] eq $inst} continue
          $load disconnect
          $load connect $net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set again 1
        break
      }
    }
  }
  return $removed
}

# Output nets of the clock multiplexers, the roots of the functional trees
proc clock_mux_nets {muxes} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach mux $muxes {
      if {[string first $mux. $name] != 0} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[string first $mux. [[$load getInst] getName]] != 0} {
            lappend nets [$iterm getNet]
            break
          }
        }
      }
    }
  }
  return [lsort -unique $nets]
}

# Place the cells of a clock multiplexer in the row nearest its clock port, side by side from the core
# edge, and fix them there, so that the port's wire is short and the tree starts where its clock enters;
# or, given a point (um), in the row nearest that point, where its tree starts.
# The cells take the given flavour, and the one that drives the tree twice the drive.
proc place_beside_port {mux port_name flavour {point {}}} {
  global site_width
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  if {[llength $point]} {
    set pin_x [expr {round([lindex $point 0] * $dbu)}]
    set pin_y [expr {round([lindex $point 1] * $dbu)}]
  } else {
    set pin [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)
      + max(0, [$box xMin] - $pin_x) + max(0, $pin_x - [$box xMax])}]
    if {$row eq "" || $distance < [lindex $row 1]} { set row [list $candidate $distance] }
  }
  set row [lindex $row 0]
  set box [$row getBBox]
  set site [expr {round($site_width * $dbu)}]
  set cells {}
  set width 0
  foreach inst [$block getInsts] {
    if {[string first $mux. [$inst getName]] != 0} continue
    lappend cells $inst
    incr width [[$inst getMaster] getWidth]
  }
  set x [expr {min(max($pin_x, [$box xMin] + 20 * $site), [$box xMax] - $width - 20 * $site)}]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]

  # Step along the row past taps and other fixed cells
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED} && [[$inst getMaster] getType] eq "CORE"} continue
    set cell [$inst getBBox]
    if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
    lappend fixed [list [$cell xMin] [$cell xMax]]
  }
  for {set step 0} {$step < 1000} {incr step} {
    set clear 1
    foreach span $fixed {
      if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} { set clear 0; break }
    }
    if {$clear} break
    set x [expr {$x + ($pin_x > ([$box xMin] + [$box xMax]) / 2 ? -$site : $site)}]
  }
  foreach inst $cells {
    set name [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_$flavour]
    # The cell that drives the tree root takes twice the drive
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }] 0]
    if {$output ne "" && $output ne "NULL" && [llength [$output getITerms]] > 1 && [regsub {x1_} $name {x2_} bigger]} {
      if {[[ord::get_db] findMaster $bigger] ne "NULL"} { set name $bigger }
    }
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL"} { $inst swapMaster $master }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

# Every clock gate to one master: the RTL's ICGx1 in RVT is slow into a subtree of hundreds of registers
proc size_clock_gates {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster $master
      incr count
    }
  }
  return $count
}

# Register clock pins below a root net, through buffers and clock gates, at most limit of them
proc root_sinks {root_net limit} {
  set found {}
  set work [list $root_net]
  while {[llength $work] && [llength $found] < $limit} {
    set work [lassign $work net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|ICG)} $master]} {
        set output [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? [$pin getNet] : [continue]} }] 0]
        if {$output ne "" && $output ne "NULL"} { lappend work $output }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found [$inst getName]/CLK
      }
    }
  }
  return $found
}

# scan_clk reaches the three multiplexers from one port: a root buffer beside the port, then a chain of
# repeaters every repeat_um to each multiplexer's scan input, so that no branch is one long bare wire
proc distribute_scan_clock {port_name muxes buffer_cell repeat_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pin [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set root_x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 2000) / double($dbu)}]
  set root_y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000) / double($dbu)}]
  set root [add_buffer [$block findNet $port_name] {} $buffer_cell $root_x $root_y ${port_name}_root]
  set index 0
  foreach mux $muxes {
    foreach iterm [$root getITerms] {
      if {![$iterm isInputSignal] || [string first $mux. [[$iterm getInst] getName]] != 0} continue
      lassign [$iterm getAvgXY] found x y
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
      # Repeaters from the multiplexer back towards the root, along y then x
      set load $iterm
      set length [expr {abs($x - $root_x) + abs($y - $root_y)}]
      set steps [expr {max(1, int(ceil($length / $repeat_um)))}]
      for {set step 0} {$step < $steps} {incr step} {
        set along [expr {$step * $repeat_um}]
        if {$along <= abs($y - $root_y)} {
          set point [list $x [expr {$y + ($root_y > $y ? $along : -$along)}]]
        } else {
          set rest [expr {$along - abs($y - $root_y)}]
          set point [list [expr {$x + ($root_x > $x ? $rest : -$rest)}] $root_y]
        }
        set name ${port_name}_repeat_$index
        add_buffer $root [list $load] $buffer_cell {*}$point $name
        set load [[$block findInst $name] findITerm A]
        incr index
      }
    }
  }
}

# A port net whose loads sit in a few far-apart groups: a root buffer beside the port, then a chain of
# repeaters to each group, whose last repeater drives the group's loads. Each group is a list of instance
# name prefixes. Returns the number of buffers added.
proc distribute_port_net {port_name groups buffer_cell repeat_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pin [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set root_x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 2000) / double($dbu)}]
  set root_y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000) / double($dbu)}]
  set root [add_buffer [$block findNet $port_name] {} $buffer_cell $root_x $root_y ${port_name}_root]
  set added 1
  set index 0
  foreach group $groups {
    set loads {}
    foreach iterm [$root getITerms] {
      if {![$iterm isInputSignal]} continue
      foreach prefix $group {
        if {[string first $prefix. [[$iterm getInst] getName]] == 0} { lappend loads $iterm; break }
      }
    }
    if {![llength $loads]} continue
    lassign [[lindex $loads 0] getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    # Repeaters from the group back towards the root, along y then x
    set length [expr {abs($x - $root_x) + abs($y - $root_y)}]
    set steps [expr {max(1, int(ceil($length / $repeat_um)))}]
    for {set step 0} {$step < $steps} {incr step} {
      set along [expr {$step * $repeat_um}]
      if {$along <= abs($y - $root_y)} {
        set point [list $x [expr {$y + ($root_y > $y ? $along : -$along)}]]
      } else {
        set rest [expr {$along - abs($y - $root_y)}]
        set point [list [expr {$x + ($root_x > $x ? $rest : -$rest)}] $root_y]
      }
      set name ${port_name}_repeat_$index
      add_buffer $root $loads $buffer_cell {*}$point $name
      set loads [list [[$block findInst $name] findITerm A]]
      incr index
      incr added
    }
  }
  return $added
}

# Clock buffers below a root net, through clock gates, each with the gate (or root) whose branch it is on
proc branch_buffers {root_net} {
  set found {}
  set work [list [list $root_net [$root_net getName]]]
  while {[llength $work]} {
    set work [lassign $work item]
    lassign $item net branch
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend found [list $inst $branch]
        lappend work [list $output $branch]
      } elseif {[string match ICG* $master]} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} { lappend work [list $output [$inst getName]] }
      }
    }
  }
  return $found
}

# Register clock pins on a net, by name
proc net_register_clocks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins [[$iterm getInst] getName]/CLK
    }
  }
  return $pins
}

# Register clock pins below a tree net, through buffers and clock gates
proc subtree_register_clocks {net} {
  set pins {}
  set work [list $net]
  while {[llength $work]} {
    set work [lassign $work net]
    lappend pins {*}[net_register_clocks $net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$output ne "NULL"} { lappend work $output }
    }
  }
  return $pins
}

# Clock gates below a root net, each with the gate (or root) whose branch it is on
proc branch_gates {root_net} {
  set found {}
  set work [list [list $root_net [$root_net getName]]]
  while {[llength $work]} {
    set work [lassign $work item]
    lassign $item net branch
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend work [list $output $branch] }
      } elseif {[string match ICG* $master]} {
        lappend found [list $inst $branch]
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} { lappend work [list $output [$inst getName]] }
      }
    }
  }
  return $found
}

# Buffer of a branch within radius_um of x y whose output arrival lies at or below target, nearest the target
proc earlier_buffer {outputs branch exclude x y radius_um target taken} {
  global dbu
  set best ""
  dict for {name candidate} $outputs {
    lassign $candidate inst candidate_branch at
    if {$candidate_branch ne $branch || $name in $exclude || [string match macro_clock_* $name] || [string match leaf_delay_* $name]} continue
    if {$at > $target || ([dict exists $taken $name] && [dict get $taken $name] >= 2)} continue
    lassign [$inst getLocation] cx cy
    set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
    if {$distance > $radius_um} continue
    set score [expr {$target - $at + 0.3 * $distance}]
    if {$best eq "" || $score < [lindex $best 1]} { set best [list $inst $score] }
  }
  return [lindex $best 0]
}

# The tree builder balances by levels and leaves the far ends of a long, flat core late. Clock gates and
# then leaf buffers whose registers are clocked after late_ps move onto an earlier buffer of their own
# branch within radius_um; leaf buffers whose registers are all clocked before early_ps get a delay cell.
# The passes after the one with the least spread of the registers' arrivals (lateness past late_ps counting
# twice) are undone.
proc balance_leaves {root_net late_ps early_ps radius_um delay_cell passes report_file} {
  global dbu
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $report_file w]
  puts $report [format "%-5s %-40s %-8s %9s %9s  %s" pass node action first_ps last_ps "new driver"]
  set added 0
  estimate_parasitics -placement
  set best_score [tree_score $root_net $late_ps]
  set best_pass 0
  set passes_undo {}
  puts $report [format "start score %.1f" $best_score]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    set outputs {}
    set nodes {}
    foreach entry [branch_buffers $root_net] {
      lassign $entry inst branch
      dict set outputs [$inst getName] [list $inst $branch [clock_arrival [$inst getName]/Y]]
      if {[llength [net_register_clocks [[$inst findITerm Y] getNet]]]} {
        lappend nodes [list $inst $branch A Y]
      }
    }
    set nodes [concat [lmap entry [branch_gates $root_net] { list {*}$entry CLK GCLK }] $nodes]
    set taken {}
    set changed 0
    set undo {}
    foreach entry $nodes {
      lassign $entry node branch input_pin output_pin
      set registers [subtree_register_clocks [[$node findITerm $output_pin] getNet]]
      if {![llength $registers]} continue
      set arrivals [lsort -real [lmap pin $registers { clock_arrival $pin }]]
      set first [lindex $arrivals 0]
      set last [lindex $arrivals end]
      lassign [$node getLocation] x y
      set input [[$node findITerm $input_pin] getNet]
      set driver [net_driver $input]
      if {$driver eq "NULL"} continue
      set driver_at [clock_arrival [[$driver getInst] getName]/Y]
      if {$last > $late_ps} {
        set target [expr {$driver_at - ($last - $late_ps) - 3.0}]
        if {$first - ($last - $late_ps) < $early_ps} {
          puts $report [format "%-5d %-40s %-8s %9.1f %9.1f  %s" $pass [$node getName] late $first $last "too wide to move"]
          continue
        }
        set new_driver [earlier_buffer $outputs $branch [list [$node getName] [[$driver getInst] getName]] \
          $x $y $radius_um $target $taken]
        if {$new_driver eq ""} {
          puts $report [format "%-5d %-40s %-8s %9.1f %9.1f  %s" $pass [$node getName] late $first $last "none within reach"]
          continue
        }
        dict incr taken [$new_driver getName]
        lappend undo [list move [$node findITerm $input_pin] $input]
        [$node findITerm $input_pin] disconnect
        [$node findITerm $input_pin] connect [[$new_driver findITerm Y] getNet]
        puts $report [format "%-5d %-40s %-8s %9.1f %9.1f  %s" $pass [$node getName] moved $first $last [$new_driver getName]]
        incr changed
      } elseif {$input_pin eq "A" && $last < $early_ps} {
        set name leaf_delay_${added}
        add_buffer $input [list [$node findITerm A]] $delay_cell [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $name
        [$block findNet ${name}_net] setSigType CLOCK
        lappend undo [list delay [$node findITerm A] $input $name]
        puts $report [format "%-5d %-40s %-8s %9.1f %9.1f  %s" $pass [$node getName] delayed $first $last $name]
        incr added
        incr changed
      }
    }
    if {!$changed} break
    estimate_parasitics -placement
    set score [tree_score $root_net $late_ps]
    puts $report [format "pass %d score %.1f" $pass $score]
    lappend passes_undo $undo
    if {$score < $best_score} {
      set best_score $score
      set best_pass $pass
    }
  }

  # Back to the pass with the best score
  for {set pass [llength $passes_undo]} {$pass > $best_pass} {incr pass -1} {
    foreach action [lreverse [lindex $passes_undo [expr {$pass - 1}]]] {
      lassign $action kind iterm net name
      $iterm disconnect
      $iterm connect $net
      if {$kind eq "delay"} {
        set output [$block findNet ${name}_net]
        odb::dbInst_destroy [$block findInst $name]
        odb::dbNet_destroy $output
        incr added -1
      }
    }
    puts $report "pass $pass undone"
  }
  estimate_parasitics -placement
  close $report
  return $added
}

# Spread of the register arrivals below a root, plus twice their lateness past late_ps
proc tree_score {root_net late_ps} {
  set arrivals [lsort -real [lmap pin [subtree_register_clocks $root_net] { clock_arrival $pin }]]
  set first [lindex $arrivals 0]
  set last [lindex $arrivals end]
  return [expr {$last - $first + 2.0 * max(0.0, $last - $late_ps)}]
}
