# Verilog netlist of SCAN_DB for the shift simulation, written to SCAN_NETLIST
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# A tie cell whose net has no load is what is left of the RTL's tied-off scan_out once the chains are
# stitched. Its net keeps the port's name, so write_verilog would put a second driver on the port: the
# cell is dropped from this session's copy before writing.
set dropped {}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    lappend dropped "[$inst getName] ([expr {$net eq "NULL" ? "unconnected" : [$net getName]}])"
    odb::dbInst_destroy $inst
  }
}
foreach item $dropped { puts "note: unloaded tie cell $item dropped" }

write_verilog $::env(SCAN_NETLIST)
