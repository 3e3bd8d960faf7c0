# Octans-ENCAP floorplan: a strip with long north and south edges, regions west to east
# control, template store, merge, ingress and inserter, egress

# Macro sizes, keep-outs and channels (um)
set ram_width 16.72
set ram_height 84.0
set regfile_width 8.36
set regfile_height 28.0
set halo 2.16
set store_channel 14.04
set egress_channel 14.04

# Outline, fixed where 48% starting utilization put it on the netlist of 18044df. A larger netlist
# does not widen it: the stage reports the utilization that the netlist needs instead.
set core_width 369.792
set core_height 90.720
set core_margin 4.32

# Areas that take no logic: macros, their keep-outs and the channels between them
# Each macro is rounded up to the site grid, so the store gets one site per macro on top
set store_width [snap_up [expr {6 * ($ram_width + $site_width) + 2 * $store_channel + 2 * $halo}] 0.432]
set egress_macro_width [expr {2 * $regfile_width + $egress_channel}]
set egress_blocked [expr {($egress_macro_width + 2 * $halo) * (2 * $regfile_height + $halo)}]

# Region widths: egress holds its own cells beside the macros, the rest share what is left by area
set units {
  control {u_control u_cfg_reset u_cfg_clock_mux}
  merge {u_merge}
  frame {u_ingress u_inserter}
  egress {u_egress u_tx_reset u_tx_clock_mux}
}
dict for {region prefixes} $units {
  dict set region_area $region [unit_area $prefixes]
}
set egress_width [expr {max($egress_macro_width + 4 * $halo,
  ([dict get $region_area egress] / $target_utilization + $egress_blocked) / $core_height)}]
set egress_width [snap_up $egress_width 0.432]
set shared_width [expr {$core_width - $store_width - $egress_width}]
set shared_area [expr {[dict get $region_area control] + [dict get $region_area merge] + [dict get $region_area frame]}]
foreach region {control merge frame} {
  dict set region_width $region [snap_down [expr {$shared_width * [dict get $region_area $region] / $shared_area}] 0.432]
}
dict set region_width store $store_width
dict set region_width egress $egress_width
dict set region_width frame [expr {$core_width - $store_width - $egress_width
  - [dict get $region_width control] - [dict get $region_width merge]}]

set ratio [expr {$core_width / $core_height}]
if {$ratio < 3.0} {
  error [format "aspect ratio %.2f is below 3" $ratio]
}

# Die and rows
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set x $core_margin
foreach region {control store merge frame egress} {
  dict set region_x $region $x
  set x [expr {$x + [dict get $region_width $region]}]
}
set core_top [expr {$core_margin + $core_height}]

# Template store: three back-to-back pairs flush with the south edge, pins facing out of each pair.
# Banks 4 and 5 hold the keys and sit nearest the merge unit.
set x [expr {[dict get $region_x store] + $halo}]
set channels {}
foreach pair {{0 1} {2 3} {4 5}} {
  lassign $pair west east
  if {$west > 0} {
    lappend channels [list $x [expr {$x + $store_channel}] $core_margin [expr {$core_margin + $ram_height}]]
    set x [expr {$x + $store_channel}]
  }
  set x [lindex [place_macro_at [find_macro fakeram_256x128 u_store.u_bank$west.u_macro] $x $core_margin R0] 2]
  set x [lindex [place_macro_at [find_macro fakeram_256x128 u_store.u_bank$east.u_macro] $x $core_margin MY] 2]
}

# Egress FIFO: two columns of two against the north edge, pins facing the channel between them
set x [expr {[dict get $region_x egress] + ($egress_width - $egress_macro_width) / 2.0}]
set upper [snap_down [expr {$core_top - $regfile_height}] 0.048]
set lower [snap_down [expr {$upper - $regfile_height}] 0.048]
place_macro_at [find_macro fakeregfile_64x64 u_egress.u_fifo_lane0.u_macro] $x $upper MY
set x [lindex [place_macro_at [find_macro fakeregfile_64x64 u_egress.u_fifo_lane1.u_macro] $x $lower MY] 2]
lappend channels [list $x [expr {$x + $egress_channel}] $lower $core_top]
set x [expr {$x + $egress_channel}]
place_macro_at [find_macro fakeregfile_64x64 u_egress.u_fifo_lane2.u_macro] $x $upper R0
place_macro_at [find_macro fakeregfile_64x64 u_egress.u_fifo_lane3.u_macro] $x $lower R0

# Keep-outs around every macro, and half-density channels that take only the registers beside the macro pins
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {[$box xMin] - round($halo * $dbu)}] [expr {[$box yMin] - round($halo * $dbu)}] \
    [expr {[$box xMax] + round($halo * $dbu)}] [expr {[$box yMax] + round($halo * $dbu)}]]
}
foreach channel $channels {
  lassign $channel x0 x1 y0 y1
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setMaxDensity 50
}

