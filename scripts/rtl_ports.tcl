# Ports of the RTL top as yosys elaborates it, written as JSON to RTL_PORTS: yosys -c scripts/rtl_ports.tcl
yosys -import
source flow/lib/platform.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl

foreach lib [concat [asap7_libs SS [lindex $vt_list 0]] $macro_libs] {
  read_liberty -lib $lib
}
set slang_args [list -D SYNTHESIS --top $design_name --ignore-assertions]
dict for {name value} $design_params {
  lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$::env(FLOW_RTL)
hierarchy -check -top $design_name

# Only the interface is wanted, so the top's body is dropped before writing
delete $design_name/c:*
opt_clean -purge $design_name
select -module $design_name
write_json -selected $::env(RTL_PORTS)
