# Bad case of the flow checks: the shift SDC before its scan_en was freed, with scan_en held at 1. Every
# register behind a clock gate is then unclocked, and the unconstrained-endpoint check must fail.

# scan_clk: every register, through the clock multiplexers
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift mode: the clock multiplexers select scan_clk
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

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

# Scan ports
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# Functional ports: the tester neither drives nor observes them in shift, and they have no budget in this mode
set functional_inputs [get_ports {fp_* xp_* tx_axis_* axil_*} -filter "direction == input"]
set functional_outputs [get_ports {fp_* xp_* tx_axis_* axil_*} -filter "direction == output"]
# Functional inputs take scan_clk at the port so that their paths are timed, with one scan_clk period as their bound
set_input_delay {*}$scan_outside -max 0 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
# Functional inputs keep one scan_clk period as their bound in shift, in place of a budget that they do not have here
set_max_delay -ignore_clock_latency 5000 -from $functional_inputs
# No hold relation for an input that the tester holds steady through the shift
set_false_path -hold -from $functional_inputs
# Functional outputs are not observed in shift; they keep one scan_clk period as their bound
set_max_delay -ignore_clock_latency 5000 -to $functional_outputs
# No hold relation for an output that is not observed in shift
set_false_path -hold -to $functional_outputs

# Resets
# Each reset is asserted asynchronously and released through its reset synchronizer, so its only bound is to reach every register it clears within one scan_clk period
set_max_delay -ignore_clock_latency 5000 -from [get_ports {core_rst_n cfg_rst_n tx_rst_n}]
# An asynchronous input has no hold relation to any clock
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n tx_rst_n}]
