// Template store: six 256x128 single-port banks, 0 to 3 for template bytes and 4 and 5 for keys.
// Reads from the merge unit always go first. A table write is taken into one trunk register set
// that feeds all six banks, and is written in the first cycle in which its bank group has no read,
// then table_ack is raised until table_req falls.
module octans_template_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // key read port, banks 4 and 5
  input  logic         key_read,
  input  logic [7:0]   key_index,
  output logic [127:0] key_row4,
  output logic [127:0] key_row5,

  // byte read port, banks 0 to 3
  input  logic         byte_read,
  input  logic [7:0]   byte_index,
  output logic [127:0] byte_row0,
  output logic [127:0] byte_row1,
  output logic [127:0] byte_row2,
  output logic [127:0] byte_row3,

  // table write handshake from the control unit
  input  logic         table_req,
  input  logic [2:0]   table_bank,
  input  logic [7:0]   table_index,
  input  logic [127:0] table_data,
  output logic         table_ack
);

  logic         write_pending;
  logic         write_start;
  logic         write_go;
  logic         trunk_clk;
  logic [2:0]   write_bank;
  logic [7:0]   write_index;
  logic [127:0] write_data;
  logic [5:0]   bank_write;
  logic         bank_busy;

  // handshake
  assign write_start = table_req & ~table_ack & ~write_pending;
  assign bank_busy = (write_bank >= 3'd4) ? key_read : byte_read;
  assign write_go = write_pending & ~bank_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      table_ack <= 1'b0;
    end else begin
      write_pending <= write_start | (write_pending & bank_busy);
      table_ack <= write_go | (table_ack & table_req);
    end
  end

  // write trunk
  octans_clock_gate u_trunk_gate (
    .clk       (clk),
    .enable    (write_start),
    .scan_en   (scan_en),
    .gated_clk (trunk_clk)
  );

  always_ff @(posedge trunk_clk) begin
    write_bank <= table_bank;
    write_index <= table_index;
    write_data <= table_data;
  end

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      bank_write[b] = write_go & (write_bank == 3'(b));
    end
  end

  // banks
  octans_sram_256x128 u_bank0 (
    .clk   (clk),
    .read  (byte_read),
    .write (bank_write[0]),
    .addr  (byte_read ? byte_index : write_index),
    .wdata (write_data),
    .rdata (byte_row0)
  );

  octans_sram_256x128 u_bank1 (
    .clk   (clk),
    .read  (byte_read),
    .write (bank_write[1]),
    .addr  (byte_read ? byte_index : write_index),
    .wdata (write_data),
    .rdata (byte_row1)
  );

  octans_sram_256x128 u_bank2 (
    .clk   (clk),
    .read  (byte_read),
    .write (bank_write[2]),
    .addr  (byte_read ? byte_index : write_index),
    .wdata (write_data),
    .rdata (byte_row2)
  );

  octans_sram_256x128 u_bank3 (
    .clk   (clk),
    .read  (byte_read),
    .write (bank_write[3]),
    .addr  (byte_read ? byte_index : write_index),
    .wdata (write_data),
    .rdata (byte_row3)
  );

  octans_sram_256x128 u_bank4 (
    .clk   (clk),
    .read  (key_read),
    .write (bank_write[4]),
    .addr  (key_read ? key_index : write_index),
    .wdata (write_data),
    .rdata (key_row4)
  );

  octans_sram_256x128 u_bank5 (
    .clk   (clk),
    .read  (key_read),
    .write (bank_write[5]),
    .addr  (key_read ? key_index : write_index),
    .wdata (write_data),
    .rdata (key_row5)
  );

endmodule
