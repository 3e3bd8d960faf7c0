# Clock tree stage: trees below the clock multiplexers, cfg_clk matched to core_clk, macro clock pins
# hung on the register tree
source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/clock_tree.tcl
source flow/lib/clock_spine.tcl
source flow/$::env(FLOW_BLOCK)/back.tcl
load_corner_stage place {ss SS}
read_mode_sdc [dict get $mode_sdc func] 0
set_dont_use $dont_use

# The trees start from bare nets below the multiplexers, and the macro clock pins are left out of the
# tree builder's sinks: it would give them a tree of their own, clocked well before the registers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_centre [list [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]]
dict for {mux port} $clock_ports {
  place_beside_port $mux $port $clock_mux_flavour [expr {$mux in $clock_mux_centred ? $core_centre : {}}]
}

# A buffer beside each functional clock port, driving its multiplexer, in place of any that the port has:
# the placement's port buffer (a BUFx2 in LVT) added 17 ps to core_clk at SS. A multiplexer at the centre
# gets a larger one for the wire.
dict for {mux port} $clock_ports {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  puts "$port: [unbuffer_clock_nets [list $net]] port buffers removed"
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $site_width * $dbu)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $site_width * $dbu)}]
  set cell [expr {$mux in $clock_mux_centred ? $clock_port_buffer_far : $clock_port_buffer}]
  add_buffer $net {} $cell [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] ${port}_port
}
puts "clock gates to $clock_gate_cell: [size_clock_gates $clock_gate_cell]"
set roots [clock_mux_nets $scan_domains]
puts "clock roots [lmap net $roots { $net getName }]: [unbuffer_clock_nets $roots] buffers removed"
set macro_clocks [detach_macro_clocks $roots]

# Clock gates split into leaf drivers, a spine for the core tree, then the builder's trees below each tap
set tree_nets {}
set tap_nets {}
foreach root $roots {
  lassign [clock_loads $root] registers gates
  set gates [split_clock_gates $gates $clock_gate_bin_um $clock_gate_sinks]
  if {[dict exists $clock_spine_regions [$root getName]]} {
    set taps [build_spine $root [dict get $clock_spine_regions [$root getName]] $clock_spine_buffer]
    lappend tap_nets {*}[lmap net $taps { $net getName }]
  } else {
    set taps [list $root]
  }
  puts "[$root getName]: [llength $taps] taps, [llength $gates] clock gates"
  lappend tree_nets {*}$taps
}
clock_tree_synthesis {*}$cts_args -clk_nets [join [lmap net $tree_nets { $net getName }] " "]
puts "tap buffers that take the place of the builder's root: [merge_tree_roots $tap_nets $clock_tap_merge_um $clock_tap_fanout]"
set_propagated_clock [all_clocks]

# Sinks far from their leaf driver move to a nearer leaf of the same gate or root
close [open $build/reports/cts_sinks.txt w]
set far {}
foreach root $roots {
  lappend far {*}[move_far_sinks $root $clock_sink_reach_um $build/reports/cts_sinks.txt]
}
puts "clock sinks beyond $clock_sink_reach_um um of their driver: [llength $far]"
estimate_parasitics -placement

# Late and early leaves of the core tree
lassign $balanced_tree core_root window radius delay_cell passes
set core_root [$block findNet $core_root]
set arrivals [lsort -real [lmap pin [subtree_register_clocks $core_root] { clock_arrival $pin }]]
set middle [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts "leaf delay cells: [balance_leaves $core_root [expr {$middle + $window}] [expr {$middle - $window}] $radius \
  $delay_cell $passes $build/reports/cts_balance.txt]"

# cfg tree root delayed onto the core tree at the crossing registers
lassign $matched_trees own_root reference_root
set reference_pins {}
set own_pins {}
foreach pin [crossing_clock_pins {*}$crossing_clocks] {
  set root [[lindex [tree_ancestors [[db_iterm $pin] getNet]] end] getName]
  if {$root eq $reference_root} {
    lappend reference_pins $pin
  } elseif {$root eq $own_root} {
    lappend own_pins $pin
  }
}
match_tree_root $own_root $own_pins $reference_pins $tree_delay_cell $tree_delay_max \
  $build/reports/cts_tree_match.txt

attach_macro_clocks $macro_clocks $macro_clock_early_ps $macro_clock_radius_um $macro_clock_buffer \
  $macro_clock_buffer_ps $tree_delay_cell $macro_clock_delay_ps $build/reports/cts_macro_clocks.txt

detailed_placement
check_placement -verbose
global_connect
save_stage cts_tree
