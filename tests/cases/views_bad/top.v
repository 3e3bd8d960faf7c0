// Bad case for scripts/check_port_timing.tcl: the top that instantiates the view octans_encap_SS.lib
module octans_encap_top (core_clk, fp_axis_tvalid, fp_axis_tready, tx_axis_tuser, scan_in);
  input core_clk;
  input fp_axis_tvalid;
  output fp_axis_tready;
  input tx_axis_tuser;
  input [16:0] scan_in;

  octans_encap u_block (
    .core_clk(core_clk),
    .fp_axis_tvalid(fp_axis_tvalid),
    .fp_axis_tready(fp_axis_tready),
    .tx_axis_tuser(tx_axis_tuser),
    .scan_in(scan_in)
  );
endmodule
