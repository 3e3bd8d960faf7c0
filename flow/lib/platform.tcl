# ASAP7 views, read by both yosys and openroad
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Liberty by corner and threshold flavour
proc asap7_libs {corner vts} {
  global lib_dir
  set files {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
    }
    lappend files {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  }
  return $files
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set manufacturing_grid 0.001

# M8 and M9 resistance from the extraction rules; the platform gives none
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}
