# Share of SLVT cells among the logic cells of CHECK_DB (.odb or .def): taps, fill and decap are not counted.
# Prints the count by flavour, and FAIL with exit 1 above the limit or when no cell is found.
source flow/lib/platform.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
if {[string match *.def $::env(CHECK_DB)]} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}

set counts {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    puts "FAIL flavour: $name has no threshold flavour"
    exit 1
  }
  dict incr counts $flavour
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "FAIL cells: no logic cells in $::env(CHECK_DB)"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%, limit %d%%)" $total \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $slvt_max_pct]
if {$share > $slvt_max_pct} {
  puts [format "FAIL slvt: %.1f%% of cells are SLVT, over %d%%" $share $slvt_max_pct]
  exit 1
}
puts "PASS slvt"
