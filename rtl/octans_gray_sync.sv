// Bank of two-flop synchronizers for a Gray-coded pointer
module octans_gray_sync #(
  parameter int WIDTH = 7
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    octans_sync u_sync (
      .clk (clk),
      .d   (d[i]),
      .q   (q[i])
    );
  end

endmodule
