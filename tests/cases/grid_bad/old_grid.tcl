# Bad input of make check-grid-bad: the power grid as it stood before the macro grid's stacks took one cut a
# via. Its V4 to V8 arrays cross each M9 strap at a 97 nm pitch, so that their landings on M5 and M7 are
# 703 and 711 nm wide, and sit half a nanometre off the grid's own M6 and M8 shapes. The check must fail on
# M5.W.2, M6.AUX.3, M7.W.2, M8.L.1 and M8.W.1. Sourced by scripts/write_def.tcl after pdngen -ripup.
set halo 2.16
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_masters [[$inst getMaster] getName] }
}
set macro_masters [lsort -unique $macro_masters]
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 1.9 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.097
pdngen
