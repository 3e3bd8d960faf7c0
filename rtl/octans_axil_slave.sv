// AXI4-Lite channels with every output registered. Addresses and write data are captured as
// they come, in any order, and one access runs at a time. A read that is held, or that was left
// waiting at the port in the last cycle, goes ahead of a complete write. The register side
// answers with done, in the start cycle or later.
module octans_axil_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_ready,

  // AXI4-Lite
  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  // register side
  output logic        read_start,
  output logic [11:0] read_address,
  output logic        write_start,
  output logic [11:0] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        done,
  input  logic [1:0]  done_response,
  input  logic [31:0] done_data
);

  logic arready;
  logic awready;
  logic wready;
  logic bvalid;
  logic rvalid;
  logic ar_held;
  logic aw_held;
  logic w_held;
  logic busy;
  logic busy_read;
  logic ar_waiting;

  // Port handshakes. The ready outputs are also gated by the synchronous reset, so that their
  // registers need no reset and the ports open in the first cycle out of reset.
  logic ar_take;
  logic aw_take;
  logic w_take;
  logic b_take;
  logic r_take;

  // The asynchronous reset assertion only drops the port outputs. The handshakes use the
  // synchronous reset alone, so no flop sees an edge inside its setup window.
  assign axil_arready = arready && rst_n && rst_n_ready;
  assign axil_awready = awready && rst_n && rst_n_ready;
  assign axil_wready  = wready && rst_n && rst_n_ready;
  assign axil_bvalid  = bvalid && rst_n_ready;
  assign axil_rvalid  = rvalid && rst_n_ready;

  assign ar_take = axil_arvalid && arready && rst_n;
  assign aw_take = axil_awvalid && awready && rst_n;
  assign w_take  = axil_wvalid && wready && rst_n;
  assign b_take  = bvalid && axil_bready;
  assign r_take  = rvalid && axil_rready;

  // capture
  logic ar_held_next;
  logic aw_held_next;
  logic w_held_next;

  assign ar_held_next = ar_take || (ar_held && !r_take);
  assign aw_held_next = aw_take || (aw_held && !b_take);
  assign w_held_next  = w_take || (w_held && !b_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_held <= 1'b0;
      aw_held <= 1'b0;
      w_held  <= 1'b0;
    end else begin
      ar_held <= ar_held_next;
      aw_held <= aw_held_next;
      w_held  <= w_held_next;
    end
  end

  // A read refused at the port stays valid, so it is taken in this cycle or the next.
  // Looking at the registered refusal keeps the port inputs away from the write decode.
  always_ff @(posedge clk) begin
    ar_waiting <= axil_arvalid && !ar_take;
    arready    <= !ar_held_next;
    awready    <= !aw_held_next;
    wready     <= !w_held_next;
  end

  always_ff @(posedge clk) begin
    if (ar_take)
      read_address <= axil_araddr;
    if (aw_take)
      write_address <= axil_awaddr;
    if (w_take) begin
      write_data   <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
  end

  // one access at a time, reads first
  logic idle;
  logic active_read;
  logic active;

  assign idle        = !busy && !bvalid && !rvalid;
  assign read_start  = idle && ar_held;
  assign write_start = idle && !ar_held && !ar_waiting && aw_held && w_held;
  assign active_read = read_start || (busy && busy_read);
  assign active      = read_start || write_start || busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      busy_read  <= 1'b0;
      bvalid     <= 1'b0;
      rvalid     <= 1'b0;
      axil_bresp <= 2'b00;
      axil_rresp <= 2'b00;
      axil_rdata <= '0;
    end else begin
      if (read_start || write_start) begin
        busy      <= !done;
        busy_read <= read_start;
      end else if (done) begin
        busy <= 1'b0;
      end

      // responses
      if (active && done && active_read) begin
        rvalid     <= 1'b1;
        axil_rresp <= done_response;
        axil_rdata <= done_data;
      end else if (r_take) begin
        rvalid <= 1'b0;
      end

      if (active && done && !active_read) begin
        bvalid     <= 1'b1;
        axil_bresp <= done_response;
      end else if (b_take) begin
        bvalid <= 1'b0;
      end
    end
  end

endmodule
