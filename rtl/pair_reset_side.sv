// ----------------------------------------------------------------------------
// pair_reset_side.sv  One side of a crossing's pair reset
// ----------------------------------------------------------------------------
// The side's request and acknowledge flops stay in the crossing cell, because
// the other side reads them and the crossing check knows them by name.

module pair_reset_side #(
  parameter int SETTLE = 3
) (
  input  logic clk,
  input  logic rst,
  input  logic req,
  input  logic ack,
  input  logic peer_req,
  input  logic peer_ack,
  output logic block,
  output logic clear
);

  if (SETTLE < 1 || SETTLE > 3) begin : g_check
    $error("pair_reset_side: SETTLE must lie in 1 .. 3");
  end

  logic       busy;
  logic [1:0] settle;

  assign busy  = rst | req | ack | peer_req | peer_ack;
  assign block = busy | (settle != 2'd0);
  assign clear = (req & peer_ack) | peer_req;

  always_ff @(posedge clk)
    if (busy)                settle <= 2'(SETTLE);
    else if (settle != 2'd0) settle <= settle - 2'd1;

endmodule