# North pins: frames over ingress and inserter with fp and xp alternating by byte lane,
# descriptors over the merge unit, clock and reset between them
set frame_pins {}
for {set lane 0} {$lane < 32} {incr lane} {
  foreach source {fp xp} {
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
      lappend frame_pins ${source}_axis_tdata\[$bit\]
    }
    lappend frame_pins ${source}_axis_tkeep\[$lane\]
  }
}
foreach source {fp xp} {
  lappend frame_pins ${source}_axis_tlast ${source}_axis_tvalid ${source}_axis_tready
}
set descriptor_pins {}
for {set lane 0} {$lane < 16} {incr lane} {
  foreach source {fp xp} {
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
      lappend descriptor_pins ${source}_desc_tdata\[$bit\]
    }
  }
}
foreach source {fp xp} {
  lappend descriptor_pins ${source}_desc_tlast ${source}_desc_tvalid ${source}_desc_tready
}
set merge_x [dict get $region_x merge]
set frame_x [dict get $region_x frame]
set frame_end [expr {$frame_x + [dict get $region_width frame]}]
place_pin_row $descriptor_pins north [expr {$merge_x + 1.0}] [expr {$frame_x - 2.0}] {M5 M7}
place_pin_row {core_clk core_rst_n} north [expr {$frame_x - 2.0}] [expr {$frame_x + 1.0}] {M5 M7}
place_pin_row $frame_pins north [expr {$frame_x + 1.0}] [expr {$frame_end - 1.0}] {M5 M7}

# South pins: MAC under the egress output stage, over at least 30 um
set egress_x [dict get $region_x egress]
set south_start [expr {$egress_x + 1.0}]
set south_end [expr {$egress_x + $egress_width - 1.0}]
if {$south_end - $south_start < 30.0} {
  error "tx pins would spread over [expr {$south_end - $south_start}] um, under 30"
}
set mac_pins [concat [port_bits tx_axis_tdata*] [port_bits tx_axis_tkeep*] \
  tx_axis_tlast tx_axis_tuser tx_axis_tvalid tx_axis_tready]
place_pin_row $mac_pins south $south_start $south_end {M5 M7}
place_pin_row {tx_clk tx_rst_n} south [expr {$egress_x - 3.0}] [expr {$egress_x - 0.5}] {M5 M7}

# West pins: AXI4-Lite, then test controls and scan, with cfg_clk and scan_clk in the middle
set axil_pins [port_bits axil_*]
set test_pins [concat test_mode scan_en [port_bits scan_in*] [port_bits scan_out*]]
set middle [expr {$core_margin + $core_height / 2.0}]
place_pin_row $axil_pins west [expr {$core_margin + 1.0}] [expr {$middle - 3.0}] {M4 M6}
place_pin_row {cfg_clk cfg_rst_n scan_clk} west [expr {$middle - 3.0}] [expr {$middle + 3.0}] {M4 M6}
place_pin_row $test_pins west [expr {$middle + 3.0}] [expr {$core_top - 1.0}] {M4 M6}

# Floorplan figures for the run records
set figures [open $build/reports/floorplan.txt w]
puts $figures [format "core %.3f x %.3f um, aspect %.2f" $core_width $core_height $ratio]
puts $figures [format "die %.3f x %.3f um" $die_width $die_height]
foreach region {control store merge frame egress} {
  puts $figures [format "region %-8s x %8.3f width %7.3f" $region [dict get $region_x $region] [dict get $region_width $region]]
}
close $figures

# Taps and end caps; rows stop at each macro's keep-out
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

# Power grid: rails on M1 and M2 reach the M9 straps, which are the block's supply pins, through stacked vias
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The pitch is under the regfile width, so each regfile is crossed by both nets
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 1.9 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
# One cut a via. Two cuts across put the V6 cuts 34 nm apart, under the deck's 45 nm, at every rail, and
# a single cut leaves the narrowest landings on M3 to M7 for the router.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1
# No M8 straps: each M9 strap is a pin that the chip's grid lands on, so an M8 mesh would carry no
# current of the block's own, and its arrays met the rail stacks' V8 cuts closer than the deck's 57 nm.

# Macros: their M4 supply pins reach the M9 straps through stacked vias, one cut a via as in the core
# grid. An array of cuts across the strap's width lands on M5 and M7 wider than those upright layers
# may be (480 and 640 nm), and an array of odd width puts its landings half a nanometre off the
# grid's own shapes, so that M6 bends and M8 gets slivers under 40 nm. make check-grid runs the kit's
# deck on this grid over the whole die.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 1

pdngen
