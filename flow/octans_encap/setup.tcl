# Octans-ENCAP block settings
set design_name octans_encap
# Largest option area in 32-bit words (16 to 24), chosen at the first synthesis
set opt_words [expr {[info exists ::env(OPT_WORDS)] ? $::env(OPT_WORDS) : 16}]
set design_params [list OPT_WORDS $opt_words]

# Macros
set macro_masters {fakeram_256x128 fakeregfile_64x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $platform_dir/lef/$master.lef
}

# Threshold flavours: the first gives flops and clock buffers
set vt_list {RVT LVT SLVT}
set slvt_max_pct 28

# Synthesis
set synth_delay_target_ps 900
set synth_keep_units {u_ingress u_store u_merge u_inserter u_egress u_control
  u_core_reset u_cfg_reset u_tx_reset u_core_clock_mux u_cfg_clock_mux u_tx_clock_mux}

# Flops without a scan twin, cells barred by the platform, and cells the RTL instantiates itself
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Timing
# The flow times each mode in a scene of its own, at the slow corner
set flow_modes {func flow/octans_encap.func.sdc shift flow/octans_encap.shift.sdc}
set mode_sdc {func flow/octans_encap.func.sdc shift flow/octans_encap.shift.sdc}
set flow_repair_sdc flow/octans_encap/repair.sdc
set signal_layers {M1 M7}
source flow/octans_encap/clock.tcl

# Floorplan and placement
set target_utilization 0.48
set place_density 0.60
# Wirelength-driven: the timing-driven mode spent 17 of its 20 minutes in repair_design, which placement repeats
set global_place_args {}

# Scan: chains run through the domains west to east so that each changes domain at most once
set scan_chains 16
set scan_domains {u_cfg_clock_mux u_core_clock_mux u_tx_clock_mux}
set scan_band_width 10.0
