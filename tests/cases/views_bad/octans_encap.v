// Bad case for scripts/check_port_timing.tcl: one register between two ports, timed flat against the
// view octans_encap_SS.lib, whose setup arc at fp_axis_tvalid is 30 ps short
module octans_encap (core_clk, fp_axis_tvalid, fp_axis_tready, tx_axis_tuser, scan_in);
  input core_clk;
  input fp_axis_tvalid;
  output fp_axis_tready;
  input tx_axis_tuser;
  input [16:0] scan_in;

  wire clock;
  wire data;
  wire state;

  BUFx4_ASAP7_75t_R u_clock (.A(core_clk), .Y(clock));
  BUFx2_ASAP7_75t_R u_input (.A(fp_axis_tvalid), .Y(data));
  DFFHQNx1_ASAP7_75t_R u_register (.CLK(clock), .D(data), .QN(state));
  INVx2_ASAP7_75t_R u_output (.A(state), .Y(fp_axis_tready));
endmodule
