// Two-entry option queue between the merge pipeline and the inserter. The head is always
// entry 0, so the outputs come straight from its flops, and a pop with two entries moves
// entry 1 forward. Each entry has its own clock gate because it loads about once per frame.
module octans_option_queue #(
  parameter int WIDTH = 810
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  output logic             push_ready,
  output logic             head_valid,
  input  logic             head_ready,
  output logic [WIDTH-1:0] head_entry
);

  logic [1:0]       count;
  logic             pop;
  logic             head_load;
  logic             tail_load;
  logic             head_clk;
  logic             tail_clk;
  logic [WIDTH-1:0] tail_entry;

  assign head_valid = count != 2'd0;
  assign pop = head_valid & head_ready;
  assign push_ready = (count != 2'd2) | head_ready;

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  // entry loads
  assign head_load = (push & ((count == 2'd0) | ((count == 2'd1) & pop))) | (pop & (count == 2'd2));
  assign tail_load = push & (((count == 2'd1) & ~pop) | ((count == 2'd2) & pop));

  octans_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  octans_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_load),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= (count == 2'd2) ? tail_entry : push_entry;
  end

  always_ff @(posedge tail_clk) begin
    tail_entry <= push_entry;
  end

endmodule
