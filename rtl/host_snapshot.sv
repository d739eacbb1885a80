// ----------------------------------------------------------------------------
// host_snapshot.sv  Free-running snapshot of another domain's status
// ----------------------------------------------------------------------------
// The source's reset also crosses on its own through two flops, because a
// stopped source clock leaves the handshake's pair reset waiting for an edge
// while reset_sync still asserts the reset. The snapshot is fresh from the
// first transfer after that reset has been seen low, and every transfer
// after the pair reset carries data taken after the source's reset.

module host_snapshot #(
  parameter int WIDTH      = 8,
  parameter int HOLD_GROUP = WIDTH
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_update,
  output logic             dst_fresh,
  output logic             dst_src_down
);

  logic src_ready;
  logic dst_valid;

  toggle_handshake #(
    .WIDTH      (WIDTH),
    .HOLD_GROUP (HOLD_GROUP)
  ) u_handshake (
    .src_clk   (src_clk),
    .src_rst   (src_rst),
    .src_valid (1'b1),
    .src_data  (src_data),
    .src_ready (src_ready),
    .dst_clk   (dst_clk),
    .dst_rst   (dst_rst),
    .dst_valid (dst_valid),
    .dst_data  (dst_data)
  );

  sync_bits #(.WIDTH(1)) u_sync_reset (
    .clk (dst_clk),
    .d   (src_rst),
    .q   (dst_src_down)
  );

  assign dst_update = dst_valid && !dst_src_down;

  always_ff @(posedge dst_clk)
    if (dst_rst || dst_src_down)
      dst_fresh <= 1'b0;
    else if (dst_valid)
      dst_fresh <= 1'b1;

  logic unused_ready;

  assign unused_ready = src_ready;

endmodule
