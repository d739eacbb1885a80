// ----------------------------------------------------------------------------
// two_drivers.sv  One register assigned from two processes
// ----------------------------------------------------------------------------
module two_drivers (
  input  logic clk,
  input  logic set,
  input  logic clear,
  output logic state
);

  always_ff @(posedge clk)
    if (set) state <= 1'b1;

  always_ff @(posedge clk)
    if (clear) state <= 1'b0;

endmodule
