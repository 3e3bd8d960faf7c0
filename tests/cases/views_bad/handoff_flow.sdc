# Bad case for scripts/check_handoff_sdc.tcl: the functional SDC's north budgets on handoff.v, as the flow reads them (ps, fF)

# core_clk
create_clock -name core_clk -period 941.176 [get_ports core_clk]
set_clock_uncertainty -setup 28.235 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# North
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 420 [get_ports fp_axis_tvalid]
set_input_delay {*}$core_outside -min 0 [get_ports fp_axis_tvalid]
set_output_delay {*}$core_outside -max 420 [get_ports fp_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports fp_axis_tready]
