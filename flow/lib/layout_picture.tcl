# Boxes of the placed design for the layout picture: die, core, macros, and each cell under its unit
source flow/lib/common.tcl
read_db $build/$::env(PICTURE_STAGE).odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set boxes [open $::env(PICTURE_BOXES) w]
foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $boxes "$kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set kind tap
  } elseif {![regexp {^(u_[a-z]+)\.} [$inst getName] -> kind]} {
    set kind other
  }
  set box [$inst getBBox]
  puts $boxes "$kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
}
close $boxes
