# Functional ECO on a copy of the release's final database, one step (ECO_STEP) a session:
# 'netlist' copies the patched RTL's fan-in cones (FLOW_ECO_CONES, from flow/lib/eco_cones.py) into the
# database, buffers the new input ports, removes the gates left driving nothing, places the new cells beside
# their neighbours with every other cell locked and puts the new registers on a scan chain of their domain;
# 'repair_func' and 'route' repair slew and hold of the ECO's own paths with new cells, each mode in a
# session of its own, and 'route' then routes again only the nets whose pins changed; 'extract' writes the
# routed ECO's parasitics, on which 'routed_func' and 'routed_shift' repair hold once more and route again
# the nets that this changed.
source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/corner_report.tcl
source flow/$::env(FLOW_BLOCK)/back.tcl
source $::env(FLOW_ECO_SETTINGS)
set step $::env(ECO_STEP)
set block_name $::env(FLOW_BLOCK)
set touched_file $build/reports/eco_nets.txt
set cells_file $build/reports/eco_cells.txt
set routed_file $build/reports/eco_nets_routed.txt

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc register_base {name} {
  return [lindex [split [plain_name $name] $] 0]
}

proc touch_net {net {clock 0}} {
  global touched
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} return
  if {!$clock && [$net getSigType] eq "CLOCK"} return
  dict set touched [$net getName] 1
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {$step eq "netlist"} {
  read_views
  read_db $::env(FLOW_ECO_START)
  source $::env(FLOW_ECO_CONES)
  set block [ord::get_db_block]
  set db [ord::get_db]
  set touched {}
  set added {}
  set removed {}
  remove_fillers

  # Release registers by their RTL name
  set registers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
      dict set registers [register_base [$inst getName]] $inst
    }
  }

  # New input ports get the release's port buffer at the pin, as buffer_ports gave every other port
  proc port_net {port} {
    global block db added eco_port_buffer
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
      set inst [[lindex $loads 0] getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return [[$inst findITerm Y] getNet]
      }
    }
    if {[llength $loads] > 0} { error "port $port has loads but no single port buffer" }
    set buffer [odb::dbInst_create $block [$db findMaster $eco_port_buffer] input_$port]
    set buffered [odb::dbNet_create $block ${port}_buffered]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    dict set added [$buffer getName] 1
    touch_net $net
    return $buffered
  }

  # The release net that carries a cone's leaf
  set copy_nets {}
  proc leaf_net {reference} {
    global block registers copy_nets
    lassign $reference kind name pin
    switch $kind {
      cell { return [dict get $copy_nets $name] }
      port { return [port_net $name] }
      net {
        set net [$block findNet [escaped $name]]
        if {$net eq "NULL"} { error "net $name is not in the release database" }
        return $net
      }
      register {
        if {![dict exists $registers $name]} { error "register $name is not in the database" }
        set iterm [[dict get $registers $name] findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "register $name has no net on $pin" }
        return [$iterm getNet]
      }
    }
    error "unknown leaf $reference"
  }

  # Points that replace a release net: collect the old loads and drivers before anything new connects
  set moves {}
  set old_nets {}
  foreach point $eco_points {
    lassign $point kind name reference
    switch $kind {
      substitute {
        set net [port_net $name]
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} { lappend moves $iterm $reference }
        }
        touch_net $net
      }
      output {
        set bterm [$block findBTerm $name]
        set driver [lindex [[$bterm getNet] getITerms] 0]
        if {[llength [[$bterm getNet] getITerms]] != 1 || ![$driver isOutputSignal]} { error "output $name has no single port buffer" }
        lappend moves [[$driver getInst] findITerm A] $reference
      }
      register {
        lappend moves [[dict get $registers $name] findITerm D] $reference
      }
    }
  }

  # New registers, as their scan twins
  set new_registers {}
  foreach entry $eco_new_registers {
    lassign $entry base name master reference twins
    set scan [dict get $eco_scan_masters $master]
    set inst [odb::dbInst_create $block [$db findMaster $scan] [escaped $name]]
    dict set registers $base $inst
    dict set added [$inst getName] 1
    set net [odb::dbNet_create $block [escaped $base]_QN]
    [$inst findITerm QN] connect $net
    lappend new_registers [list $inst $reference $twins]
  }

  # Copied cells, each driving a net of its own, named after the cell and pin since Verilog keeps cell and
  # net names apart
  foreach entry $eco_copied {
    lassign $entry name master pin
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "cannot create $name ($master)" }
    set net [odb::dbNet_create $block ${name}_[string tolower $pin]]
    [$inst findITerm $pin] connect $net
    dict set copy_nets $name $net
    dict set added $name 1
  }

  # Moved loads first, so that a port's buffered net keeps only the new cones' own loads
  foreach {iterm reference} $moves {
    set old [$iterm getNet]
    lappend old_nets $old
    $iterm disconnect
    $iterm connect [leaf_net $reference]
    touch_net $old
    touch_net [$iterm getNet]
  }
  foreach entry $eco_copied {
    lassign $entry name master pin connections
    set inst [$block findInst $name]
    foreach connection $connections {
      lassign $connection input reference
      set net [leaf_net $reference]
      [$inst findITerm $input] connect $net
      touch_net $net
    }
    touch_net [dict get $copy_nets $name]
  }
  foreach entry $new_registers {
    lassign $entry inst reference
    set net [leaf_net $reference]
    [$inst findITerm D] connect $net
    touch_net $net
    touch_net [[$inst findITerm QN] getNet]
  }

  # Gates left driving nothing, up their cones
  set gone {}
  while {[llength $old_nets]} {
    set net [lindex $old_nets 0]
    set old_nets [lrange $old_nets 1 end]
    if {[dict exists $gone $net]} continue
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq ""} continue
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock]} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set loads 1 }
    }
    if {$loads} continue
    dict set removed [$driver getName] [$master getName]
    odb::dbInst_destroy $driver
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    dict set gone $net 1
    foreach input $inputs {
      touch_net $input
      lappend old_nets $input
    }
  }

  # Starting places: the mean of each new cell's placed neighbours, in rounds, so that a cell reached only
  # through new cells follows them
  set pending [dict keys $added]
  for {set round 0} {$round < 8 && [llength $pending]} {incr round} {
    set left {}
    foreach name $pending {
      set inst [$block findInst $name]
      if {[$inst getPlacementStatus] ne "NONE"} continue
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
          lassign [center $neighbour] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {!$count} { lappend left $name; continue }
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
    set pending $left
  }
  if {[llength $pending]} { error "no place for [llength $pending] new cells: $pending" }

  # Clock, scan enable and chain from the nearest release register on the same clock: the new register goes
  # into that register's chain just ahead of it
  set chained {}
  foreach entry $new_registers {
    lassign $entry inst reference twins
    lassign [center $inst] x y
    set best ""
    set best_distance 0
    foreach twin $twins {
      set other [dict get $registers $twin]
      if {![string match SDFH* [[$other getMaster] getName]]} continue
      lassign [center $other] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "no scan register on the clock of [$inst getName]" }
    [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    touch_net [[$best findITerm CLK] getNet] 1
    touch_net [[$best findITerm SE] getNet]
    set scan_in [$best findITerm SI]
    set chain_net [$scan_in getNet]
    $scan_in disconnect
    [$inst findITerm SI] connect $chain_net
    $scan_in connect [[$inst findITerm QN] getNet]
    touch_net $chain_net
    lappend chained [format "%s ahead of %s, %.1f um" [$inst getName] [$best getName] [expr {$best_distance / 1000.0}]]
  }

  # Legalize the new cells alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  global_connect

  set file [open $touched_file w]
  foreach name [lsort [dict keys $touched]] { puts $file $name }
  close $file
  set file [open $cells_file w]
  foreach name [lsort [dict keys $added]] { puts $file "added $name [[[$block findInst $name] getMaster] getName]" }
  dict for {name master} $removed { puts $file "removed $name $master" }
  close $file
  set report [open $build/reports/functional_eco.txt w]
  puts $report "netlist: [dict size $added] cells added ([llength $eco_copied] copied, [llength $eco_new_registers] registers, [expr {[dict size $added] - [llength $eco_copied] - [llength $eco_new_registers]}] port buffers), [dict size $removed] removed, [dict size $touched] nets touched"
  foreach line $chained { puts $report "scan: $line" }
  close $report
  save_stage eco_netlist
  exit
}

# The routed ECO's parasitics, in a session of its own, since extraction drops the router's patches from the
# database in memory and the session saves nothing. The list of nets for the second route starts empty.
if {$step eq "extract"} {
  read_corner_views {ss SS}
  read_db $build/eco_route.odb
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/eco_route.spef
  close [open $routed_file w]
  exit
}

# Repair of the ECO's own paths, one mode a session: before the route with the release's parasitics and
# wire-load estimates on the changed nets, then once more on the routed ECO's extracted parasitics. The
# shift sessions route again the nets whose pins changed since the last route. Detailed routing passes over
# the whole block even when few nets are open, so each route runs once and the second only when a net
# changed.
lassign [dict get {
  repair_func {func eco_netlist eco_func}
  route {shift eco_func eco_route}
  routed_func {func eco_route eco_routed_func}
  routed_shift {shift eco_routed_func route_eco}
} $step] mode from to
set routed [string match routed_* $step]
set spef [expr {$routed ? "$build/eco_route.spef" : $::env(FLOW_ECO_SPEF)}]
set nets_file [expr {$routed ? $routed_file : $touched_file}]
set back_corners {ss SS ff FF}
read_corner_views $back_corners
read_db $build/$from.odb
set block [ord::get_db_block]
foreach corner [dict keys $back_corners] { read_spef -corner $corner $spef }
read_mode_sdc [dict get $flow_modes $mode]
foreach corner [dict keys $back_corners] { read_spef -corner $corner $spef }
set_dont_use $dont_use
unset_dont_use $hold_cells
set_routing_layers -signal [join $route_signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
if {$mode eq "shift"} {
  global_route -congestion_iterations $route_congestion_iterations
  global_route -start_incremental
}
set parasitics [expr {$routed ? "the ECO's extracted parasitics" : "release parasitics with wire-load estimates on changed nets"}]
write_corner_report $build/reports/eco_${step}_before.txt "ECO timing before step $step, $mode mode, $parasitics, 5% OCV"
if {$step eq "repair_func"} {
  repair_design {*}$eco_design_args
}

# The ECO's own nets: those that a cell of the ECO drives, and the new input ports' nets
set own_cells {}
foreach line [split [string trim [read [set file [open $cells_file]]]] "\n"] {
  lassign [split $line " "] kind name
  if {$kind eq "added"} { dict set own_cells $name 1 }
}
close $file
set own_nets {}
set own_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set loads 0
  set foreign 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} {
      if {[dict exists $own_cells $name]} {
        dict set own_nets $net 1
        lappend own_pins [get_pins "$name/[[$iterm getMTerm] getName]"]
      }
    } elseif {[dict exists $own_cells $name]} {
      incr loads
    } else {
      incr foreign
    }
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] == 1 && [[lindex $bterms 0] getIoType] eq "INPUT" && $loads && !$foreign} {
    dict set own_nets $net 1
    lappend own_pins [get_ports [[lindex $bterms 0] getName]]
  }
}

