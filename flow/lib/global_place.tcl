# Global placement stage: timing-driven placement, then scan chains by location
source flow/lib/common.tcl
source flow/lib/scan.tcl
load_stage floorplan
set_dont_use $dont_use

# Routability-driven: the merge unit's wiring overflowed global route, though its cells were no denser than the
# frame logic's. Inflating the cells in congested bins took the placed overflow from 806 to 1, for 12% more wire.
global_placement -density $place_density -routability_driven {*}$global_place_args

# The legalizer takes every blockage that is not soft as full, so the half-density channels would push their
# cells out past the macros. Global placement has spread them at the channel density, so from here the channels
# are soft: the legalizer leaves their cells in place and repair may still put buffers beside the macro pins.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
}

lassign [scan_stitch $scan_chains $scan_domains $scan_band_width $build/reports/scan_chains.txt] flops latches
puts "scan: $flops flops in $scan_chains chains, $latches lockup latches"

# Repair buffers from timing-driven placement and the lockup latches join the supplies
global_connect

save_stage global_place
