// Root multiplexer of a functional clock tree; scan_clk drives the tree in test mode
module octans_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  assign clk_out = test_mode ? scan_clk : func_clk;

endmodule
