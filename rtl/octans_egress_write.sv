// Egress FIFO write side in the core clock domain.
// Each beat goes to the register-file lanes and its status byte {user, last, bytes} to a flop array,
// and the Gray write pointer follows one cycle later, when the macro holds the beat. A core reset
// closes an open frame with one abort entry, for which one entry is always kept free. A hold from the
// tx side cuts the open frame and stalls frame starts until it is released, and the pointer is cleared
// only inside such a hold while both sides are in reset.
module octans_egress_write (
  input  logic         clk,
  input  logic         rst_n,

  // beats from the inserter
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [5:0]   in_bytes,
  input  logic         in_last,
  input  logic         in_user,
  input  logic         in_source,

  // register-file write port and status array
  output logic         write,
  output logic [5:0]   write_address,
  output logic [511:0] status,

  // pointers and handshake with the tx side
  output logic [6:0]   write_pointer_gray,
  input  logic [6:0]   read_pointer_gray_sync,
  input  logic         tx_hold_sync,
  input  logic         tx_resetting_sync,
  output logic         tx_hold_ack,

  // events to the counters
  output logic         ev_frame,
  output logic         ev_source,
  output logic         ev_error,
  output logic         ev_tx_drop
);

  localparam int ORDINARY_LIMIT = 63;

  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer_seen;
  logic [6:0]  used;
  logic        frame_open;
  logic        dropping;
  logic        stopping;
  logic [15:0] reset_history;
  logic [1:0]  moved_history;

  logic        beat;
  logic        blocked;
  logic        write_beat;
  logic        cut;
  logic        abort;
  logic        clear;
  logic        moved;
  logic        quiet;
  logic        frame_open_next;
  logic        dropping_next;
  logic        stopping_next;
  logic        tx_hold_ack_next;
  logic        space_next;
  logic [7:0]  status_entry;

  // beat decisions
  assign beat       = in_valid && in_ready;
  assign blocked    = stopping || tx_hold_ack || tx_hold_sync;
  assign write_beat = rst_n && beat && !blocked && !dropping;
  assign cut        = rst_n && blocked && !dropping && (frame_open || beat);
  assign abort      = !rst_n && frame_open;
  assign write      = write_beat || abort;
  assign write_address = write_pointer[5:0];

  // The clear needs 16 cycles of core reset so that a tx hold seen here cannot be a stale one
  // from a handshake that this side acknowledged before its reset.
  assign clear = !rst_n && (&reset_history) && tx_hold_sync && tx_resetting_sync;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[14:0], !rst_n};
  end

  // write pointer, never reset
  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
    end else if (write) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    write_pointer_gray <= write_pointer ^ (write_pointer >> 1);
  end

  // status array
  // Each entry is decoded on its own. A variable part-select write becomes a masked shift with a
  // negative offset in the Yosys netlist, which Verilator simulates wrongly.
  assign status_entry = abort ? {1'b1, 1'b1, 6'd32} : {in_user, in_last, in_bytes};

  for (genvar k = 0; k < 64; k++) begin : g_status
    logic [7:0] entry;

    always_ff @(posedge clk) begin
      if (write && write_address == 6'(k)) begin
        entry <= status_entry;
      end
    end

    assign status[k*8 +: 8] = entry;
  end

  // frame state
  always_comb begin
    frame_open_next = frame_open;
    dropping_next   = dropping;
    if (!rst_n) begin
      frame_open_next = 1'b0;
      dropping_next   = 1'b0;
    end else if (cut) begin
      frame_open_next = 1'b0;
      dropping_next   = !(beat && in_last);
    end else if (dropping) begin
      if (beat && in_last) begin
        dropping_next = 1'b0;
      end
    end else if (write_beat) begin
      frame_open_next = !in_last;
    end
  end

  always_ff @(posedge clk) begin
    frame_open <= frame_open_next;
    dropping   <= dropping_next;
  end

  // hold handshake: run, stop until the pointer is quiet, acknowledge until the hold falls
  assign moved = write || clear;
  assign quiet = !moved && !(|moved_history);

  always_ff @(posedge clk) begin
    moved_history <= {moved_history[0], moved};
  end

  always_comb begin
    stopping_next    = stopping;
    tx_hold_ack_next = tx_hold_ack;
    if (!rst_n) begin
      stopping_next    = 1'b0;
      tx_hold_ack_next = 1'b0;
    end else if (tx_hold_ack) begin
      if (!tx_hold_sync) begin
        tx_hold_ack_next = 1'b0;
      end
    end else if (stopping) begin
      if (quiet) begin
        stopping_next    = 1'b0;
        tx_hold_ack_next = 1'b1;
      end
    end else if (tx_hold_sync) begin
      stopping_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    stopping    <= stopping_next;
    tx_hold_ack <= tx_hold_ack_next;
  end

  // fill level against the synchronized read pointer
  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++) begin
      read_pointer_seen[i] <= ^(read_pointer_gray_sync >> i);
    end
  end

  assign used = write_pointer - read_pointer_seen;

  always_comb begin
    if (write_beat) begin
      space_next = used < 7'(ORDINARY_LIMIT - 1);
    end else begin
      space_next = used < 7'(ORDINARY_LIMIT);
    end
  end

  // Frame starts are refused while a hold is seen; one that slips in as the hold arrives is cut.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else if (dropping_next) begin
      in_ready <= 1'b1;
    end else if (frame_open_next) begin
      in_ready <= space_next;
    end else begin
      in_ready <= space_next && !stopping_next && !tx_hold_ack_next && !tx_hold_sync;
    end
  end

  // events
  always_ff @(posedge clk) begin
    ev_frame   <= write_beat && in_last;
    ev_error   <= write_beat && in_last && in_user;
    ev_source  <= in_source;
    ev_tx_drop <= cut;
  end

endmodule
