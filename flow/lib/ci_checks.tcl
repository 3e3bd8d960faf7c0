# Flow checks for CI on the globally placed design: constraints that match nothing, unconstrained
# endpoints, illegal macros and unconnected supplies, for the SDC named in CI_SDC. Each failure is printed and the session exits 1.
source flow/lib/common.tcl
load_stage global_place 0
set failures {}

# Constraints, read from CI_SDC: every object named must exist, so any warning while reading fails.
# A mode's own SDC must also leave no endpoint unconstrained and give each register one clock.
set sdc $::env(CI_SDC)
tee -quiet -variable sdc_log [list read_sdc $sdc]
foreach line [split $sdc_log \n] {
  if {[regexp {(WARNING|ERROR)} $line]} { lappend failures "sdc $sdc: $line" }
}
set checks {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
tee -quiet -variable setup_log $checks
foreach line [split $setup_log \n] {
  if {[regexp {^Warning} $line]} { lappend failures "check_setup $sdc: $line" }
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, R0 or MY, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round($manufacturing_grid * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is [$inst getPlacementStatus]" }
  if {[$inst getOrient] ni {R0 MY}} { lappend failures "macro $name is [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "macro $name is off the manufacturing grid" }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}
if {[llength $macros] != 10} { lappend failures "[llength $macros] macros, expected 10" }

# Supplies: every supply pin on its net, and each net's grid whole and reaching the macros.
# Cells are not on their rows before detailed placement, so the grid check leaves them out here.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend failures "power grid $net: $message" }
}

foreach failure $failures { puts "FAIL $failure" }
puts "flow checks: [llength $failures] failures"
exit [expr {[llength $failures] ? 1 : 0}]
