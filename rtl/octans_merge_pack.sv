// Merge pack stage: word multiplexers that build the option area in sending order
module octans_merge_pack #(
  parameter int OPT_WORDS = 16
) (
  input  logic [OPT_WORDS-1:0][4:0]  source,
  input  logic [15:0][31:0]          template_word,
  input  logic [99:0]                formats,
  input  logic [127:0]               meta,
  output logic [OPT_WORDS-1:0][31:0] area
);

  logic [7:0][31:0] meta_word;

  // metadata option words, first byte in bits 7:0
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      meta_word[2 * m] = {7'b0000000, formats[25 * m + 24], formats[25 * m + 16 +: 8],
                          formats[25 * m +: 8], formats[25 * m + 8 +: 8]};
      meta_word[2 * m + 1] = {meta[32 * m +: 8], meta[32 * m + 8 +: 8],
                              meta[32 * m + 16 +: 8], meta[32 * m + 24 +: 8]};
    end
  end

  // The select is decoded once per word and then gates all 32 bits, which costs far less than
  // a binary multiplexer tree in every bit.
  always_comb begin
    for (int w = 0; w < OPT_WORDS; w++) begin
      logic [23:0] select;
      for (int s = 0; s < 24; s++) begin
        select[s] = source[w] == 5'(s);
      end
      area[w] = '0;
      for (int s = 0; s < 16; s++) begin
        area[w] = area[w] | ({32{select[s]}} & template_word[s]);
      end
      for (int s = 0; s < 8; s++) begin
        area[w] = area[w] | ({32{select[16 + s]}} & meta_word[s]);
      end
    end
  end

endmodule
