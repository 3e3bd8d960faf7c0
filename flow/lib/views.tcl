# Hand-off views from the final database: abstract LEF and netlist
source flow/lib/common.tcl
read_views
read_db $build/final.odb
set views $build/views
file mkdir $views

# Abstract: pins as placed, every occupied layer obstructed over the whole block
write_abstract_lef -bloat_occupied_layers $views/$design_name.lef.tmp

# M9 holds nothing but the supply straps, which are pins already, so its obstruction is dropped and the
# chip may route between the straps. An obstruction over the straps would also short the chip's grid to them.
set lef_in [open $views/$design_name.lef.tmp]
set lef_out [open $views/$design_name.lef w]
set in_obstruction 0
set skip 0
foreach line [split [string trimright [read $lef_in] \n] \n] {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
  if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} { set skip [expr {$layer eq "M9"}] }
  if {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set skip 0
  }
  if {!$skip} { puts $lef_out $line }
}
close $lef_in
close $lef_out
file delete $views/$design_name.lef.tmp

write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R} $views/$design_name.v

