// Merge position stage: the word position of every option is the sum of the sizes of the
// options placed before it. The metadata part of each sum comes from the rank stage, so here a
// carry-save tree adds the template options placed before and that part, and one carry-propagate
// add finishes it. The end word of a template option shares the first two tree levels. Arithmetic
// is modulo 32, which is exact for every area that passes the length checks.
module octans_merge_position (
  input  logic [65:0]      precedes,
  input  logic [7:0][4:0]  template_size,
  input  logic [11:0][3:0] meta_words_before,
  output logic [7:0][4:0]  template_position,
  output logic [7:0][4:0]  template_end,
  output logic [3:0][4:0]  meta_position
);

  function automatic int pair_index(int first, int second);
    return first * 11 - (first * (first - 1)) / 2 + (second - first - 1);
  endfunction

  // 3:2 compressor on 5-bit words
  function automatic logic [1:0][4:0] compress(logic [4:0] a, logic [4:0] b, logic [4:0] c);
    logic [3:0] majority;
    majority = (a[3:0] & b[3:0]) | (a[3:0] & c[3:0]) | (b[3:0] & c[3:0]);
    return {{majority, 1'b0}, a ^ b ^ c};
  endfunction

  // nine terms down to four words in two levels
  function automatic logic [3:0][4:0] reduce(logic [8:0][4:0] term);
    logic [5:0][4:0] level1;
    level1[1:0] = compress(term[0], term[1], term[2]);
    level1[3:2] = compress(term[3], term[4], term[5]);
    level1[5:4] = compress(term[6], term[7], term[8]);
    return {compress(level1[3], level1[4], level1[5]), compress(level1[0], level1[1], level1[2])};
  endfunction

  for (genvar i = 0; i < 12; i++) begin : g_option
    logic [8:0][4:0] term;
    logic [3:0][4:0] partial;
    logic [2:0][4:0] position_level3;
    logic [1:0][4:0] position_level4;
    logic [4:0]      position;

    // sizes of the template options placed before this one
    for (genvar j = 0; j < 8; j++) begin : g_term
      if (j < i) begin : g_lower
        assign term[j] = precedes[pair_index(j, i)] ? template_size[j] : 5'd0;
      end else if (j > i) begin : g_upper
        assign term[j] = precedes[pair_index(i, j)] ? 5'd0 : template_size[j];
      end else begin : g_self
        assign term[j] = 5'd0;
      end
    end
    assign term[8] = {1'b0, meta_words_before[i]};

    assign partial = reduce(term);
    assign position_level3[1:0] = compress(partial[0], partial[1], partial[2]);
    assign position_level3[2] = partial[3];
    assign position_level4 = compress(position_level3[0], position_level3[1], position_level3[2]);
    assign position = position_level4[0] + position_level4[1];

    if (i < 8) begin : g_template
      logic [3:0][4:0] end_level3;
      logic [2:0][4:0] end_level4;
      logic [1:0][4:0] end_level5;
      assign end_level3[1:0] = compress(partial[0], partial[1], partial[2]);
      assign end_level3[3:2] = {template_size[i], partial[3]};
      assign end_level4[1:0] = compress(end_level3[0], end_level3[1], end_level3[2]);
      assign end_level4[2] = end_level3[3];
      assign end_level5 = compress(end_level4[0], end_level4[1], end_level4[2]);
      assign template_position[i] = position;
      assign template_end[i] = end_level5[0] + end_level5[1];
    end else begin : g_meta
      assign meta_position[i - 8] = position;
    end
  end

endmodule
