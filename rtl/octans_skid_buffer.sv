// Two-entry skid buffer. The owner registers its port tready from room_next, so a beat taken
// in the cycle the buffer fills still has an entry to go to. Each entry has its own clock gate
// and is clocked only when it is written.
module octans_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] in_data,
  output logic             room_next,

  input  logic             pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       entry_clock;
  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;

  // occupancy
  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + 2'd1;
    else if (pop && !push)
      count_next = count - 2'd1;
  end

  assign room_next = (count_next != 2'd2);
  assign out_valid = (count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      count <= count_next;
      if (push)
        write_pointer <= !write_pointer;
      if (pop)
        read_pointer <= !read_pointer;
    end
  end

  // entries
  octans_clock_gate u_entry0_gate (
    .clk       (clk),
    .enable    (push && !write_pointer),
    .scan_en   (scan_en),
    .gated_clk (entry_clock[0])
  );

  octans_clock_gate u_entry1_gate (
    .clk       (clk),
    .enable    (push && write_pointer),
    .scan_en   (scan_en),
    .gated_clk (entry_clock[1])
  );

  always_ff @(posedge entry_clock[0]) begin
    entry0 <= in_data;
  end

  always_ff @(posedge entry_clock[1]) begin
    entry1 <= in_data;
  end

  assign out_data = read_pointer ? entry1 : entry0;

endmodule
