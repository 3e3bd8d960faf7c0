// Octans-ENCAP top: clock roots, reset synchronizers and the six units
module octans_encap #(
  parameter int OPT_WORDS = 16
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         tx_clk,
  input  logic         tx_rst_n,

  // test
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // fast-path frames and descriptors
  input  logic [255:0] fp_axis_tdata,
  input  logic [31:0]  fp_axis_tkeep,
  input  logic         fp_axis_tlast,
  input  logic         fp_axis_tvalid,
  output logic         fp_axis_tready,
  input  logic [127:0] fp_desc_tdata,
  input  logic         fp_desc_tlast,
  input  logic         fp_desc_tvalid,
  output logic         fp_desc_tready,

  // exception-path frames and descriptors
  input  logic [255:0] xp_axis_tdata,
  input  logic [31:0]  xp_axis_tkeep,
  input  logic         xp_axis_tlast,
  input  logic         xp_axis_tvalid,
  output logic         xp_axis_tready,
  input  logic [127:0] xp_desc_tdata,
  input  logic         xp_desc_tlast,
  input  logic         xp_desc_tvalid,
  output logic         xp_desc_tready,

  // MAC
  output logic [255:0] tx_axis_tdata,
  output logic [31:0]  tx_axis_tkeep,
  output logic         tx_axis_tlast,
  output logic         tx_axis_tuser,
  output logic         tx_axis_tvalid,
  input  logic         tx_axis_tready,

  // AXI4-Lite
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready
);

  // clock roots, scan_clk in test mode
  logic core_clock;
  logic cfg_clock;
  logic tx_clock;

  octans_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  octans_clock_mux u_cfg_clock_mux (
    .func_clk  (cfg_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_clock)
  );

  octans_clock_mux u_tx_clock_mux (
    .func_clk  (tx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (tx_clock)
  );

  // reset synchronizers
  logic core_rst_n_ready;
  logic core_rst_n_logic;
  logic cfg_rst_n_ready;
  logic cfg_rst_n_logic;
  logic tx_rst_n_ready;
  logic tx_rst_n_logic;

  octans_reset_sync u_core_reset (
    .clk         (core_clock),
    .rst_n_in    (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_ready (core_rst_n_ready),
    .rst_n_logic (core_rst_n_logic)
  );

  octans_reset_sync u_cfg_reset (
    .clk         (cfg_clock),
    .rst_n_in    (cfg_rst_n),
    .test_mode   (test_mode),
    .rst_n_ready (cfg_rst_n_ready),
    .rst_n_logic (cfg_rst_n_logic)
  );

  octans_reset_sync u_tx_reset (
    .clk         (tx_clock),
    .rst_n_in    (tx_rst_n),
    .test_mode   (test_mode),
    .rst_n_ready (tx_rst_n_ready),
    .rst_n_logic (tx_rst_n_logic)
  );

  // ingress to merge unit
  logic         desc_slot;
  logic         desc_valid;
  logic         desc_source;
  logic [7:0]   desc_template;
  logic [6:0]   desc_opt_offset;
  logic [6:0]   desc_ip_offset;
  logic [3:0]   desc_ip_version;
  logic [3:0]   desc_meta_mask;
  logic [127:0] desc_meta;

  // ingress to inserter
  logic         frame_valid;
  logic         frame_ready;
  logic [255:0] frame_data;
  logic [31:0]  frame_keep;
  logic         frame_last;
  logic         frame_source;

  // merge unit and template store
  logic         key_read;
  logic [7:0]   key_index;
  logic [127:0] key_row4;
  logic [127:0] key_row5;
  logic         byte_read;
  logic [7:0]   byte_index;
  logic [127:0] byte_row0;
  logic [127:0] byte_row1;
  logic [127:0] byte_row2;
  logic [127:0] byte_row3;

  // control to template store and merge unit
  logic         table_req;
  logic [2:0]   table_bank;
  logic [7:0]   table_index;
  logic [127:0] table_data;
  logic         table_ack;
  logic [99:0]  formats;

  // merge unit to inserter
  logic                   opt_valid;
  logic                   opt_ready;
  logic [OPT_WORDS*32-1:0] opt_area;
  logic [4:0]             opt_words;
  logic                   opt_crit;
  logic [15:0]            opt_sum;
  logic                   opt_error;
  logic [6:0]             opt_opt_offset;
  logic [6:0]             opt_ip_offset;
  logic [3:0]             opt_ip_version;
  logic                   opt_source;

  // inserter to egress
  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_data;
  logic [5:0]   out_bytes;
  logic         out_last;
  logic         out_user;
  logic         out_source;

  // egress events to control
  logic         ev_frame;
  logic         ev_source;
  logic         ev_error;
  logic         ev_tx_drop;

  // units
  octans_ingress u_ingress (
    .clk             (core_clock),
    .rst_n           (core_rst_n_logic),
    .rst_n_ready     (core_rst_n_ready),
    .scan_en         (scan_en),
    .fp_axis_tdata   (fp_axis_tdata),
    .fp_axis_tkeep   (fp_axis_tkeep),
    .fp_axis_tlast   (fp_axis_tlast),
    .fp_axis_tvalid  (fp_axis_tvalid),
    .fp_axis_tready  (fp_axis_tready),
    .fp_desc_tdata   (fp_desc_tdata),
    .fp_desc_tlast   (fp_desc_tlast),
    .fp_desc_tvalid  (fp_desc_tvalid),
    .fp_desc_tready  (fp_desc_tready),
    .xp_axis_tdata   (xp_axis_tdata),
    .xp_axis_tkeep   (xp_axis_tkeep),
    .xp_axis_tlast   (xp_axis_tlast),
    .xp_axis_tvalid  (xp_axis_tvalid),
    .xp_axis_tready  (xp_axis_tready),
    .xp_desc_tdata   (xp_desc_tdata),
    .xp_desc_tlast   (xp_desc_tlast),
    .xp_desc_tvalid  (xp_desc_tvalid),
    .xp_desc_tready  (xp_desc_tready),
    .desc_slot       (desc_slot),
    .desc_valid      (desc_valid),
    .desc_source     (desc_source),
    .desc_template   (desc_template),
    .desc_opt_offset (desc_opt_offset),
    .desc_ip_offset  (desc_ip_offset),
    .desc_ip_version (desc_ip_version),
    .desc_meta_mask  (desc_meta_mask),
    .desc_meta       (desc_meta),
    .frame_valid     (frame_valid),
    .frame_ready     (frame_ready),
    .frame_data      (frame_data),
    .frame_keep      (frame_keep),
    .frame_last      (frame_last),
    .frame_source    (frame_source)
  );

  octans_template_store u_store (
    .clk         (core_clock),
    .rst_n       (core_rst_n_logic),
    .scan_en     (scan_en),
    .key_read    (key_read),
    .key_index   (key_index),
    .key_row4    (key_row4),
    .key_row5    (key_row5),
    .byte_read   (byte_read),
    .byte_index  (byte_index),
    .byte_row0   (byte_row0),
    .byte_row1   (byte_row1),
    .byte_row2   (byte_row2),
    .byte_row3   (byte_row3),
    .table_req   (table_req),
    .table_bank  (table_bank),
    .table_index (table_index),
    .table_data  (table_data),
    .table_ack   (table_ack)
  );

  octans_merge #(
    .OPT_WORDS (OPT_WORDS)
  ) u_merge (
    .clk             (core_clock),
    .rst_n           (core_rst_n_logic),
    .scan_en         (scan_en),
    .desc_slot       (desc_slot),
    .desc_valid      (desc_valid),
    .desc_source     (desc_source),
    .desc_template   (desc_template),
    .desc_opt_offset (desc_opt_offset),
    .desc_ip_offset  (desc_ip_offset),
    .desc_ip_version (desc_ip_version),
    .desc_meta_mask  (desc_meta_mask),
    .desc_meta       (desc_meta),
    .formats         (formats),
    .key_read        (key_read),
    .key_index       (key_index),
    .key_row4        (key_row4),
    .key_row5        (key_row5),
    .byte_read       (byte_read),
    .byte_index      (byte_index),
    .byte_row0       (byte_row0),
    .byte_row1       (byte_row1),
    .byte_row2       (byte_row2),
    .byte_row3       (byte_row3),
    .opt_valid       (opt_valid),
    .opt_ready       (opt_ready),
    .opt_area        (opt_area),
    .opt_words       (opt_words),
    .opt_crit        (opt_crit),
    .opt_sum         (opt_sum),
    .opt_error       (opt_error),
    .opt_opt_offset  (opt_opt_offset),
    .opt_ip_offset   (opt_ip_offset),
    .opt_ip_version  (opt_ip_version),
    .opt_source      (opt_source)
  );

  octans_inserter #(
    .OPT_WORDS (OPT_WORDS)
  ) u_inserter (
    .clk            (core_clock),
    .rst_n          (core_rst_n_logic),
    .scan_en        (scan_en),
    .frame_valid    (frame_valid),
    .frame_ready    (frame_ready),
    .frame_data     (frame_data),
    .frame_keep     (frame_keep),
    .frame_last     (frame_last),
    .frame_source   (frame_source),
    .opt_valid      (opt_valid),
    .opt_ready      (opt_ready),
    .opt_area       (opt_area),
    .opt_words      (opt_words),
    .opt_crit       (opt_crit),
    .opt_sum        (opt_sum),
    .opt_error      (opt_error),
    .opt_opt_offset (opt_opt_offset),
    .opt_ip_offset  (opt_ip_offset),
    .opt_ip_version (opt_ip_version),
    .opt_source     (opt_source),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_bytes      (out_bytes),
    .out_last       (out_last),
    .out_user       (out_user),
    .out_source     (out_source)
  );

  octans_egress u_egress (
    .core_clk         (core_clock),
    .core_rst_n_logic (core_rst_n_logic),
    .tx_clk           (tx_clock),
    .tx_rst_n_logic   (tx_rst_n_logic),
    .tx_rst_n_ready   (tx_rst_n_ready),
    .in_valid         (out_valid),
    .in_ready         (out_ready),
    .in_data          (out_data),
    .in_bytes         (out_bytes),
    .in_last          (out_last),
    .in_user          (out_user),
    .in_source        (out_source),
    .ev_frame         (ev_frame),
    .ev_source        (ev_source),
    .ev_error         (ev_error),
    .ev_tx_drop       (ev_tx_drop),
    .tx_axis_tdata    (tx_axis_tdata),
    .tx_axis_tkeep    (tx_axis_tkeep),
    .tx_axis_tlast    (tx_axis_tlast),
    .tx_axis_tuser    (tx_axis_tuser),
    .tx_axis_tvalid   (tx_axis_tvalid),
    .tx_axis_tready   (tx_axis_tready)
  );

  octans_control #(
    .OPT_WORDS (OPT_WORDS)
  ) u_control (
    .cfg_clk          (cfg_clock),
    .cfg_rst_n_logic  (cfg_rst_n_logic),
    .cfg_rst_n_ready  (cfg_rst_n_ready),
    .core_clk         (core_clock),
    .core_rst_n_logic (core_rst_n_logic),
    .scan_en          (scan_en),
    .axil_awaddr      (axil_awaddr),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_bresp       (axil_bresp),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_araddr      (axil_araddr),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .table_req        (table_req),
    .table_bank       (table_bank),
    .table_index      (table_index),
    .table_data       (table_data),
    .table_ack        (table_ack),
    .formats          (formats),
    .ev_frame         (ev_frame),
    .ev_source        (ev_source),
    .ev_error         (ev_error),
    .ev_tx_drop       (ev_tx_drop)
  );

  // scan chains are stitched by the flow after placement
  assign scan_out = '0;

endmodule
