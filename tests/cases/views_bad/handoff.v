// Bad case for scripts/check_handoff_sdc.tcl: two registers on one clock buffer between two ports
module octans_encap (core_clk, fp_axis_tvalid, fp_axis_tready);
  input core_clk;
  input fp_axis_tvalid;
  output fp_axis_tready;

  wire clock;
  wire data;
  wire first_n;
  wire middle;
  wire second_n;

  BUFx4_ASAP7_75t_R u_clock (.A(core_clk), .Y(clock));
  BUFx2_ASAP7_75t_R u_input (.A(fp_axis_tvalid), .Y(data));
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clock), .D(data), .QN(first_n));
  INVx2_ASAP7_75t_R u_middle (.A(first_n), .Y(middle));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(clock), .D(middle), .QN(second_n));
  INVx2_ASAP7_75t_R u_output (.A(second_n), .Y(fp_axis_tready));
endmodule
