// Output beat merge for the inserter. The option area sits in a shift register that drops one
// 32-byte chunk per area beat; the bottom chunk is rotated by the option lane, and the residue
// register keeps the rotated chunk before it for the lanes below the option lane. Each output lane
// then takes the head byte in place, the area byte, or the tail byte rotated by the area length.
module octans_inserter_shifter #(
  parameter int OPT_WORDS = 16
) (
  input  logic                    clk,
  input  logic                    scan_en,

  // area load at the first beat of a packet, and one chunk further after each area beat
  input  logic                    area_select_load,
  input  logic                    area_load,
  input  logic                    area_advance,
  input  logic [OPT_WORDS*32-1:0] opt_area,

  // beat in the window
  input  logic [255:0]            current,
  input  logic [255:0]            previous,
  input  logic [4:0]              option_lane,
  input  logic [31:0]             head_mask,
  input  logic [2:0]              tail_words,
  input  logic [31:0]             head_lanes,
  input  logic [31:0]             area_lanes,
  output logic [255:0]            beat
);

  localparam int AREA_BITS = OPT_WORDS * 32;

  // area chunks, the next one at the bottom
  logic                 area_clock;
  logic [AREA_BITS-1:0] area;

  octans_clock_gate u_area_gate (
    .clk       (clk),
    .enable    (area_load || area_advance),
    .scan_en   (scan_en),
    .gated_clk (area_clock)
  );

  // The load select is the registered start of a packet rather than the load itself, so that the
  // 768-bit select does not wait for the frame handshake; the clock gate decides whether it writes.
  always_ff @(posedge area_clock) begin
    area <= area_select_load ? opt_area : AREA_BITS'(area >> 256);
  end

  // bottom chunk rotated up by the option lane, in five byte steps
  logic [255:0] chunk;
  logic [255:0] rotated_by1;
  logic [255:0] rotated_by2;
  logic [255:0] rotated_by4;
  logic [255:0] rotated_by8;
  logic [255:0] rotated;

  assign chunk = area[255:0];
  assign rotated_by1 = option_lane[0] ? {chunk[247:0], chunk[255:248]} : chunk;
  assign rotated_by2 = option_lane[1] ? {rotated_by1[239:0], rotated_by1[255:240]} : rotated_by1;
  assign rotated_by4 = option_lane[2] ? {rotated_by2[223:0], rotated_by2[255:224]} : rotated_by2;
  assign rotated_by8 = option_lane[3] ? {rotated_by4[191:0], rotated_by4[255:192]} : rotated_by4;
  assign rotated = option_lane[4] ? {rotated_by8[127:0], rotated_by8[255:128]} : rotated_by8;

  // residue: the rotated chunk of the previous area beat
  logic         residue_clock;
  logic [255:0] residue;

  octans_clock_gate u_residue_gate (
    .clk       (clk),
    .enable    (area_advance),
    .scan_en   (scan_en),
    .gated_clk (residue_clock)
  );

  always_ff @(posedge residue_clock) begin
    residue <= rotated;
  end

  // tail: word w comes from window word w + 8 - tail_words, the previous beat below the current one
  logic [511:0] window;
  logic [255:0] tail_beat;

  assign window = {current, previous};

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      tail_beat[32*index +: 32] = window[32*(index + 8 - int'(tail_words)) +: 32];
    end
  end

  // lane select
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      if (head_lanes[lane]) begin
        beat[8*lane +: 8] = current[8*lane +: 8];
      end else if (area_lanes[lane] && head_mask[lane]) begin
        beat[8*lane +: 8] = residue[8*lane +: 8];
      end else if (area_lanes[lane]) begin
        beat[8*lane +: 8] = rotated[8*lane +: 8];
      end else begin
        beat[8*lane +: 8] = tail_beat[8*lane +: 8];
      end
    end
  end

endmodule
