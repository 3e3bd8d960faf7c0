// Output beat merge for the inserter. The option area sits in a shift register that drops one
// 32-byte chunk per area beat. Every chunk is rotated up by the option lane as the area is loaded,
// and the residue register keeps the previous bottom chunk for the lanes below the option lane. Each
// output lane then takes the head byte in place, the area byte, or the tail byte rotated by the area
// length.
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
  input  logic [4:0]              load_lane,

  // beat in the window
  input  logic [255:0]            current,
  input  logic [255:0]            previous,
  input  logic [31:0]             head_mask,
  input  logic [2:0]              tail_words,
  input  logic [31:0]             head_lanes,
  input  logic [31:0]             area_lanes,
  output logic [255:0]            beat
);

  localparam int CHUNKS = (OPT_WORDS + 7) / 8;
  localparam int AREA_BITS = CHUNKS * 256;

  // chunk rotated up by a lane count, in five byte steps
  function automatic logic [255:0] rotate(input logic [255:0] chunk, input logic [4:0] lane);
    logic [255:0] by1;
    logic [255:0] by2;
    logic [255:0] by4;
    logic [255:0] by8;
    by1 = lane[0] ? {chunk[247:0], chunk[255:248]} : chunk;
    by2 = lane[1] ? {by1[239:0], by1[255:240]} : by1;
    by4 = lane[2] ? {by2[223:0], by2[255:224]} : by2;
    by8 = lane[3] ? {by4[191:0], by4[255:192]} : by4;
    return lane[4] ? {by8[127:0], by8[255:128]} : by8;
  endfunction

  // The chunks are rotated on the way in, with the lane of the packet being loaded, so that the
  // select fanout of the lane bits stays off the path from the area register to stage 1.
  logic [AREA_BITS-1:0] padded;
  logic [AREA_BITS-1:0] loaded;

  assign padded = AREA_BITS'(opt_area);

  always_comb begin
    for (int index = 0; index < CHUNKS; index++) begin
      loaded[256*index +: 256] = rotate(padded[256*index +: 256], load_lane);
    end
  end

  // area chunks, the next one at the bottom
  logic                 area_clock;
  logic [AREA_BITS-1:0] area;
  logic [255:0]         rotated;

  octans_clock_gate u_area_gate (
    .clk       (clk),
    .enable    (area_load || area_advance),
    .scan_en   (scan_en),
    .gated_clk (area_clock)
  );

  // The load select is the registered start of a packet rather than the load itself, so that the
  // 768-bit select does not wait for the frame handshake; the clock gate decides whether it writes.
  always_ff @(posedge area_clock) begin
    area <= area_select_load ? loaded : AREA_BITS'(area >> 256);
  end

  assign rotated = area[255:0];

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
