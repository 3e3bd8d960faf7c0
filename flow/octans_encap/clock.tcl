# Octans-ENCAP clock settings

# Clock wires are estimated and routed on M5 and above, whose RC is far below the platform's clock figure
set clock_wire_layer M5
set clock_layers {M5 M7}

# Tree buffers from the first flavour; the macros' clock pins join the register tree after it is built
set clock_buffers {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set clock_roots {core_clk cfg_clk tx_clk scan_clk}
set insertion_target_ps 350
set skew_target_ps 80
# No register sits farther than this from its leaf buffer or clock gate
set clock_sink_reach_um 30
