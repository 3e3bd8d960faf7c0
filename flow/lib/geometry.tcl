# Floorplan helpers: grid snapping, areas by unit, macros and pins by query

proc snap_down {value grid {offset 0.0}} {
  return [expr {$offset + floor(($value - $offset) / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid {offset 0.0}} {
  return [expr {$offset + ceil(($value - $offset) / $grid - 1e-6) * $grid}]
}

# Standard-cell area of the instances under each name prefix, in um2
proc unit_area {prefixes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string first $prefix. $name] == 0} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        break
      }
    }
  }
  return $area
}

# The one instance of a master under a hierarchical name
proc find_macro {master_name hier_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [$inst getName] eq $hier_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name at $hier_name, found [llength $found]"
  }
  return [lindex $found 0]
}

# Lower-left corner in um, x rounded up to the manufacturing grid and y down to the M4 track grid so
# that the macro's M4 pins sit on tracks. Returns the box that the macro takes.
proc place_macro_at {inst x y orient} {
  global manufacturing_grid
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [snap_up $x $manufacturing_grid]
  set y [snap_down $y 0.048]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)} {
    # setLocation takes the origin; after a mirror the box must be moved back onto the target
    $inst setLocation [expr {2 * round($x * $dbu) - [$box xMin]}] [expr {2 * round($y * $dbu) - [$box yMin]}]
    set box [$inst getBBox]
  }
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Ports in the given order, spread evenly from start to end along one edge, alternating layers.
# Each layer keeps at least two of its own tracks between neighbouring pins.
proc place_pin_row {ports edge start end layers} {
  set tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
  set widths {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
  set count [llength $ports]
  if {$count == 0} return
  set step [expr {($end - $start) / double($count)}]
  set layer_count [llength $layers]
  foreach layer $layers {
    set pitch [lindex [dict get $tracks $layer] 1]
    if {$step * $layer_count < 2 * $pitch} {
      error "[llength $ports] pins do not fit on the $edge edge between $start and $end um"
    }
  }
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % $layer_count}]]
    lassign [dict get $tracks $layer] offset pitch
    set along [snap_down [expr {$start + ($index + 0.5) * $step}] $pitch $offset]
    set width [dict get $widths $layer]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]]; set size [list $width 0.4] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]]; set size [list $width 0.4] }
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along]; set size [list 0.4 $width] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along]; set size [list 0.4 $width] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Bits of a bus port, lowest first
proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}
