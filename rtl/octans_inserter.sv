// Option-area inserter. A sequencer walks the output beats of each packet over a window holding the
// current and the previous input beat; it holds the input while the option area goes out and starts
// the next packet in the cycle after the last beat of the one before. Each output beat is merged from
// the head bytes in place, the option area rotated to the option offset and the tail rotated by the
// area length (stage 1), and the edited header fields are patched in two stages later.
module octans_inserter #(
  parameter int OPT_WORDS = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // frames from the ingress
  input  logic                    frame_valid,
  output logic                    frame_ready,
  input  logic [255:0]            frame_data,
  input  logic [31:0]             frame_keep,
  input  logic                    frame_last,
  input  logic                    frame_source,

  // option queue from the merge unit
  input  logic                    opt_valid,
  output logic                    opt_ready,
  input  logic [OPT_WORDS*32-1:0] opt_area,
  input  logic [4:0]              opt_words,
  input  logic                    opt_crit,
  input  logic [15:0]             opt_sum,
  input  logic                    opt_error,
  input  logic [6:0]              opt_opt_offset,
  input  logic [6:0]              opt_ip_offset,
  input  logic [3:0]              opt_ip_version,
  /* verilator lint_off UNUSEDSIGNAL */
  // The frame's own source is used; the ingress pairs frames and descriptors by source.
  input  logic                    opt_source,
  /* verilator lint_on UNUSEDSIGNAL */

  // beats to the egress
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [255:0]            out_data,
  output logic [5:0]              out_bytes,
  output logic                    out_last,
  output logic                    out_user,
  output logic                    out_source
);

  // lanes below a byte count
  function automatic logic [31:0] lane_mask(input logic [4:0] count);
    for (int lane = 0; lane < 32; lane++) begin
      lane_mask[lane] = 5'(lane) < count;
    end
  endfunction

  // the last input beat spills into one more output beat
  function automatic logic spills(input logic [31:0] keep, input logic [2:0] words);
    return words != 3'd0 && keep[{3'(-words), 2'b00}];
  endfunction

  // byte positions of the header fields, in patch code order (0 is the IP version byte)
  function automatic logic [87:0] field_positions(input logic [6:0] ip_offset, input logic [6:0] opt_offset,
                                                  input logic version6);
    logic [7:0] ip_base;
    logic [7:0] length_base;
    logic [7:0] udp_base;
    ip_base = {1'b0, ip_offset};
    length_base = ip_base + (version6 ? 8'd4 : 8'd2);
    udp_base = {1'b0, opt_offset} - 8'd12;
    field_positions[7:0] = ip_base;
    field_positions[15:8] = length_base;
    field_positions[23:16] = length_base + 8'd1;
    field_positions[31:24] = ip_base + 8'd10;
    field_positions[39:32] = ip_base + 8'd11;
    for (int index = 0; index < 6; index++) begin
      field_positions[8*(5+index) +: 8] = udp_base + 8'(index);
    end
  endfunction

  // next packet, taken from the option queue head one cycle ahead
  logic        next_valid;
  logic [1:0]  next_option_beat;
  logic [4:0]  next_option_lane;
  logic [1:0]  next_area_beats;
  logic [2:0]  next_area_words;
  logic [2:0]  next_hold_end;
  logic [2:0]  next_area_end_beat;
  logic [31:0] next_head_mask;
  logic [31:0] next_area_end_mask;
  logic [87:0] next_position;
  logic [6:0]  next_ip_offset;
  logic [6:0]  next_opt_offset;
  logic        next_version4;
  logic [4:0]  next_words;
  logic        next_crit;
  logic        next_error;
  logic [7:0]  queue_area_end;
  logic [7:0]  queue_ipv6_end;
  logic        queue_version4;
  logic        queue_version6;

  assign queue_area_end = {1'b0, opt_opt_offset} + {1'b0, opt_words, 2'b00};
  assign queue_ipv6_end = {1'b0, opt_ip_offset} + 8'd56;
  assign queue_version4 = opt_ip_version == 4'd4;
  assign queue_version6 = opt_ip_version == 4'd6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= opt_valid && !opt_ready;
    end
  end

  always_ff @(posedge clk) begin
    next_option_beat <= opt_opt_offset[6:5];
    next_option_lane <= opt_opt_offset[4:0];
    next_area_beats <= opt_words[4:3];
    next_area_words <= opt_words[2:0];
    next_hold_end <= {1'b0, opt_opt_offset[6:5]} + {1'b0, opt_words[4:3]};
    next_area_end_beat <= queue_area_end[7:5];
    next_head_mask <= lane_mask(opt_opt_offset[4:0]);
    next_area_end_mask <= lane_mask(queue_area_end[4:0]);
    next_position <= field_positions(opt_ip_offset, opt_opt_offset, queue_version6);
    next_ip_offset <= opt_ip_offset;
    next_opt_offset <= opt_opt_offset;
    next_version4 <= queue_version4;
    next_words <= opt_words;
    next_crit <= opt_crit;
    next_error <= opt_error || opt_words > 5'(OPT_WORDS) || !(queue_version4 || queue_version6)
               || (queue_version6 && queue_ipv6_end != {1'b0, opt_opt_offset});
  end

  // packet in the window
  logic [1:0]  option_beat;
  logic [2:0]  area_words;
  logic [1:0]  area_beats;
  logic [2:0]  hold_end;
  logic [2:0]  area_end_beat;
  logic [31:0] head_mask;
  logic [31:0] area_end_mask;
  logic [87:0] position;
  logic        version4;

  // sequencer state of the output beat in the window
  logic        window_valid;
  logic        packet_parity;
  logic        packet_source;
  logic [2:0]  out_beat;
  logic [2:0]  in_beat;
  logic        current_last;
  logic        drained;
  logic [2:0]  remaining;
  logic        final_beat;
  logic        hold_beat;
  logic        before_option;
  logic [31:0] head_lanes;
  logic [31:0] area_lanes;
  logic [31:0] last_keep;

  // beat decisions
  logic        need_input;
  logic        start_next;
  logic        pipe_advance;
  logic        issue;
  logic        accept;
  logic        load_first;
  logic        step_input;
  logic        shift_window;
  logic        skid_valid;

  assign need_input = !final_beat && !hold_beat && !current_last && !drained;
  assign start_next = !window_valid || final_beat;
  assign pipe_advance = !skid_valid;

  assign frame_ready = start_next ? next_valid && (!window_valid || pipe_advance)
                                  : need_input && pipe_advance;
  assign accept = frame_valid && frame_ready;
  assign load_first = accept && start_next;
  assign step_input = accept && !start_next;
  assign opt_ready = load_first;

  assign issue = window_valid && pipe_advance && (!need_input || frame_valid);
  assign shift_window = issue && !final_beat && !hold_beat;

  // state of the following beat, for a new packet and for the same packet
  logic [2:0]  following_beat;
  logic        first_spills;
  logic        following_spills;
  logic        first_hold;
  logic        first_before;
  logic [31:0] first_head_lanes;
  logic [31:0] first_area_lanes;
  logic        following_hold;
  logic        following_before;
  logic [31:0] following_head_lanes;
  logic [31:0] following_area_lanes;

  assign following_beat = (out_beat == 3'd7) ? 3'd7 : out_beat + 3'd1;
  assign first_spills = spills(frame_keep, next_area_words);
  assign following_spills = spills(frame_keep, area_words);

  assign first_hold = next_option_beat == 2'd0 && next_hold_end != 3'd0;
  assign first_before = next_option_beat != 2'd0;
  assign first_head_lanes = {32{next_option_beat != 2'd0}}
                          | ({32{next_option_beat == 2'd0}} & next_head_mask);
  assign first_area_lanes = {32{next_area_end_beat != 3'd0}}
                          | ({32{next_area_end_beat == 3'd0}} & next_area_end_mask);

  assign following_hold = following_beat >= {1'b0, option_beat} && following_beat < hold_end;
  assign following_before = following_beat < {1'b0, option_beat};
  assign following_head_lanes = {32{following_beat < {1'b0, option_beat}}}
                              | ({32{following_beat == {1'b0, option_beat}}} & head_mask);
  assign following_area_lanes = {32{following_beat < area_end_beat}}
                              | ({32{following_beat == area_end_beat}} & area_end_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      packet_parity <= 1'b0;
    end else if (load_first) begin
      window_valid <= 1'b1;
      packet_parity <= !packet_parity;
    end else if (issue && final_beat) begin
      window_valid <= 1'b0;
    end
  end

  // Once the last input beat of a frame is in the window, remaining counts the output beats still to
  // come: the option area beats while the input is held, and one more when the last beat spills.
  always_ff @(posedge clk) begin
    if (load_first) begin
      out_beat <= 3'd0;
      in_beat <= 3'd1;
      current_last <= frame_last;
      drained <= 1'b0;
      remaining <= {1'b0, next_area_beats} + {2'b00, first_spills};
      final_beat <= frame_last && next_area_beats == 2'd0 && !first_spills;
      hold_beat <= first_hold;
      before_option <= first_before;
      head_lanes <= first_head_lanes;
      area_lanes <= first_area_lanes;
      packet_source <= frame_source;
    end else if (issue) begin
      out_beat <= following_beat;
      hold_beat <= following_hold;
      before_option <= following_before;
      head_lanes <= following_head_lanes;
      area_lanes <= following_area_lanes;
      if (step_input) begin
        in_beat <= (in_beat == 3'd7) ? 3'd7 : in_beat + 3'd1;
        current_last <= frame_last;
        remaining <= (before_option ? {1'b0, area_beats} : 3'd0) + {2'b00, following_spills};
        final_beat <= frame_last && (!before_option || area_beats == 2'd0) && !following_spills;
      end else begin
        remaining <= remaining - 3'd1;
        final_beat <= (current_last || drained) && remaining == 3'd1;
        if (shift_window) begin
          current_last <= 1'b0;
          drained <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_first) begin
      option_beat <= next_option_beat;
      area_words <= next_area_words;
      area_beats <= next_area_beats;
      hold_end <= next_hold_end;
      area_end_beat <= next_area_end_beat;
      head_mask <= next_head_mask;
      area_end_mask <= next_area_end_mask;
      position <= next_position;
      version4 <= next_version4;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && frame_last) begin
      last_keep <= frame_keep;
    end
  end

  // window registers
  logic                    current_clock;
  logic                    previous_clock;
  logic [255:0]            current;
  logic [255:0]            previous;

  octans_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (current_clock)
  );

  octans_clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (shift_window),
    .scan_en   (scan_en),
    .gated_clk (previous_clock)
  );

  always_ff @(posedge current_clock) begin
    current <= frame_data;
  end

  always_ff @(posedge previous_clock) begin
    previous <= current;
  end

  // field capture of the accepted beat
  logic [2:0]  capture_beat;
  logic [1:0]  capture_option_beat;
  logic [31:0] capture_head_mask;
  logic [87:0] capture_position;
  logic        capture_short;

  assign capture_beat = start_next ? 3'd0 : in_beat;
  assign capture_option_beat = start_next ? next_option_beat : option_beat;
  assign capture_head_mask = start_next ? next_head_mask : head_mask;
  assign capture_position = start_next ? next_position : position;

  // a frame ending in the beat before the option beat is short unless the offset is beat-aligned
  // and the beat is full
  assign capture_short = frame_last
                      && (capture_beat < {1'b0, capture_option_beat}
                          ? !(capture_beat + 3'd1 == {1'b0, capture_option_beat}
                              && capture_head_mask == 32'd0 && frame_keep[31])
                          : capture_beat == {1'b0, capture_option_beat}
                            && (capture_head_mask & ~frame_keep) != 32'd0);

  // patch code of every lane of the beat in the window; the checksum is patched for IPv4 only
  logic [3:0] lane_code [32];

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      lane_code[lane] = 4'd0;
      for (int index = 1; index < 11; index++) begin
        if (position[8*index+5 +: 3] == out_beat && position[8*index +: 5] == 5'(lane)
            && (version4 || (index != 3 && index != 4))) begin
          lane_code[lane] = lane_code[lane] | 4'(index);
        end
      end
    end
  end

  // stage 1: merge
  logic [255:0] merged;
  logic [4:0]  last_index;
  logic [5:0]  last_bytes;

  octans_inserter_shifter #(
    .OPT_WORDS (OPT_WORDS)
  ) u_shifter (
    .clk              (clk),
    .scan_en          (scan_en),
    .area_select_load (start_next),
    .area_load        (load_first),
    .area_advance     (issue && !before_option),
    .opt_area         (opt_area),
    .load_lane        (next_option_lane),
    .current          (current),
    .previous         (previous),
    .head_mask        (head_mask),
    .tail_words       (area_words),
    .head_lanes       (head_lanes),
    .area_lanes       (area_lanes),
    .beat             (merged)
  );

  // bytes in the last output beat
  always_comb begin
    last_index = 5'd0;
    for (int lane = 0; lane < 32; lane++) begin
      if (last_keep[lane]) begin
        last_index = 5'(lane);
      end
    end
  end

  assign last_bytes = {1'b0, last_index + {area_words, 2'b00}} + 6'd1;

  logic         stage1_valid;
  logic         stage1_last;
  logic [5:0]   stage1_bytes;
  logic         stage1_parity;
  logic [3:0]   stage1_code [32];
  logic         stage1_source;
  logic         stage1_clock;
  logic [255:0] stage1_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (pipe_advance) begin
      stage1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage1_last <= final_beat;
      stage1_bytes <= final_beat ? last_bytes : 6'd32;
      stage1_parity <= packet_parity;
      for (int lane = 0; lane < 32; lane++) begin
        stage1_code[lane] <= lane_code[lane];
      end
      stage1_source <= packet_source;
    end
  end

  octans_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_data <= merged;
  end

  // stage 2: wait for the field values
  logic         stage2_valid;
  logic         stage2_last;
  logic [5:0]   stage2_bytes;
  logic         stage2_source;
  logic         stage2_load;
  logic         stage2_clock;
  logic [255:0] stage2_data;
  logic [255:0] stage2_patched;
  logic         stage2_error;

  assign stage2_load = pipe_advance && stage1_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (pipe_advance) begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_load) begin
      stage2_last <= stage1_last;
      stage2_bytes <= stage1_bytes;
      stage2_source <= stage1_source;
    end
  end

  octans_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage2_load),
    .scan_en   (scan_en),
    .gated_clk (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_data <= stage1_data;
  end

  // header fields
  octans_inserter_edit u_edit (
    .clk                (clk),
    .opt_words          (opt_words),
    .opt_sum            (opt_sum),
    .start              (load_first),
    .start_bank         (!packet_parity),
    .start_words        (next_words),
    .start_crit         (next_crit),
    .start_version4     (next_version4),
    .start_ip_offset    (next_ip_offset),
    .start_opt_offset   (next_opt_offset),
    .start_error        (next_error),
    .capture            (accept),
    .capture_bank       (packet_parity ^ start_next),
    .capture_beat       (capture_beat),
    .capture_position   (capture_position),
    .capture_short      (capture_short),
    .frame_data         (frame_data),
    .advance            (pipe_advance),
    .stage1_bank        (stage1_parity),
    .stage1_code        (stage1_code),
    .stage2_data        (stage2_data),
    .stage2_patched     (stage2_patched),
    .stage2_error       (stage2_error)
  );

  // output register with a skid entry, so that out_ready reaches no enable beyond this stage
  logic         out_load;
  logic         skid_load;
  logic         skid_last;
  logic         skid_user;
  logic [5:0]   skid_bytes;
  logic         skid_source;
  logic         out_clock;
  logic         skid_clock;
  logic [255:0] skid_data;

  assign out_load = (out_ready || !out_valid) && (skid_valid || stage2_valid);
  assign skid_load = out_valid && !out_ready && !skid_valid && stage2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_ready || !out_valid) begin
        out_valid <= skid_valid || stage2_valid;
        skid_valid <= 1'b0;
      end else if (stage2_valid && !skid_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
      out_user <= 1'b0;
      out_bytes <= 6'd0;
      out_source <= 1'b0;
    end else if (out_load) begin
      out_last <= skid_valid ? skid_last : stage2_last;
      out_user <= skid_valid ? skid_user : stage2_last && stage2_error;
      out_bytes <= skid_valid ? skid_bytes : stage2_bytes;
      out_source <= skid_valid ? skid_source : stage2_source;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_last <= stage2_last;
      skid_user <= stage2_last && stage2_error;
      skid_bytes <= stage2_bytes;
      skid_source <= stage2_source;
    end
  end

  octans_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  octans_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= skid_valid ? skid_data : stage2_patched;
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= stage2_patched;
  end

endmodule
