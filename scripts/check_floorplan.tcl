# Holds a placed database (CHECK_DB, .odb or .def) and the flow's settings to the floorplan and scan
# targets. Run with openroad from the project root; prints one FAIL line per violation and exits 1 on any.
source flow/lib/platform.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/scan.tcl
set failures {}
proc fail {item message} {
  global failures
  lappend failures "$item $message"
}

# Design
suppress_message STA 1212
if {[string match *.def $::env(CHECK_DB)]} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { global dbu; return [expr {$value / $dbu}] }

# Floorplan targets
set min_channel 14.0
set min_keep_out 2.0
set utilization_low 44.0
set utilization_high 52.0
set min_aspect 3.0
set min_tx_spread 30.0
set chain_count 16
set chain_balance_pct 10.0
set pin_rules {
  {fp_* xp_* core_clk core_rst_n} north {M5 M7}
  {tx_axis_* tx_clk tx_rst_n} south {M5 M7}
  {axil_* scan_* test_mode cfg_clk cfg_rst_n} west {M4 M6}
}

# Outline
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
if {$core_height <= 0 || $core_width / $core_height < $min_aspect} {
  fail aspect [format "core %.2f x %.2f um is under %.1f:1" $core_width $core_height $min_aspect]
}

# Macros: orientation, and their boxes for the keep-out and channel checks
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getOrient] ni {R0 MY}} { fail orientation "[$inst getName] is [$inst getOrient]" }
  set box [$inst getBBox]
  dict set macro_boxes [$inst getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
if {[dict size $macro_boxes] != 10} { fail macros "[dict size $macro_boxes] macros, expected 10" }

# Keep-outs: a hard placement blockage reaching min_keep_out beyond every side of each macro that faces the core
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} continue
  set box [$blockage getBBox]
  lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
dict for {name box} $macro_boxes {
  lassign $box x0 y0 x1 y1
  set wanted [list [expr {max($x0 - $min_keep_out, [lindex $core_box 0])}] [expr {max($y0 - $min_keep_out, [lindex $core_box 1])}] \
    [expr {min($x1 + $min_keep_out, [lindex $core_box 2])}] [expr {min($y1 + $min_keep_out, [lindex $core_box 3])}]]
  set covered 0
  foreach blockage $blockages {
    lassign $blockage b0 b1 b2 b3
    if {$b0 <= [lindex $wanted 0] + 1e-3 && $b1 <= [lindex $wanted 1] + 1e-3 && $b2 >= [lindex $wanted 2] - 1e-3 && $b3 >= [lindex $wanted 3] - 1e-3} {
      set covered 1
    }
  }
  if {!$covered} { fail keep_out "$name has no $min_keep_out um keep-out" }
}

# Channels: macros side by side keep at least min_channel between them, unless they abut. Stacked
# regfiles keep their pins on the M4 tracks and so stand up to one track pitch apart; that counts as abutting.
set abut 0.1
set names [dict keys $macro_boxes]
foreach first $names {
  foreach second $names {
    if {$first >= $second} continue
    lassign [dict get $macro_boxes $first] a0 a1 a2 a3
    lassign [dict get $macro_boxes $second] b0 b1 b2 b3
    set overlap_y [expr {min($a3, $b3) - max($a1, $b1)}]
    set overlap_x [expr {min($a2, $b2) - max($a0, $b0)}]
    if {$overlap_x > 1e-3 && $overlap_y > 1e-3} { fail overlap "$first and $second overlap" ; continue }
    if {$overlap_y > 1e-3} {
      set gap [expr {max($b0 - $a2, $a0 - $b2)}]
      if {$gap > $abut && $gap < $min_channel} { fail channel [format "%.3f um between %s and %s" $gap $first $second] }
    }
    if {$overlap_x > 1e-3} {
      set gap [expr {max($b1 - $a3, $a1 - $b3)}]
      if {$gap > $abut && $gap < $min_channel} { fail channel [format "%.3f um between %s and %s" $gap $first $second] }
    }
  }
}

# Utilization over the placeable area: the core less macros, keep-outs and channels.
# Blockages are merged on a 0.27 um raster so that overlapping keep-outs count once.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
dict for {name box} $macro_boxes { lappend blocked $box }
set step 0.27
set columns [expr {int(ceil($core_width / $step))}]
set rows [expr {int(ceil($core_height / $step))}]
set free 0
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {[lindex $core_box 1] + ($row + 0.5) * $step}]
  set spans {}
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$y > $y0 && $y < $y1} { lappend spans [list $x0 $x1] }
  }
  set covered 0.0
  set reach [lindex $core_box 0]
  foreach span [lsort -real -index 0 $spans] {
    lassign $span x0 x1
    set x0 [expr {max($x0, $reach)}]
    set x1 [expr {min($x1, [lindex $core_box 2])}]
    if {$x1 > $x0} {
      set covered [expr {$covered + $x1 - $x0}]
      set reach $x1
    }
  }
  set free [expr {$free + ($core_width - $covered) * $step}]
}
# A database after the release's placement (an ECO's) keeps the release's starting utilization, which its own
# check measured on the placed database, so the band is not applied to it and the skip is printed
if {[info exists ::env(CHECK_UTILIZATION_SKIP)]} {
  puts "SKIP utilization: $::env(CHECK_UTILIZATION_SKIP)"
  puts [format "floorplan: cells %.1f um2, placeable %.1f um2" $cell_area $free]
} elseif {$free <= 0} {
  fail utilization "no placeable area"
} else {
  set utilization [expr {100.0 * $cell_area / $free}]
  puts [format "floorplan: cells %.1f um2, placeable %.1f um2, utilization %.1f%%" $cell_area $free $utilization]
  if {$utilization < $utilization_low || $utilization > $utilization_high} {
    fail utilization [format "%.1f%% is outside %.0f to %.0f%%" $utilization $utilization_low $utilization_high]
  }
}

