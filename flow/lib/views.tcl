# Hand-off views from the final database: abstract LEF, netlist and parasitics for each corner
source flow/lib/common.tcl
read_views
read_db $build/final.odb
set views $build/views
file mkdir $views

write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R} $views/$design_name.v

# ASAP7 has one set of extraction rules, so each corner's SPEF is the same extraction
foreach corner {SS TT FF} {
  file copy -force $build/final.spef $views/${design_name}_$corner.spef
}
