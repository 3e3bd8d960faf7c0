# Octans-ENCAP functional mode (ps, fF)

# core_clk: datapath and north interfaces
create_clock -name core_clk -period 941.176 [get_ports core_clk]
set_clock_uncertainty -setup 28.235 [get_clocks core_clk]

# cfg_clk: AXI4-Lite, divided from the core PLL and edge-aligned, timed with core_clk both ways
create_clock -name cfg_clk -period 1882.353 -waveform {0 941.176} [get_ports cfg_clk]
set_clock_uncertainty -setup 56.471 [get_clocks cfg_clk]

# tx_clk: MAC side of the egress FIFO and the south interface
create_clock -name tx_clk -period 1280 [get_ports tx_clk]
set_clock_uncertainty -setup 38.4 [get_clocks tx_clk]

set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode: the clock multiplexers select the functional clocks
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes its data input, so shift paths are timed only in shift mode against scan_clk
set_case_analysis 0 [get_ports scan_en]

# Boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they carry a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
# The SRAM views are typical only, so they carry a wider derate
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

source /opt/signoff/sdc.tcl

# North: fast-path and exception-path frames and descriptors
set core_outside [at_mean_arrival core_clk]
set north_inputs [get_ports {fp_* xp_*} -filter "direction == input"]
set north_outputs [get_ports {fp_* xp_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 420 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max 420 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# South: MAC
set tx_outside [at_mean_arrival tx_clk]
set_input_delay {*}$tx_outside -max 580 [get_ports tx_axis_tready]
set_input_delay {*}$tx_outside -min 0 [get_ports tx_axis_tready]
set south_outputs [get_ports tx_axis_* -filter "direction == output"]
set_output_delay {*}$tx_outside -max 510 $south_outputs
set_output_delay {*}$tx_outside -min 0 $south_outputs

# West: AXI4-Lite
set cfg_outside [at_mean_arrival cfg_clk]
set axil_inputs [get_ports axil_* -filter "direction == input"]
set axil_outputs [get_ports axil_* -filter "direction == output"]
set_input_delay {*}$cfg_outside -max 1030 $axil_inputs
set_input_delay {*}$cfg_outside -min 0 $axil_inputs
set_output_delay {*}$cfg_outside -max 1030 $axil_outputs
set_output_delay {*}$cfg_outside -min 0 $axil_outputs

# Scan ports
# scan_in is used only in shift, where it is timed against scan_clk; here it takes core_clk so that its paths are timed, with the scan budget as their bound
set_input_delay {*}$core_outside -max 0 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
# scan_in keeps the scan budget as its bound in this mode, in place of a core_clk relation that it does not have
set_max_delay -ignore_clock_latency 2000 -from [get_ports scan_in*]
# No hold relation without scan_clk
set_false_path -hold -from [get_ports scan_in*]
# scan_out is read only in shift, where it is timed against scan_clk; here it keeps the scan budget as a bound
set_max_delay -ignore_clock_latency 2000 -to [get_ports scan_out*]
# No hold relation without scan_clk
set_false_path -hold -to [get_ports scan_out*]

# Resets
# core_rst_n is asserted asynchronously and released through u_core_reset, so its only bound is to reach every register it clears within one core_clk period
set_max_delay -ignore_clock_latency 941.176 -from [get_ports core_rst_n]
# An asynchronous input has no hold relation to any clock
set_false_path -hold -from [get_ports core_rst_n]
# cfg_rst_n is asserted asynchronously and released through u_cfg_reset, so its only bound is to reach every register it clears within one cfg_clk period
set_max_delay -ignore_clock_latency 1882.353 -from [get_ports cfg_rst_n]
# An asynchronous input has no hold relation to any clock
set_false_path -hold -from [get_ports cfg_rst_n]
# tx_rst_n is asserted asynchronously and released through u_tx_reset, so its only bound is to reach every register it clears within one tx_clk period
set_max_delay -ignore_clock_latency 1280 -from [get_ports tx_rst_n]
# An asynchronous input has no hold relation to any clock
set_false_path -hold -from [get_ports tx_rst_n]

# Crossings into and out of tx_clk, which meets only core_clk: no path may join cfg_clk and tx_clk
# Gray pointers, reset handshakes and counter events cross through 2-flop synchronizers, and the side array is read only behind the synchronized pointer, so each crossing is bounded to the faster clock's period in place of a timed path
set_max_delay -ignore_clock_latency 941.176 -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Same synchronized crossing, in the other direction
set_max_delay -ignore_clock_latency 941.176 -from [get_clocks tx_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
