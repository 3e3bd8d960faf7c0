# Routed timing of one mode (FINAL_MODE) at one corner (FINAL_CORNER), with extracted parasitics
source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/corner_report.tcl
set mode $::env(FINAL_MODE)
set kit_corner $::env(FINAL_CORNER)
set back_corners [list [string tolower $kit_corner] $kit_corner]
read_corner_views $back_corners
read_db $build/final.odb

# The SDC's port budgets need the extracted tree, and its loads need the parasitics read again after it
read_spef $build/final.spef
read_mode_sdc [dict get $flow_modes $mode]
read_spef $build/final.spef
write_corner_report $build/reports/final_timing_${mode}_$kit_corner.txt \
  "Routed timing, $mode mode, $kit_corner, extracted parasitics, 5% OCV"
