// Register block on cfg_clk behind the AXI4-Lite slave, with the counters in the core domain.
// Table commits and counter reads run four-phase level handshakes with the core side, which is
// synchronous 2:1 and timed both ways, so no synchronizers are used. Every register that takes
// a signal from the other domain is in this unit: the core copies of the staged row and of the
// formats, the commit request and counter request as seen by the core, and the acknowledges,
// counter value and core reset state as seen by cfg.
module octans_control #(
  parameter int OPT_WORDS = 16
) (
  input  logic         cfg_clk,
  input  logic         cfg_rst_n_logic,
  input  logic         cfg_rst_n_ready,
  input  logic         core_clk,
  input  logic         core_rst_n_logic,
  input  logic         scan_en,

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
  input  logic         axil_rready,

  // table writes to the template store (core domain)
  output logic         table_req,
  output logic [2:0]   table_bank,
  output logic [7:0]   table_index,
  output logic [127:0] table_data,
  input  logic         table_ack,

  // metadata formats to the merge unit (core domain)
  output logic [99:0]  formats,

  // events from the egress (core domain)
  input  logic         ev_frame,
  input  logic         ev_source,
  input  logic         ev_error,
  input  logic         ev_tx_drop
);

  localparam logic [31:0] ID_VALUE = 32'h4F454E31;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  // register word offsets (byte offset / 4)
  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_PARAMS       = 10'h001;
  localparam logic [9:0] WORD_STATUS       = 10'h002;
  localparam logic [9:0] WORD_TABLE_ADDR   = 10'h004;
  localparam logic [9:0] WORD_TABLE_DATA0  = 10'h005;
  localparam logic [9:0] WORD_TABLE_COMMIT = 10'h009;
  localparam logic [9:0] WORD_FORMAT0      = 10'h00C;
  localparam logic [9:0] WORD_FP_FRAMES    = 10'h010;
  localparam logic [9:0] WORD_TX_DROPS     = 10'h014;

  // AXI4-Lite channels
  logic        read_start;
  logic        write_start;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] read_address;
  logic [11:0] write_address;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        done;
  logic [1:0]  done_response;
  logic [31:0] done_data;

  octans_axil_slave u_axil_slave (
    .clk           (cfg_clk),
    .rst_n         (cfg_rst_n_logic),
    .rst_n_ready   (cfg_rst_n_ready),
    .axil_awaddr   (axil_awaddr),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_bresp    (axil_bresp),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_araddr   (axil_araddr),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .read_start    (read_start),
    .read_address  (read_address),
    .write_start   (write_start),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .done          (done),
    .done_response (done_response),
    .done_data     (done_data)
  );

  // address decode
  logic [9:0] read_word;
  logic [9:0] write_word;
  logic       read_counter;
  logic       write_commit;

  assign read_word    = read_address[11:2];
  assign write_word   = write_address[11:2];
  assign read_counter = (read_word >= WORD_FP_FRAMES) && (read_word <= WORD_TX_DROPS);
  assign write_commit = (write_word == WORD_TABLE_COMMIT);

  logic [31:0] strobe_mask;

  assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // core reset state as seen from cfg
  logic core_in_reset;

  always_ff @(posedge core_clk) begin
    core_in_reset <= !core_rst_n_logic;
  end

  // Sequencing of commits and counter reads. A core reset seen before or during the handshake
  // ends it with SLVERR.
  typedef enum logic [1:0] {
    IDLE,
    COUNTER,
    COMMIT
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        commit_request;
  logic        commit_request_next;
  logic        counter_request;
  logic        counter_request_next;
  logic        write_apply;
  logic [31:0] register_data;
  logic        table_req_core;
  logic        counter_ack;
  logic [31:0] counter_value;
  logic [10:0] table_address;

  always_comb begin
    state_next           = state;
    commit_request_next  = commit_request;
    counter_request_next = counter_request;
    write_apply          = 1'b0;
    done                 = 1'b0;
    done_response        = OKAY;
    done_data            = '0;

    case (state)
      IDLE: begin
        if (read_start) begin
          if (!read_counter) begin
            done      = 1'b1;
            done_data = register_data;
          end else begin
            state_next = COUNTER;
          end
        end else if (write_start) begin
          if (!write_commit) begin
            done        = 1'b1;
            write_apply = 1'b1;
          end else if (table_address[10:8] > 3'd5) begin
            done          = 1'b1;
            done_response = SLVERR;
          end else begin
            state_next = COMMIT;
          end
        end
      end

      COUNTER: begin
        if (core_in_reset) begin
          done                 = 1'b1;
          done_response        = SLVERR;
          counter_request_next = 1'b0;
          state_next           = IDLE;
        end else if (counter_request && counter_ack) begin
          done                 = 1'b1;
          done_data            = counter_value;
          counter_request_next = 1'b0;
          state_next           = IDLE;
        end else if (!counter_request && !counter_ack) begin
          counter_request_next = 1'b1;
        end
      end

      COMMIT: begin
        if (core_in_reset) begin
          done                = 1'b1;
          done_response       = SLVERR;
          commit_request_next = 1'b0;
          state_next          = IDLE;
        end else if (commit_request && table_ack) begin
          done                = 1'b1;
          commit_request_next = 1'b0;
          state_next          = IDLE;
        end else if (!commit_request && !table_ack && !table_req_core) begin
          commit_request_next = 1'b1;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_logic) begin
      state           <= IDLE;
      commit_request  <= 1'b0;
      counter_request <= 1'b0;
    end else begin
      state           <= state_next;
      commit_request  <= commit_request_next;
      counter_request <= counter_request_next;
    end
  end

  // table address
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_logic) begin
      table_address <= '0;
    end else if (write_apply && (write_word == WORD_TABLE_ADDR)) begin
      table_address <= (table_address & ~strobe_mask[10:0]) | (write_data[10:0] & strobe_mask[10:0]);
    end
  end

  // staged row, one clock gate per word
  logic [31:0] staged [4];
  logic [3:0]  staged_enable;
  logic [3:0]  staged_clock;

  for (genvar k = 0; k < 4; k++) begin : g_staged
    assign staged_enable[k] = !cfg_rst_n_logic || (write_apply && (write_word == WORD_TABLE_DATA0 + 10'(k)));

    octans_clock_gate u_staged_gate (
      .clk       (cfg_clk),
      .enable    (staged_enable[k]),
      .scan_en   (scan_en),
      .gated_clk (staged_clock[k])
    );

    logic [31:0] word;

    always_ff @(posedge staged_clock[k]) begin
      if (!cfg_rst_n_logic)
        word <= '0;
      else
        word <= (word & ~strobe_mask) | (write_data & strobe_mask);
    end

    assign staged[k] = word;
  end

  // Formats. The core copy loads the cfg register's next value, so a descriptor accepted in any
  // core cycle after bvalid rises already sees the new format.
  logic [24:0] format_register [4];
  logic [24:0] format_next [4];
  logic [3:0]  format_write;
  logic [3:0]  format_clock;
  logic        format_core_clock;

  for (genvar k = 0; k < 4; k++) begin : g_format
    assign format_write[k] = write_apply && (write_word == WORD_FORMAT0 + 10'(k));

    always_comb begin
      if (!cfg_rst_n_logic)
        format_next[k] = {1'b1, 8'(k), 16'h0000};
      else if (format_write[k])
        format_next[k] = (format_register[k] & ~strobe_mask[24:0]) | (write_data[24:0] & strobe_mask[24:0]);
      else
        format_next[k] = format_register[k];
    end

    octans_clock_gate u_format_gate (
      .clk       (cfg_clk),
      .enable    (!cfg_rst_n_logic || format_write[k]),
      .scan_en   (scan_en),
      .gated_clk (format_clock[k])
    );

    logic [24:0] value;
    logic [24:0] core_value;

    always_ff @(posedge format_clock[k]) begin
      value <= format_next[k];
    end

    always_ff @(posedge format_core_clock) begin
      core_value <= format_next[k];
    end

    assign format_register[k]    = value;
    assign formats[25*k+24:25*k] = core_value;
  end

  octans_clock_gate u_format_core_gate (
    .clk       (core_clk),
    .enable    (!cfg_rst_n_logic || (format_write != 4'b0000)),
    .scan_en   (scan_en),
    .gated_clk (format_core_clock)
  );

  // read data of the plain registers
  always_comb begin
    register_data = '0;
    case (read_word)
      WORD_ID:                register_data = ID_VALUE;
      WORD_PARAMS:            register_data = 32'(OPT_WORDS);
      WORD_STATUS:            register_data = {30'd0, commit_request || table_req_core || table_ack, core_in_reset};
      WORD_TABLE_ADDR:        register_data = {21'd0, table_address};
      WORD_TABLE_DATA0:       register_data = staged[0];
      WORD_TABLE_DATA0 + 10'd1: register_data = staged[1];
      WORD_TABLE_DATA0 + 10'd2: register_data = staged[2];
      WORD_TABLE_DATA0 + 10'd3: register_data = staged[3];
      WORD_FORMAT0:           register_data = {7'd0, format_register[0]};
      WORD_FORMAT0 + 10'd1:   register_data = {7'd0, format_register[1]};
      WORD_FORMAT0 + 10'd2:   register_data = {7'd0, format_register[2]};
      WORD_FORMAT0 + 10'd3:   register_data = {7'd0, format_register[3]};
      default:                register_data = '0;
    endcase
  end

  // Table request in the core domain. The row, bank and index are loaded once as the request
  // rises and stay stable while it is high.
  logic       table_load;
  logic       table_clock;

  assign table_load = commit_request && !table_req_core;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_logic)
      table_req_core <= 1'b0;
    else
      table_req_core <= commit_request;
  end

  octans_clock_gate u_table_gate (
    .clk       (core_clk),
    .enable    (table_load),
    .scan_en   (scan_en),
    .gated_clk (table_clock)
  );

  always_ff @(posedge table_clock) begin
    table_bank  <= table_address[10:8];
    table_index <= table_address[7:0];
    table_data  <= {staged[3], staged[2], staged[1], staged[0]};
  end

  assign table_req = table_req_core;

  // counters
  octans_counters u_counters (
    .clk          (core_clk),
    .rst_n        (core_rst_n_logic),
    .ev_frame     (ev_frame),
    .ev_source    (ev_source),
    .ev_error     (ev_error),
    .ev_tx_drop   (ev_tx_drop),
    .read_request (counter_request),
    .read_select  (3'(read_word - WORD_FP_FRAMES)),
    .read_ack     (counter_ack),
    .read_value   (counter_value)
  );

endmodule
