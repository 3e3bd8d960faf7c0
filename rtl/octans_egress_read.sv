// Egress FIFO read side and MAC output stage in the tx clock domain.
// Reads run ahead of the MAC: an entry is read when the synchronized write pointer shows it, its beat
// lands in a 4-entry queue three cycles later, and the queue feeds the output register, so a read is
// issued only while the queue has room for everything in flight. While hold is high (tx reset, and
// until the core side has acknowledged) the read pointer follows the write pointer, which discards
// the FIFO contents, and the pipeline is empty.
module octans_egress_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_ready,

  // pointers and handshake with the core side
  input  logic [6:0]   write_pointer_gray_sync,
  input  logic         tx_hold_ack_sync,
  output logic [6:0]   read_pointer_gray,
  output logic         tx_hold,
  output logic         tx_resetting,

  // register-file read port and status array
  output logic         read,
  output logic [5:0]   read_address,
  input  logic [255:0] read_data,
  input  logic [511:0] status,

  // MAC
  output logic [255:0] tx_axis_tdata,
  output logic [31:0]  tx_axis_tkeep,
  output logic         tx_axis_tlast,
  output logic         tx_axis_tuser,
  output logic         tx_axis_tvalid,
  input  logic         tx_axis_tready
);

  logic [6:0]   read_pointer;
  logic [6:0]   freed_pointer;
  logic [6:0]   write_pointer_sync;
  logic         releasing;
  logic [7:0]   hold_history;
  logic         empty;
  logic [2:0]   in_flight;
  logic         issue;

  logic         stage1_valid;
  logic [7:0]   stage1_status;
  logic         stage2_valid;
  logic [7:0]   stage2_status;

  logic [255:0] queue_data [4];
  logic [7:0]   queue_status [4];
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [2:0]   queue_count;
  logic [3:0]   queue_enable;
  logic         pop;

  logic         out_valid;
  logic [7:0]   head_status;
  logic [31:0]  head_keep;

  // Hold handshake: hold is set by reset and released one cycle after the acknowledge is seen out
  // of reset. An acknowledge counts only after 8 cycles of hold, so that one left over from the
  // previous handshake has fallen by then and the core side has seen this hold.
  always_ff @(posedge clk) begin
    hold_history <= {hold_history[6:0], tx_hold};
  end

  always_ff @(posedge clk) begin
    tx_resetting <= !rst_n;
    if (!rst_n) begin
      tx_hold   <= 1'b1;
      releasing <= 1'b0;
    end else if (releasing) begin
      tx_hold   <= 1'b0;
      releasing <= 1'b0;
    end else if (tx_hold && (&hold_history) && tx_hold_ack_sync) begin
      releasing <= 1'b1;
    end
  end

  // read pointer
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      write_pointer_sync[i] = ^(write_pointer_gray_sync >> i);
    end
  end

  assign empty     = (read_pointer ^ (read_pointer >> 1)) == write_pointer_gray_sync;
  assign in_flight = queue_count + 3'(stage1_valid) + 3'(stage2_valid);
  assign issue     = !tx_hold && !empty && in_flight < 3'd4;

  assign read         = issue;
  assign read_address = read_pointer[5:0];

  // An entry is handed back to the core side one cycle after the macro has read it. While following,
  // the pointers jump with the write pointer, so the Gray read pointer may change in several bits at
  // once. The core side then writes only entries that are discarded, and the pointer stands still for
  // a cycle before the hold falls, so the core side sees a settled value when it relies on it again.
  always_ff @(posedge clk) begin
    if (tx_hold) begin
      read_pointer      <= write_pointer_sync;
      freed_pointer     <= write_pointer_sync;
      read_pointer_gray <= write_pointer_gray_sync;
    end else begin
      if (issue) begin
        read_pointer <= read_pointer + 7'd1;
      end
      freed_pointer     <= read_pointer;
      read_pointer_gray <= freed_pointer ^ (freed_pointer >> 1);
    end
  end

  // read pipeline, status taken beside the macro read
  always_ff @(posedge clk) begin
    if (tx_hold) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
    end
  end

  // the status byte is taken only for an entry that the synchronized write pointer shows
  always_ff @(posedge clk) begin
    if (issue) begin
      stage1_status <= status[read_pointer[5:0]*8 +: 8];
    end
    stage2_status <= stage1_status;
  end

  // capture queue beside the macros
  for (genvar k = 0; k < 4; k++) begin : g_queue
    assign queue_enable[k] = stage2_valid && queue_tail == 2'(k);

    logic [255:0] entry_data;
    logic [7:0]   entry_status;

    always_ff @(posedge clk) begin
      if (queue_enable[k]) begin
        entry_data   <= read_data;
        entry_status <= stage2_status;
      end
    end

    assign queue_data[k]   = entry_data;
    assign queue_status[k] = entry_status;
  end

  assign pop = queue_count != 3'd0 && (!out_valid || tx_axis_tready);

  always_ff @(posedge clk) begin
    if (tx_hold) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (stage2_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(stage2_valid) - 3'(pop);
    end
  end

  // output register
  assign head_status = queue_status[queue_head];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      head_keep[i] = head_status[5:0] > 6'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      tx_axis_tdata <= queue_data[queue_head];
    end
  end

  always_ff @(posedge clk) begin
    if (tx_hold) begin
      out_valid     <= 1'b0;
      tx_axis_tkeep <= 32'd0;
      tx_axis_tlast <= 1'b0;
      tx_axis_tuser <= 1'b0;
    end else if (pop) begin
      out_valid     <= 1'b1;
      tx_axis_tkeep <= head_keep;
      tx_axis_tlast <= head_status[6];
      tx_axis_tuser <= head_status[7];
    end else if (tx_axis_tready) begin
      out_valid <= 1'b0;
    end
  end

  // valid falls at once with the reset input
  assign tx_axis_tvalid = out_valid && rst_n_ready;

endmodule
