# Bad case for scripts/check_port_timing.tcl: the north budgets of the functional SDC on the two timed ports (ps, fF)
create_clock -name core_clk -period 941.176 [get_ports core_clk]
set_clock_uncertainty -setup 28.235 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_input_delay -clock core_clk -max 420 [get_ports fp_axis_tvalid]
set_input_delay -clock core_clk -min 0 [get_ports fp_axis_tvalid]
set_output_delay -clock core_clk -max 420 [get_ports fp_axis_tready]
set_output_delay -clock core_clk -min 0 [get_ports fp_axis_tready]
