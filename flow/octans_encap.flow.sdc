# Octans-ENCAP flow constraints: both modes in one session with test_mode and scan_en free
set ::octans_flow_sdc 1
source flow/octans_encap.func.sdc

# scan_clk: every register in shift, through the clock multiplexers
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
# scan_clk and the functional clocks reach the registers only through the clock multiplexers, one at a time
set_clock_groups -physically_exclusive -group scan_clk -group {core_clk cfg_clk tx_clk}

# Scan ports
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# Scan enable switches in shift, so its timing to every scan flop is checked against scan_clk
set_input_delay {*}$scan_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_en]
