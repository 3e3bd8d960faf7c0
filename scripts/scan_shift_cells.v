// Cell models for the shift simulation that the Liberty functions do not give
// ICGx1: the Liberty states the enable latch as a table, which yosys leaves out
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  always_latch begin
    if (!CLK) enable = ENA | SE;
  end

  assign GCLK = CLK & enable;

endmodule
