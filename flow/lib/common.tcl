# Session setup shared by the openroad stages
source flow/lib/platform.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
set build $::env(FLOW_BUILD)
file mkdir $build/reports
set_thread_count $::env(FLOW_THREADS)

# Views: slow corner, every flavour in use, macros last
proc read_views {} {
  global tech_lef cell_lefs macro_lefs vt_list macro_libs
  # Output-port timing groups in the ASAP7 views are harmless and flood the log
  suppress_message STA 1212
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat [asap7_libs SS $vt_list] $macro_libs] {
    read_liberty $lib
  }
}

# Parasitic estimates; clock wires on the clock layer, whose RC is far below the platform's clock figure
proc set_estimates {} {
  global platform_dir upper_layer_rc clock_wire_layer signal_layers clock_layers
  source $platform_dir/setRC.tcl
  foreach {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
  }
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Scenes must exist before the estimates are set, or estimate_parasitics fails on the later scenes
proc load_stage {name {scenes 1}} {
  global build
  read_views
  read_db $build/$name.odb
  if {$scenes} { read_flow_sdc }
  set_estimates
}

# One scene for each mode, each from its own constraints, so that functional clocks never time shift paths.
# Every mode is read before the first scene is defined: a scene defined between two reads took the later
# file into its own mode.
proc read_flow_sdc {} {
  global flow_modes flow_repair_sdc vt_list macro_libs
  dict for {mode sdc} $flow_modes {
    read_sdc -mode $mode $sdc
    read_sdc -mode $mode $flow_repair_sdc
  }
  set libraries [concat [asap7_libs SS $vt_list] $macro_libs]
  dict for {mode sdc} $flow_modes {
    define_scene ${mode}_ss -mode $mode -liberty $libraries
  }
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb.tmp
  file rename -force $build/$name.odb.tmp $build/$name.odb
}

proc std_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}
