# Clocks of the bad clock-tree case, propagated as after the tree (ps)
create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name cfg_clk -period 1882.353 -waveform {0 941.176} [get_ports cfg_clk]
create_clock -name tx_clk -period 1280 [get_ports tx_clk]
set_propagated_clock [all_clocks]