# Pins: side and layer by interface
set tx_low 1e9
set tx_high -1e9
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set rule ""
  foreach {patterns side layers} $pin_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set rule [list $side $layers]; break }
    }
    if {$rule ne ""} break
  }
  if {$rule eq ""} {
    if {[$bterm getSigType] ni {POWER GROUND}} { fail pin_side "$name has no rule" }
    continue
  }
  lassign $rule side layers
  set pins [$bterm getBPins]
  if {![llength $pins]} { fail pin_side "$name is not placed"; continue }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      set at [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      switch $side {
        north { set ok [expr {[$shape yMax] == [$die yMax]}] }
        south { set ok [expr {[$shape yMin] == [$die yMin]}] }
        west  { set ok [expr {[$shape xMin] == [$die xMin]}] }
      }
      if {!$ok} { fail pin_side "$name is not on the $side edge" }
      if {$layer ni $layers} { fail pin_layer "$name is on $layer, not [join $layers { or }]" }
      if {[string match tx_axis_* $name]} {
        set tx_low [expr {min($tx_low, [um [$shape xMin]])}]
        set tx_high [expr {max($tx_high, [um [$shape xMax]])}]
      }
    }
  }
}
if {$tx_high - $tx_low < $min_tx_spread} {
  fail pin_spread [format "tx_axis pins spread over %.1f um, under %.0f" [expr {max(0, $tx_high - $tx_low)}] $min_tx_spread]
}

# Routing layers: the flow's signal range, and supply wires only on the rails and the mesh
if {[lindex $signal_layers 0] ne "M1" || [lindex $signal_layers end] ne "M7"} {
  fail routing_layers "signal layers are [join $signal_layers -], not M1-M7"
}
set off_layer {}
foreach net [$block getNets] {
  set special [$net isSpecial]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      set length [um [expr {max([$wire getDX], [$wire getDY])}]]
      # Via stacks leave short landing shapes on the layers they pass; only straps count
      if {$special && $length > 2.0 && $layer ni {M1 M2 M8 M9}} {
        dict incr off_layer "[$net getName] $layer"
      }
    }
  }
}

dict for {key count} $off_layer {
  fail routing_layers "$count supply straps of [lindex $key 0] on [lindex $key 1]"
}

# A register whose data comes straight from a register of another domain
proc feeds_from_other_domain {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm CLK] ne "NULL"} {
      if {[clock_domain [$iterm getInst]] ne [clock_domain $inst]} { return 1 }
    }
  }
  return 0
}

# A net and every net behind the buffers and inverters that it drives, since repair buffers the
# chain nets that also carry functional loads
proc through_buffers {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found] && $index < 10000} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $found} {
          lappend found [$output getNet]
        }
      }
    }
  }
  return $found
}

# Scan: follow each chain from scan_in through SI and QN to scan_out
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail scan_chains "scan_in\[$chain\] is missing"; continue }
  set net [$port getNet]
  set length 0
  set domains {}
  set ended 0
  for {set step 0} {$step < 100000} {incr step} {
    set next ""
    set reached [through_buffers $net]
    foreach candidate $reached {
      foreach iterm [$candidate getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" || ([[$iterm getMTerm] getName] eq "D" && [string match DLL* [[[$iterm getInst] getMaster] getName]])} {
          set next $iterm
          break
        }
      }
      if {$next ne ""} break
    }
    if {$next eq ""} {
      foreach candidate $reached {
        foreach bterm [$candidate getBTerms] {
          if {[$bterm getName] eq "scan_out\[$chain\]"} { set ended 1 }
        }
      }
      break
    }
    set inst [$next getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Q] getNet]
      lappend domains lockup
    } else {
      incr length
      set domain [clock_domain $inst]
      if {[llength $domains] && [lindex $domains end] ni [list $domain lockup]} {
        fail scan_domain "chain $chain changes domain at [$inst getName] without a lockup latch"
      }
      lappend domains $domain
      set last $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {$net eq "NULL"} break
  }
  if {!$ended} { fail scan_chains "chain $chain does not reach scan_out\[$chain\]" }
  if {$length && [feeds_from_other_domain $last]} { fail scan_end "chain $chain ends on synchronizer stage [$last getName]" }
  lappend lengths $length
}
if {[llength $lengths] == $chain_count && [tcl::mathfunc::min {*}$lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "floorplan: $chain_count chains of $shortest to $longest flops"
  if {100.0 * ($longest - $shortest) / $shortest > $chain_balance_pct} {
    fail scan_balance "chains run from $shortest to $longest flops"
  }
} else {
  fail scan_chains "[llength $lengths] of $chain_count chains traced"
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "PASS floorplan check"
exit 0
