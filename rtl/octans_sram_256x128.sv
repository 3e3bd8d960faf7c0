// One 256x128 single-port SRAM with its input launch registers beside the macro.
// A request in cycle c is taken by the macro at the edge ending cycle c+1, and rdata is valid
// in cycle c+2 until the next read.
module octans_sram_256x128 (
  input  logic         clk,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;

  always_ff @(posedge clk) begin
    macro_ce    <= read | write;
    macro_we    <= write;
    macro_addr  <= addr;
    macro_wdata <= wdata;
  end

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
