// Packet-granular round-robin arbiter. A grant is given only when offered, is held until the
// owner releases it, and the winner is chosen among the requests above the last grant first,
// so the last grant has the lowest priority. The masking follows the forum thread "Round Robin
// Arbiter - Ein Takt" and the blog post "Chisel Bootcamp - Interlude (3) - Chisel's Arbiter".
module octans_arbiter #(
  parameter int SOURCES = 2
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [SOURCES-1:0] request,
  input  logic               offer,
  input  logic               release_grant,

  output logic [SOURCES-1:0] grant,
  output logic [SOURCES-1:0] grant_next
);

  logic [SOURCES-1:0] upper_mask;
  logic [SOURCES-1:0] masked_request;
  logic [SOURCES-1:0] winner;
  logic               hold;
  logic               new_grant;

  // winner: lowest request above the last grant, else lowest request
  assign masked_request = request & upper_mask;
  assign winner = (masked_request != '0) ? (masked_request & (~masked_request + 1'b1))
                                         : (request & (~request + 1'b1));

  assign hold      = (grant != '0) && !release_grant;
  assign new_grant = offer && !hold && (request != '0);

  always_comb begin
    grant_next = '0;
    if (hold)
      grant_next = grant;
    else if (new_grant)
      grant_next = winner;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant      <= '0;
      upper_mask <= '1;
    end else begin
      grant <= grant_next;
      if (new_grant)
        upper_mask <= ~((winner << 1) - 1'b1);
    end
  end

endmodule
