// Header edit for the inserter. The outer header fields of each packet are captured from the frame
// beats as they are accepted, into one of two banks chosen by packet parity, so that a packet can start
// while the last head beat of the one before still waits for its values. New lengths, checksum sums
// and the consistency checks are computed for the beat in stage 1 and patched into the lanes that the
// window stage marked, when that beat is in stage 2 and every field it depends on has been captured.
module octans_inserter_edit (
  input  logic         clk,

  // option queue head, for the area sums
  input  logic [4:0]   opt_words,
  input  logic [15:0]  opt_sum,

  // packet start, with the constants of the next packet
  input  logic         start,
  input  logic         start_bank,
  input  logic [4:0]   start_words,
  input  logic         start_crit,
  input  logic         start_version4,
  input  logic [6:0]   start_ip_offset,
  input  logic [6:0]   start_opt_offset,
  input  logic         start_error,

  // accepted frame beat
  input  logic         capture,
  input  logic         capture_bank,
  input  logic [2:0]   capture_beat,
  input  logic [87:0]  capture_position,
  input  logic         capture_short,
  input  logic [255:0] frame_data,

  // beat in stage 1
  input  logic         advance,
  input  logic         stage1_bank,
  input  logic [3:0]   stage1_code [32],

  // beat in stage 2
  input  logic [255:0] stage2_data,
  output logic [255:0] stage2_patched,
  output logic         stage2_error
);

  // field bytes, numbered as patch codes (0 is never patched)
  localparam int VERSION           = 0;
  localparam int LENGTH_HIGH       = 1;
  localparam int LENGTH_LOW        = 2;
  localparam int CHECKSUM_HIGH     = 3;
  localparam int CHECKSUM_LOW      = 4;
  localparam int UDP_LENGTH_HIGH   = 5;
  localparam int UDP_LENGTH_LOW    = 6;
  localparam int UDP_CHECKSUM_HIGH = 7;
  localparam int UDP_CHECKSUM_LOW  = 8;
  localparam int GENEVE_LENGTH     = 9;
  localparam int GENEVE_FLAGS      = 10;
  localparam int FIELDS            = 11;

  // one's-complement sum of two words, carry-select for the end-around carry
  function automatic logic [15:0] ones_add(input logic [15:0] left, input logic [15:0] right);
    logic [16:0] plain;
    logic [15:0] plus_one;
    plain = {1'b0, left} + {1'b0, right};
    plus_one = left + right + 16'd1;
    return plain[16] ? plus_one : plain[15:0];
  endfunction

  // The UDP sum terms 2 (~L + L') and ~W + W' reduce to 264 A, plus 64 when the C bit is newly
  // set, because the old option length is 0 in every consistent frame. The area sum and 264 A are
  // added in the cycle after the packet starts, from the queue head copy taken in its start cycle;
  // the first read of the bank comes a cycle later still.
  logic [15:0] next_sum;
  logic        started;
  logic        started_bank;
  logic [15:0] area_delta;
  logic [15:0] area_delta_critical;

  always_ff @(posedge clk) begin
    next_sum <= opt_sum;
    area_delta <= 16'({opt_words, 8'b0}) + 16'({opt_words, 3'b000});
    area_delta_critical <= 16'({opt_words, 8'b0}) + 16'({opt_words, 3'b000}) + 16'd64;
    started <= start;
    started_bank <= start_bank;
  end

  // packet constants by bank
  logic [4:0]  bank_words        [2];
  logic        bank_crit         [2];
  logic [15:0] bank_sum          [2];
  logic [15:0] bank_sum_critical [2];
  logic        bank_version4     [2];
  logic [6:0]  bank_ip_offset    [2];
  logic [6:0]  bank_opt_offset   [2];
  logic        bank_error        [2];
  logic        bank_short        [2];
  logic [7:0]  bank_field        [2][FIELDS];

  always_ff @(posedge clk) begin
    if (start) begin
      bank_words[start_bank] <= start_words;
      bank_crit[start_bank] <= start_crit;
      bank_version4[start_bank] <= start_version4;
      bank_ip_offset[start_bank] <= start_ip_offset;
      bank_opt_offset[start_bank] <= start_opt_offset;
      bank_error[start_bank] <= start_error;
    end
  end

  always_ff @(posedge clk) begin
    if (started) begin
      bank_sum[started_bank] <= ones_add(next_sum, area_delta);
      bank_sum_critical[started_bank] <= ones_add(next_sum, area_delta_critical);
    end
  end

  // field capture from the accepted beat
  always_ff @(posedge clk) begin
    if (capture) begin
      bank_short[capture_bank] <= capture_short;
      for (int field = 0; field < FIELDS; field++) begin
        if (capture_position[8*field+5 +: 3] == capture_beat) begin
          bank_field[capture_bank][field] <= frame_data[{capture_position[8*field +: 5], 3'b000} +: 8];
        end
      end
    end
  end

  // new values and checks for the stage 1 beat
  logic [7:0]  field [FIELDS];
  logic [6:0]  area_bytes;
  logic [15:0] ip_length;
  logic [15:0] ip_checksum;
  logic [15:0] udp_length;
  logic [15:0] udp_checksum;
  logic [16:0] ip_length_sum;
  logic [16:0] udp_length_sum;
  logic [15:0] ip_checksum_sum;
  logic        udp_critical;
  logic [15:0] udp_checksum_sum;
  logic [3:0]  header_words;
  logic [7:0]  header_end;
  logic        version_bad;
  logic        header_bad;
  logic        length_bad;
  logic        error;

  always_comb begin
    for (int index = 0; index < FIELDS; index++) begin
      field[index] = bank_field[stage1_bank][index];
    end
  end

  assign area_bytes = {bank_words[stage1_bank], 2'b00};
  assign ip_length = {field[LENGTH_HIGH], field[LENGTH_LOW]};
  assign ip_checksum = {field[CHECKSUM_HIGH], field[CHECKSUM_LOW]};
  assign udp_length = {field[UDP_LENGTH_HIGH], field[UDP_LENGTH_LOW]};
  assign udp_checksum = {field[UDP_CHECKSUM_HIGH], field[UDP_CHECKSUM_LOW]};

  assign ip_length_sum = {1'b0, ip_length} + {10'b0, area_bytes};
  assign udp_length_sum = {1'b0, udp_length} + {10'b0, area_bytes};
  assign ip_checksum_sum = ones_add(~ip_checksum, {9'b0, area_bytes});

  // The Geneve word changes by 256 A, and by 64 when the C bit is newly set. Both sums are formed
  // and the flag picks one afterwards, because the flag byte may be captured only a cycle earlier.
  assign udp_critical = bank_crit[stage1_bank] && !field[GENEVE_FLAGS][6];
  assign udp_checksum_sum = udp_critical ? ones_add(~udp_checksum, bank_sum_critical[stage1_bank])
                                         : ones_add(~udp_checksum, bank_sum[stage1_bank]);

  assign header_words = field[VERSION][3:0];
  assign header_end = {1'b0, bank_ip_offset[stage1_bank]} + {2'b00, header_words, 2'b00} + 8'd16;

  assign version_bad = field[VERSION][7:4] != (bank_version4[stage1_bank] ? 4'd4 : 4'd6);
  assign header_bad = bank_version4[stage1_bank]
                    && (header_words < 4'd5 || header_end != {1'b0, bank_opt_offset[stage1_bank]});
  assign length_bad = ip_length_sum[16] || udp_length_sum[16];
  assign error = bank_error[stage1_bank] || bank_short[stage1_bank] || version_bad || header_bad
               || length_bad || field[GENEVE_LENGTH][5:0] != 6'd0;

  // results for the stage 2 beat
  logic [15:0] result_ip_length;
  logic [15:0] result_ip_checksum;
  logic [15:0] result_udp_length;
  logic [15:0] result_udp_checksum;
  logic        result_udp_zero;
  logic [7:0]  result_geneve_length;
  logic [7:0]  result_geneve_flags;
  logic        result_error;
  logic [3:0]  result_code [32];

  always_ff @(posedge clk) begin
    if (advance) begin
      result_ip_length <= ip_length_sum[15:0];
      result_ip_checksum <= ip_checksum_sum;
      result_udp_length <= udp_length_sum[15:0];
      result_udp_checksum <= udp_checksum_sum;
      result_udp_zero <= udp_checksum == 16'd0;
      result_geneve_length <= {field[GENEVE_LENGTH][7:6], 1'b0, bank_words[stage1_bank]};
      result_geneve_flags <= field[GENEVE_FLAGS] | {1'b0, bank_crit[stage1_bank], 6'b0};
      result_error <= error;
      for (int lane = 0; lane < 32; lane++) begin
        result_code[lane] <= stage1_code[lane];
      end
    end
  end

  // Every specified sum has a nonzero term, so its one's-complement result is never 0x0000. A result
  // of 0x0000 here comes from reduced terms that are all zero and stands for 0xFFFF. A UDP checksum
  // that comes out 0x0000 is sent as 0xFFFF.
  logic [15:0] new_ip_checksum;
  logic [15:0] new_udp_checksum;
  logic [7:0]  replacement [FIELDS];

  assign new_ip_checksum = (result_ip_checksum == 16'd0) ? 16'd0 : ~result_ip_checksum;

  always_comb begin
    if (result_udp_zero) begin
      new_udp_checksum = 16'd0;
    end else if (result_udp_checksum == 16'd0 || result_udp_checksum == 16'hFFFF) begin
      new_udp_checksum = 16'hFFFF;
    end else begin
      new_udp_checksum = ~result_udp_checksum;
    end
  end

  assign replacement[VERSION] = 8'd0;
  assign replacement[LENGTH_HIGH] = result_ip_length[15:8];
  assign replacement[LENGTH_LOW] = result_ip_length[7:0];
  assign replacement[CHECKSUM_HIGH] = new_ip_checksum[15:8];
  assign replacement[CHECKSUM_LOW] = new_ip_checksum[7:0];
  assign replacement[UDP_LENGTH_HIGH] = result_udp_length[15:8];
  assign replacement[UDP_LENGTH_LOW] = result_udp_length[7:0];
  assign replacement[UDP_CHECKSUM_HIGH] = new_udp_checksum[15:8];
  assign replacement[UDP_CHECKSUM_LOW] = new_udp_checksum[7:0];
  assign replacement[GENEVE_LENGTH] = result_geneve_length;
  assign replacement[GENEVE_FLAGS] = result_geneve_flags;

  // patch
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      if (result_code[lane] != 4'd0 && result_code[lane] < 4'(FIELDS)) begin
        stage2_patched[8*lane +: 8] = replacement[result_code[lane]];
      end else begin
        stage2_patched[8*lane +: 8] = stage2_data[8*lane +: 8];
      end
    end
  end

  assign stage2_error = result_error;

endmodule
