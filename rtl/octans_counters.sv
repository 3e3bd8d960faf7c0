// Frame, error and drop counters in the core domain, read through a level handshake from the
// configuration domain. The snapshot and its acknowledge are taken in one core cycle and held
// until the request falls, so the slower side always sees them.
module octans_counters (
  input  logic        clk,
  input  logic        rst_n,

  // events from the egress
  input  logic        ev_frame,
  input  logic        ev_source,
  input  logic        ev_error,
  input  logic        ev_tx_drop,

  // read handshake, request and select from the cfg domain
  input  logic        read_request,
  input  logic [2:0]  read_select,
  output logic        read_ack,
  output logic [31:0] read_value
);

  logic [31:0] fp_frames;
  logic [31:0] xp_frames;
  logic [31:0] fp_errors;
  logic [31:0] xp_errors;
  logic [31:0] tx_drops;

  // counting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fp_frames <= '0;
      xp_frames <= '0;
      fp_errors <= '0;
      xp_errors <= '0;
      tx_drops  <= '0;
    end else begin
      if (ev_frame && !ev_source)
        fp_frames <= fp_frames + 32'd1;
      if (ev_frame && ev_source)
        xp_frames <= xp_frames + 32'd1;
      if (ev_error && !ev_source)
        fp_errors <= fp_errors + 32'd1;
      if (ev_error && ev_source)
        xp_errors <= xp_errors + 32'd1;
      if (ev_tx_drop)
        tx_drops <= tx_drops + 32'd1;
    end
  end

  // snapshot before this cycle's increment
  logic [31:0] selected;

  always_comb begin
    case (read_select)
      3'd0:    selected = fp_frames;
      3'd1:    selected = xp_frames;
      3'd2:    selected = fp_errors;
      3'd3:    selected = xp_errors;
      default: selected = tx_drops;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ack   <= 1'b0;
      read_value <= '0;
    end else if (read_request && !read_ack) begin
      read_ack   <= 1'b1;
      read_value <= selected;
    end else if (!read_request) begin
      read_ack <= 1'b0;
    end
  end

endmodule
