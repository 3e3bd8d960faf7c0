// Egress: two-clock FIFO of 256-bit beats from core_clk to tx_clk, and the MAC output stage.
// Four 64x64 register files hold the beat lanes, a flop array on the write side holds each entry's
// status, and the Gray pointers and the hold handshake cross through two-flop synchronizers.
module octans_egress (
  input  logic         core_clk,
  input  logic         core_rst_n_logic,
  input  logic         tx_clk,
  input  logic         tx_rst_n_logic,
  input  logic         tx_rst_n_ready,

  // beats from the inserter
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [5:0]   in_bytes,
  input  logic         in_last,
  input  logic         in_user,
  input  logic         in_source,

  // events to control
  output logic         ev_frame,
  output logic         ev_source,
  output logic         ev_error,
  output logic         ev_tx_drop,

  // MAC
  output logic [255:0] tx_axis_tdata,
  output logic [31:0]  tx_axis_tkeep,
  output logic         tx_axis_tlast,
  output logic         tx_axis_tuser,
  output logic         tx_axis_tvalid,
  input  logic         tx_axis_tready
);

  logic         write;
  logic [5:0]   write_address;
  logic [511:0] status;
  logic         read;
  logic [5:0]   read_address;
  logic [255:0] read_data;

  logic [6:0]   write_pointer_gray;
  logic [6:0]   write_pointer_gray_sync;
  logic [6:0]   read_pointer_gray;
  logic [6:0]   read_pointer_gray_sync;
  logic         tx_hold;
  logic         tx_hold_sync;
  logic         tx_resetting;
  logic         tx_resetting_sync;
  logic         tx_hold_ack;
  logic         tx_hold_ack_sync;

  // The write side takes no asynchronously asserted reset: in_ready also enables the write
  // pointer, which must not see the reset's edge, and the inserter behind it is reset by
  // core_rst_n_logic.

  octans_egress_write u_write (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n_logic),
    .in_valid               (in_valid),
    .in_ready               (in_ready),
    .in_bytes               (in_bytes),
    .in_last                (in_last),
    .in_user                (in_user),
    .in_source              (in_source),
    .write                  (write),
    .write_address          (write_address),
    .status                 (status),
    .write_pointer_gray     (write_pointer_gray),
    .read_pointer_gray_sync (read_pointer_gray_sync),
    .tx_hold_sync           (tx_hold_sync),
    .tx_resetting_sync      (tx_resetting_sync),
    .tx_hold_ack            (tx_hold_ack),
    .ev_frame               (ev_frame),
    .ev_source              (ev_source),
    .ev_error               (ev_error),
    .ev_tx_drop             (ev_tx_drop)
  );

  octans_egress_read u_read (
    .clk                     (tx_clk),
    .rst_n                   (tx_rst_n_logic),
    .rst_n_ready             (tx_rst_n_ready),
    .write_pointer_gray_sync (write_pointer_gray_sync),
    .tx_hold_ack_sync        (tx_hold_ack_sync),
    .read_pointer_gray       (read_pointer_gray),
    .tx_hold                 (tx_hold),
    .tx_resetting            (tx_resetting),
    .read                    (read),
    .read_address            (read_address),
    .read_data               (read_data),
    .status                  (status),
    .tx_axis_tdata           (tx_axis_tdata),
    .tx_axis_tkeep           (tx_axis_tkeep),
    .tx_axis_tlast           (tx_axis_tlast),
    .tx_axis_tuser           (tx_axis_tuser),
    .tx_axis_tvalid          (tx_axis_tvalid),
    .tx_axis_tready          (tx_axis_tready)
  );

  // FIFO lanes, lane k holds beat bits [64k+63:64k]
  octans_regfile_64x64 u_fifo_lane0 (
    .wclk  (core_clk),
    .write (write),
    .waddr (write_address),
    .wdata (in_data[63:0]),
    .rclk  (tx_clk),
    .read  (read),
    .raddr (read_address),
    .rdata (read_data[63:0])
  );

  octans_regfile_64x64 u_fifo_lane1 (
    .wclk  (core_clk),
    .write (write),
    .waddr (write_address),
    .wdata (in_data[127:64]),
    .rclk  (tx_clk),
    .read  (read),
    .raddr (read_address),
    .rdata (read_data[127:64])
  );

  octans_regfile_64x64 u_fifo_lane2 (
    .wclk  (core_clk),
    .write (write),
    .waddr (write_address),
    .wdata (in_data[191:128]),
    .rclk  (tx_clk),
    .read  (read),
    .raddr (read_address),
    .rdata (read_data[191:128])
  );

  octans_regfile_64x64 u_fifo_lane3 (
    .wclk  (core_clk),
    .write (write),
    .waddr (write_address),
    .wdata (in_data[255:192]),
    .rclk  (tx_clk),
    .read  (read),
    .raddr (read_address),
    .rdata (read_data[255:192])
  );

  // core to tx
  octans_gray_sync #(
    .WIDTH (7)
  ) u_write_pointer_sync (
    .clk (tx_clk),
    .d   (write_pointer_gray),
    .q   (write_pointer_gray_sync)
  );

  octans_sync u_hold_ack_sync (
    .clk (tx_clk),
    .d   (tx_hold_ack),
    .q   (tx_hold_ack_sync)
  );

  // tx to core
  octans_gray_sync #(
    .WIDTH (7)
  ) u_read_pointer_sync (
    .clk (core_clk),
    .d   (read_pointer_gray),
    .q   (read_pointer_gray_sync)
  );

  octans_sync u_hold_sync (
    .clk (core_clk),
    .d   (tx_hold),
    .q   (tx_hold_sync)
  );

  octans_sync u_resetting_sync (
    .clk (core_clk),
    .d   (tx_resetting),
    .q   (tx_resetting_sync)
  );

endmodule
