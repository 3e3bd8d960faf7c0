// Reset synchronizer. rst_n_ready asserts with the input and ends on the clock, and only drops
// the ready outputs. rst_n_logic passes through two more plain flops, so it both asserts and ends
// on the clock and can drive synchronous resets without meeting an edge inside a setup window.
// test_mode holds the input inactive, so that a reset pulsed in test mode clears no flop, and holds both
// outputs inactive, so that scan shift is not disturbed.
module octans_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_ready,
  output logic rst_n_logic
);

  logic async_stage1;
  logic async_stage2;
  logic sync_stage1;
  logic sync_stage2;
  logic clear_n;

  assign clear_n = rst_n_in | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      async_stage1 <= 1'b0;
      async_stage2 <= 1'b0;
    end else begin
      async_stage1 <= 1'b1;
      async_stage2 <= async_stage1;
    end
  end

  always_ff @(posedge clk) begin
    sync_stage1 <= async_stage2;
    sync_stage2 <= sync_stage1;
  end

  assign rst_n_ready = async_stage2 | test_mode;
  assign rst_n_logic = sync_stage2 | test_mode;

endmodule