# Endpoints at FF under the margin: through the ECO's own nets (with the worst of those), and in all
proc hold_under {margin} {
  global own_pins
  set own [llength [find_timing_paths -through $own_pins -path_delay min -corner ff -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1]]
  set worst [find_timing_paths -through $own_pins -path_delay min -corner ff -sort_by_slack -group_path_count 1]
  set worst [expr {[llength $worst] ? [format %+.1f [get_property [lindex $worst 0] slack]] : "-"}]
  set all [llength [find_timing_paths -path_delay min -corner ff -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1]]
  return [list $own $worst $all]
}

# Every other net is dont_touch through the hold repair, so hold cells go only on the ECO's own nets and
# the release's endpoints under the margin stay as the release left them
set margin [dict get $eco_hold_margin_ps $mode]
lassign [hold_under $margin] own_before worst_before all_before
set held {}
foreach net [$block getNets] {
  if {[dict exists $own_nets $net] || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held $net
}
repair_timing -hold {*}$hold_repair_args -hold_margin $margin
foreach net $held { $net setDoNotTouch 0 }
lassign [hold_under $margin] own_after worst_after all_after

set added {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

set file [open $nets_file a]
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { puts $file [$net getName] }
  }
}
close $file
set file [open $cells_file a]
foreach inst $added { puts $file "added [$inst getName] [[$inst getMaster] getName] $step" }
foreach inst $resized { puts $file "resized [$inst getName] [[$inst getMaster] getName] $step" }
close $file
set report [open $build/reports/functional_eco.txt a]
puts $report [format "%s, %s mode, %s: hold margin %s ps at FF, %d endpoints of the ECO's own paths under it (worst %s ps), %d after (worst %s ps); %d and %d endpoints under it in all; %d cells added, %d resized" \
  $step $mode $parasitics $margin $own_before $worst_before $own_after $worst_after $all_before $all_after \
  [llength $added] [llength $resized]]
