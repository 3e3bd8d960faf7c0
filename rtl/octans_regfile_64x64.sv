// One 64x64 two-clock register file with launch registers on each side.
// A read requested in rclk cycle c gives rdata in rclk cycle c+2, held until the next read.
module octans_regfile_64x64 (
  input  logic        wclk,
  input  logic        write,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        read,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_ren;
  logic [5:0]  macro_raddr;

  always_ff @(posedge wclk) begin
    macro_wen   <= write;
    macro_waddr <= waddr;
    macro_wdata <= wdata;
  end

  always_ff @(posedge rclk) begin
    macro_ren   <= read;
    macro_raddr <= raddr;
  end

  fakeregfile_64x64 u_macro (
    .wclk      (wclk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata)
  );

endmodule
