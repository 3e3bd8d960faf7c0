// Merge position stage, over two cycles: the word position of every option is the sum of the
// sizes of the options placed before it. In the first cycle each sum is reduced by a carry-save
// tree to two words, beside the metadata words placed before the option, and registered. In the
// second cycle a short compressor and one carry-propagate add finish the position and the end
// word. The template word starts and the template length are summed the same way. Position
// arithmetic is modulo 32, which is exact for every area that passes the length checks.
module octans_merge_position (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,

  // rank registers, held for both cycles
  input  logic [65:0]      precedes,
  input  logic [7:0][5:0]  template_size,
  input  logic [3:0][1:0]  meta_size,

  // second cycle
  output logic [7:0][4:0]  template_position,
  output logic [7:0][4:0]  template_end,
  output logic [3:0][4:0]  meta_position,
  output logic [7:0][4:0]  template_start,
  output logic [8:0]       template_words,
  output logic [3:0]       meta_words
);

  function automatic int pair_index(int first, int second);
    return first * 11 - (first * (first - 1)) / 2 + (second - first - 1);
  endfunction

  // 3:2 compressor on 9-bit words; the narrower sums use the low bits
  function automatic logic [1:0][8:0] compress(logic [8:0] a, logic [8:0] b, logic [8:0] c);
    logic [7:0] majority;
    majority = (a[7:0] & b[7:0]) | (a[7:0] & c[7:0]) | (b[7:0] & c[7:0]);
    return {{majority, 1'b0}, a ^ b ^ c};
  endfunction

  // eight terms down to two words in four levels
  function automatic logic [1:0][8:0] reduce(logic [7:0][8:0] term);
    logic [5:0][8:0] level1;
    logic [3:0][8:0] level2;
    logic [2:0][8:0] level3;
    level1[1:0] = compress(term[0], term[1], term[2]);
    level1[3:2] = compress(term[3], term[4], term[5]);
    level1[5:4] = term[7:6];
    level2[1:0] = compress(level1[0], level1[1], level1[2]);
    level2[3:2] = compress(level1[3], level1[4], level1[5]);
    level3[1:0] = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    return compress(level3[0], level3[1], level3[2]);
  endfunction

  // first cycle: carry-save sums
  logic [11:0][1:0][4:0] option_partial;
  logic [11:0][3:0]      option_meta;
  logic [7:0][1:0][4:0]  start_partial;
  logic [1:0][8:0]       words_partial;

  for (genvar i = 0; i < 12; i++) begin : g_option
    logic [7:0][8:0] term;
    logic [3:0][1:0] meta_term;
    logic [1:0][8:0] partial;

    // sizes of the template options placed before this one
    for (genvar j = 0; j < 8; j++) begin : g_term
      if (j < i) begin : g_lower
        assign term[j] = precedes[pair_index(j, i)] ? 9'(template_size[j][4:0]) : 9'd0;
      end else if (j > i) begin : g_upper
        assign term[j] = precedes[pair_index(i, j)] ? 9'd0 : 9'(template_size[j][4:0]);
      end else begin : g_self
        assign term[j] = 9'd0;
      end
    end

    // metadata words placed before this one
    for (genvar m = 0; m < 4; m++) begin : g_meta
      if (8 + m < i) begin : g_lower
        assign meta_term[m] = precedes[pair_index(8 + m, i)] ? meta_size[m] : 2'd0;
      end else if (8 + m > i) begin : g_upper
        assign meta_term[m] = precedes[pair_index(i, 8 + m)] ? 2'd0 : meta_size[m];
      end else begin : g_self
        assign meta_term[m] = 2'd0;
      end
    end

    assign partial = reduce(term);
    assign option_partial[i] = {partial[1][4:0], partial[0][4:0]};
    assign option_meta[i] = (4'(meta_term[0]) + 4'(meta_term[1])) + (4'(meta_term[2]) + 4'(meta_term[3]));
  end

  // template word starts, the sizes of the options with a lower index
  for (genvar k = 0; k < 8; k++) begin : g_start
    logic [7:0][8:0] term;
    logic [1:0][8:0] partial;

    for (genvar i = 0; i < 8; i++) begin : g_term
      assign term[i] = (i < k) ? 9'(template_size[i][4:0]) : 9'd0;
    end

    assign partial = reduce(term);
    assign start_partial[k] = {partial[1][4:0], partial[0][4:0]};
  end

  // template length in words, exact
  always_comb begin
    logic [7:0][8:0] term;
    for (int k = 0; k < 8; k++) begin
      term[k] = 9'(template_size[k]);
    end
    words_partial = reduce(term);
  end

  logic                  partial_clk;
  logic [11:0][1:0][4:0] position_partial;
  logic [11:0][3:0]      meta_before;
  logic [7:0][1:0][4:0]  start_before;
  logic [1:0][8:0]       words_before;

  octans_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    position_partial <= option_partial;
    meta_before <= option_meta;
    start_before <= start_partial;
    words_before <= words_partial;
  end

  // second cycle: carry-propagate adds
  for (genvar i = 0; i < 12; i++) begin : g_finish
    logic [1:0][8:0] position_level;
    logic [4:0]      position;

    assign position_level = compress(9'(position_partial[i][0]), 9'(position_partial[i][1]), 9'(meta_before[i]));
    assign position = position_level[0][4:0] + position_level[1][4:0];

    if (i < 8) begin : g_template
      logic [1:0][8:0] end_level1;
      logic [1:0][8:0] end_level2;
      assign end_level1 = compress(9'(position_partial[i][0]), 9'(position_partial[i][1]), 9'(meta_before[i]));
      assign end_level2 = compress(end_level1[0], end_level1[1], 9'(template_size[i][4:0]));
      assign template_position[i] = position;
      assign template_end[i] = end_level2[0][4:0] + end_level2[1][4:0];
    end else begin : g_meta
      assign meta_position[i - 8] = position;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_start_finish
    assign template_start[k] = start_before[k][0] + start_before[k][1];
  end

  assign template_words = words_before[0] + words_before[1];
  assign meta_words = 4'(meta_size[0]) + 4'(meta_size[1]) + 4'(meta_size[2]) + 4'(meta_size[3]);

endmodule