close $report
if {$mode eq "func"} {
  save_stage $to
  exit
}

set nets {}
foreach name [lsort -unique [split [string trim [read [set file [open $nets_file]]]] "\n"]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "changed net $name is not in the database" }
  dict set nets $name $net
}
close $file

# A pin that the detailed router found without an access point in an earlier attempt of this step
# (DRT-1231) has its instance's signal nets routed again too
set access_pins $build/eco_access_$step.txt
if {[file exists $access_pins]} {
  set pins [split [string trim [read [set file [open $access_pins]]]] \n]
  close $file
  # The router writes names with escaped brackets, and the database may hold them either way
  set by_name {}
  foreach inst [$block getInsts] { dict set by_name [string map {\\ {}} [$inst getName]] $inst }
  foreach pin $pins {
    set inst_name [string map {\\ {}} [file dirname $pin]]
    if {![dict exists $by_name $inst_name]} { error "no instance $inst_name for the pin $pin without access point" }
    foreach iterm [[dict get $by_name $inst_name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      dict set nets [$net getName] $net
      puts "pin without access point $pin: net [$net getName] routed again"
    }
  }
}
set report [open $build/reports/functional_eco.txt a]
if {[dict size $nets]} {
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_$step.rpt
  detailed_route -output_drc $build/reports/eco_${step}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts $report "$step: [dict size $nets] nets routed again ($destroyed had wires), $violations violations after detailed route"
} else {
  puts $report "$step: no net changed, nothing routed again"
}

# The ECO's totals beside its hold margins
if {$step eq "routed_shift"} {
  set counts {added 0 removed 0 resized 0}
  foreach line [split [string trim [read [set file [open $cells_file]]]] "\n"] {
    dict incr counts [lindex [split $line " "] 0]
  }
  close $file
  puts $report [format "ECO: %d cells added, %d removed, %d resized; own paths' hold repaired to %s ps at FF in func and %s ps in shift" \
    [dict get $counts added] [dict get $counts removed] [dict get $counts resized] \
    [dict get $eco_hold_margin_ps func] [dict get $eco_hold_margin_ps shift]]
}
close $report
save_stage $to
