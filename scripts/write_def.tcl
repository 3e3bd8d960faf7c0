# Write a stage's database as DEF, for the grid rule check: CHECK_DB in, CHECK_DEF out.
# With CHECK_GRID_TCL set, the power grid is torn up and built again by that script first (the check's bad input).
foreach name {CHECK_DB CHECK_DEF} {
  if {![info exists ::env($name)]} { puts "FAIL input: $name is not set"; exit 1 }
}
if {![file exists $::env(CHECK_DB)]} { puts "FAIL input: no $::env(CHECK_DB)"; exit 1 }
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_GRID_TCL)] && $::env(CHECK_GRID_TCL) ne ""} {
  pdngen -ripup
  source $::env(CHECK_GRID_TCL)
}
write_def $::env(CHECK_DEF)
puts "wrote $::env(CHECK_DEF)"
