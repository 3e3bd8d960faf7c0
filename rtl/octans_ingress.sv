// Ingress of the two north sources (index 0 fast path, 1 exception path). Each source has a
// skid buffer for frame beats and one for descriptor beat 0. A source holding beat 0 requests
// the arbiter, which grants when the merge unit offers a slot, and beat 1 is taken from the port
// in the next cycle only, going straight to the merge unit. Every acceptance pushes its source
// into the grant queue, and the frame multiplexer follows the queue head until tlast.
module octans_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_ready,
  input  logic         scan_en,

  // fast path
  input  logic [255:0] fp_axis_tdata,
  input  logic [31:0]  fp_axis_tkeep,
  input  logic         fp_axis_tlast,
  input  logic         fp_axis_tvalid,
  output logic         fp_axis_tready,
  input  logic [127:0] fp_desc_tdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         fp_desc_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         fp_desc_tvalid,
  output logic         fp_desc_tready,

  // exception path
  input  logic [255:0] xp_axis_tdata,
  input  logic [31:0]  xp_axis_tkeep,
  input  logic         xp_axis_tlast,
  input  logic         xp_axis_tvalid,
  output logic         xp_axis_tready,
  input  logic [127:0] xp_desc_tdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         xp_desc_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         xp_desc_tvalid,
  output logic         xp_desc_tready,

  // descriptors to the merge unit
  input  logic         desc_slot,
  output logic         desc_valid,
  output logic         desc_source,
  output logic [7:0]   desc_template,
  output logic [6:0]   desc_opt_offset,
  output logic [6:0]   desc_ip_offset,
  output logic [3:0]   desc_ip_version,
  output logic [3:0]   desc_meta_mask,
  output logic [127:0] desc_meta,

  // frames to the inserter
  output logic         frame_valid,
  input  logic         frame_ready,
  output logic [255:0] frame_data,
  output logic [31:0]  frame_keep,
  output logic         frame_last,
  output logic         frame_source
);

  localparam int FRAME_WIDTH = 256 + 32 + 1;
  localparam int HEAD_WIDTH  = 8 + 7 + 7 + 4 + 4;

  // port views by source
  logic [FRAME_WIDTH-1:0] axis_beat [2];
  logic [1:0]             axis_tvalid;
  logic [1:0]             axis_tlast;
  logic [127:0]           desc_tdata [2];
  logic [1:0]             desc_tvalid;

  assign axis_beat[0]  = {fp_axis_tlast, fp_axis_tkeep, fp_axis_tdata};
  assign axis_beat[1]  = {xp_axis_tlast, xp_axis_tkeep, xp_axis_tdata};
  assign axis_tvalid   = {xp_axis_tvalid, fp_axis_tvalid};
  assign axis_tlast    = {xp_axis_tlast, fp_axis_tlast};
  assign desc_tdata[0] = fp_desc_tdata;
  assign desc_tdata[1] = xp_desc_tdata;
  assign desc_tvalid   = {xp_desc_tvalid, fp_desc_tvalid};

  // Ready registers. The ports are also gated by the synchronous reset, so that the registers
  // need no reset and the ports open in the first cycle out of reset.
  logic [1:0] axis_ready;
  logic [1:0] axis_ready_next;
  logic [1:0] desc_ready;
  logic [1:0] desc_ready_next;
  logic [1:0] axis_port_ready;
  logic [1:0] desc_port_ready;

  assign axis_port_ready = axis_ready & {2{rst_n}};
  assign desc_port_ready = desc_ready & {2{rst_n}};

  // The asynchronous reset assertion only drops the port outputs. It must not reach the
  // handshakes below, whose flops would then see an edge inside their setup window.
  assign fp_axis_tready = axis_port_ready[0] && rst_n_ready;
  assign xp_axis_tready = axis_port_ready[1] && rst_n_ready;
  assign fp_desc_tready = desc_port_ready[0] && rst_n_ready;
  assign xp_desc_tready = desc_port_ready[1] && rst_n_ready;

  always_ff @(posedge clk) begin
    axis_ready <= axis_ready_next;
    desc_ready <= desc_ready_next;
  end

  // shared control
  logic [1:0] grant;
  logic [1:0] grant_next;
  logic [1:0] head_held;
  logic [1:0] head_push;
  logic [1:0] accept;
  logic       queue_room_next;
  logic       offer;
  logic       head_valid;
  logic       head_source;
  logic [1:0] frame_pop;
  logic       frame_take;

  // descriptor ports
  logic [HEAD_WIDTH-1:0] head_data [2];
  logic [1:0]            head_room_next;
  logic [1:0]            head_held_next;

  for (genvar s = 0; s < 2; s++) begin : g_desc
    // beat 0 while no beat 0 is held, else beat 1
    assign head_push[s] = desc_tvalid[s] && desc_port_ready[s] && !head_held[s];
    assign accept[s]    = desc_tvalid[s] && desc_port_ready[s] && head_held[s];

    octans_skid_buffer #(
      .WIDTH (HEAD_WIDTH)
    ) u_head_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (head_push[s]),
      .in_data   ({desc_tdata[s][35:32], desc_tdata[s][27:24], desc_tdata[s][22:16],
                   desc_tdata[s][14:8], desc_tdata[s][7:0]}),
      .room_next (head_room_next[s]),
      .pop       (accept[s]),
      .out_valid (head_held[s]),
      .out_data  (head_data[s])
    );

    // beat 1 is offered for exactly the cycle after a slot
    assign head_held_next[s]  = (head_held[s] && !accept[s]) || head_push[s];
    assign desc_ready_next[s] = head_held_next[s] ? (offer && grant_next[s]) : head_room_next[s];
  end

  // arbiter: a slot is offered only when the grant queue can take the acceptance
  assign offer = desc_slot && queue_room_next;

  octans_arbiter #(
    .SOURCES (2)
  ) u_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .request       (head_held & ~accept),
    .offer         (offer),
    .release_grant (accept != 2'b00),
    .grant         (grant),
    .grant_next    (grant_next)
  );

  // descriptor to the merge unit, selected by the one-hot grant
  logic [HEAD_WIDTH-1:0] granted_head;

  assign granted_head = ({HEAD_WIDTH{grant[0]}} & head_data[0]) | ({HEAD_WIDTH{grant[1]}} & head_data[1]);

  assign desc_valid      = (accept != 2'b00);
  assign desc_source     = grant[1];
  assign desc_template   = granted_head[7:0];
  assign desc_opt_offset = granted_head[14:8];
  assign desc_ip_offset  = granted_head[21:15];
  assign desc_ip_version = granted_head[25:22];
  assign desc_meta_mask  = granted_head[29:26];
  assign desc_meta       = ({128{grant[0]}} & desc_tdata[0]) | ({128{grant[1]}} & desc_tdata[1]);

  // grant queue
  octans_grant_queue u_grant_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (desc_valid),
    .push_source (desc_source),
    .room_next   (queue_room_next),
    .pop         (frame_take && frame_last),
    .head_valid  (head_valid),
    .head_source (head_source)
  );

  // frame ports
  logic [FRAME_WIDTH-1:0] buffer_data [2];
  logic [1:0]             buffer_valid;
  logic [1:0]             frame_push;
  logic [1:0]             frame_room_next;
  logic [1:0]             in_frame;
  logic [1:0]             in_frame_next;
  logic [3:0]             credit [2];
  logic [3:0]             credit_next [2];

  for (genvar s = 0; s < 2; s++) begin : g_frame
    assign frame_push[s] = axis_tvalid[s] && axis_port_ready[s];

    octans_skid_buffer #(
      .WIDTH (FRAME_WIDTH)
    ) u_frame_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (frame_push[s]),
      .in_data   (axis_beat[s]),
      .room_next (frame_room_next[s]),
      .pop       (frame_pop[s]),
      .out_valid (buffer_valid[s]),
      .out_data  (buffer_data[s])
    );

    // A first beat is taken only against an accepted descriptor whose frame has not started
    always_comb begin
      credit_next[s] = credit[s];
      if (accept[s] && !(frame_push[s] && !in_frame[s]))
        credit_next[s] = credit[s] + 4'd1;
      else if (!accept[s] && frame_push[s] && !in_frame[s])
        credit_next[s] = credit[s] - 4'd1;
    end

    assign in_frame_next[s]   = frame_push[s] ? !axis_tlast[s] : in_frame[s];
    assign axis_ready_next[s] = frame_room_next[s] && (in_frame_next[s] || (credit_next[s] != 4'd0));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_frame[s] <= 1'b0;
        credit[s]   <= 4'd0;
      end else begin
        in_frame[s] <= in_frame_next[s];
        credit[s]   <= credit_next[s];
      end
    end
  end

  // frame multiplexer on the queue head
  logic [FRAME_WIDTH-1:0] head_beat;

  assign head_beat    = head_source ? buffer_data[1] : buffer_data[0];
  assign frame_valid  = head_valid && buffer_valid[head_source];
  assign frame_data   = head_beat[255:0];
  assign frame_keep   = head_beat[287:256];
  assign frame_last   = head_beat[288];
  assign frame_source = head_source;
  assign frame_take   = frame_valid && frame_ready;
  assign frame_pop    = {frame_take && head_source, frame_take && !head_source};

endmodule
