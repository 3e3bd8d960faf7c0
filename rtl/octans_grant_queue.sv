// Order of accepted descriptors by source, so that frames leave in grant order
module octans_grant_queue (
  input  logic clk,
  input  logic rst_n,

  input  logic push,
  input  logic push_source,
  output logic room_next,

  input  logic pop,
  output logic head_valid,
  output logic head_source
);

  logic [3:0] count;
  logic [3:0] count_next;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] read_pointer_next;
  logic [7:0] source;

  // occupancy
  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + 4'd1;
    else if (pop && !push)
      count_next = count - 4'd1;
  end

  assign room_next = (count_next != 4'd8);
  assign read_pointer_next = pop ? read_pointer + 3'd1 : read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= 4'd0;
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      head_valid    <= 1'b0;
    end else begin
      count <= count_next;
      head_valid <= (count_next != 4'd0);
      if (push)
        write_pointer <= write_pointer + 3'd1;
      read_pointer <= read_pointer_next;
    end
  end

  // The head is registered because it selects the 289-bit frame beat. An entry written in this
  // cycle at the next read position is taken from the push.
  always_ff @(posedge clk) begin
    if (push && write_pointer == read_pointer_next)
      head_source <= push_source;
    else
      head_source <= source[read_pointer_next];
  end

  // entries
  always_ff @(posedge clk) begin
    if (push)
      source[write_pointer] <= push_source;
  end

endmodule
