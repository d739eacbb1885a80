// ----------------------------------------------------------------------------
// reset_sync.sv  Reset synchronizer, asynchronous assert, synchronous release
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst
);

  // The flops start set at power-up, so that a domain whose clock never
  // starts is held in reset rather than left undefined.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [1:0] stage = 2'b11;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) stage <= 2'b11;
    else         stage <= {stage[0], 1'b0};

  assign rst = stage[1];

endmodule
