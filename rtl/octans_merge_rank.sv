// Merge rank stage: pairwise order of the twelve options, their sizes and the template word starts.
// Options 0 to 7 are the template options and 8 to 11 the metadata options, and for every pair
// a < b an equal {class, type} key puts a first, which gives the template-before-metadata and
// index rules of the total order. We also add up the metadata words placed before each option
// here, to shorten the position sums.
module octans_merge_rank (
  input  logic [7:0][23:0] template_key,
  input  logic [7:0][4:0]  template_length,
  input  logic [3:0]       template_count,
  input  logic [99:0]      formats,
  input  logic [3:0]       meta_mask,
  output logic [65:0]      precedes,
  output logic [7:0][4:0]  template_size,
  output logic [3:0][1:0]  meta_size,
  output logic [11:0][3:0] meta_words_before,
  output logic [7:0][4:0]  template_start,
  output logic [8:0]       template_words,
  output logic             count_error,
  output logic             critical
);

  function automatic int pair_index(int first, int second);
    return first * 11 - (first * (first - 1)) / 2 + (second - first - 1);
  endfunction

  logic [11:0][23:0] key;
  logic [7:0]        template_present;
  logic [7:0]        template_critical;
  logic [7:0][5:0]   template_full_size;

  // keys and presence
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [23:0] one_key;
      one_key = template_key[k];
      key[k] = one_key;
      template_present[k] = template_count > 4'(k);
      template_critical[k] = one_key[7];
    end
    for (int m = 0; m < 4; m++) begin
      key[8 + m] = {formats[25 * m +: 16], formats[25 * m + 16 +: 8]};
    end
  end

  // pairwise order
  always_comb begin
    precedes = '0;
    for (int first = 0; first < 12; first++) begin
      for (int second = 0; second < 12; second++) begin
        if (second > first) begin
          precedes[pair_index(first, second)] = key[first] <= key[second];
        end
      end
    end
  end

  // sizes in words, header included
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      template_full_size[k] = template_present[k] ? 6'(template_length[k]) + 6'd1 : 6'd0;
      template_size[k] = template_present[k] ? template_length[k] + 5'd1 : 5'd0;
    end
    for (int m = 0; m < 4; m++) begin
      meta_size[m] = meta_mask[m] ? {formats[25 * m + 24], ~formats[25 * m + 24]} : 2'd0;
    end
  end

  // metadata words placed before each option
  always_comb begin
    for (int i = 0; i < 12; i++) begin
      meta_words_before[i] = '0;
      for (int m = 0; m < 4; m++) begin
        if (8 + m < i) begin
          if (precedes[pair_index(8 + m, i)]) begin
            meta_words_before[i] = meta_words_before[i] + 4'(meta_size[m]);
          end
        end else if (8 + m > i) begin
          if (!precedes[pair_index(i, 8 + m)]) begin
            meta_words_before[i] = meta_words_before[i] + 4'(meta_size[m]);
          end
        end
      end
    end
  end

  // template word starts, modulo 32 as the positions
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      template_start[k] = '0;
      for (int i = 0; i < 8; i++) begin
        if (i < k) begin
          template_start[k] = template_start[k] + template_size[i];
        end
      end
    end
  end

  // template length and errors
  always_comb begin
    template_words = '0;
    for (int k = 0; k < 8; k++) begin
      template_words = template_words + 9'(template_full_size[k]);
    end
  end

  assign count_error = template_count > 4'd8;

  // critical bit
  always_comb begin
    critical = 1'b0;
    for (int k = 0; k < 8; k++) begin
      critical = critical | (template_present[k] & template_critical[k]);
    end
    for (int m = 0; m < 4; m++) begin
      critical = critical | (meta_mask[m] & formats[25 * m + 23]);
    end
  end

endmodule
