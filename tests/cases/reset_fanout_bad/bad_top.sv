// Bad input for scripts/check_reset_fanout.py: the asynchronous reset assertion enables a counter
module reset_fanout_bad (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       valid,
  output logic       ready,
  output logic [3:0] count
);

  logic core_rst_n_ready;
  logic core_rst_n_logic;
  logic other_ready;
  logic other_logic;
  logic tx_ready;
  logic tx_logic;

  octans_reset_sync u_core_reset (.clk(clk), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_ready(core_rst_n_ready), .rst_n_logic(core_rst_n_logic));
  octans_reset_sync u_cfg_reset (.clk(clk), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_ready(other_ready), .rst_n_logic(other_logic));
  octans_reset_sync u_tx_reset (.clk(clk), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_ready(tx_ready), .rst_n_logic(tx_logic));

  assign ready = core_rst_n_ready & other_ready & tx_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n_logic)
      count <= 4'd0;
    else if (valid && core_rst_n_ready)
      count <= count + 4'd1;
  end

endmodule
