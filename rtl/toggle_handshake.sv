// ----------------------------------------------------------------------------
// toggle_handshake.sv  Toggle handshake with held payload and pair reset
// ----------------------------------------------------------------------------
// Pair reset request and acknowledge work as in async_fifo, with the toggle
// in place of the pointer. While blocked the receiver copies the toggle into
// its echo without acting on it, so it takes its reference at release and a
// transfer still in flight is dropped rather than replayed. The sender also
// waits for the receiver's open flag, because a receiver that asked for the
// reset leaves it after the sender and would otherwise swallow the first
// transfer as a reference.

module toggle_handshake #(
  parameter int WIDTH      = 8,
  parameter int HOLD_GROUP = WIDTH
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  localparam int SETTLE      = 3;
  localparam int HOLD_GROUPS = (WIDTH + HOLD_GROUP - 1) / HOLD_GROUP;

  logic [WIDTH-1:0] src_hold;

  // Power-up values of the flops that the other side reads, so that a side
  // whose clock never starts shows a pending reset request.
  /* verilator lint_off PROCASSINIT */
  logic src_req    = 1'b1;
  logic src_ack    = 1'b0;
  logic src_toggle = 1'b0;
  logic dst_req    = 1'b1;
  logic dst_ack    = 1'b0;
  logic dst_open   = 1'b0;
  logic dst_echo   = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic src_dst_req, src_dst_ack, src_dst_open, src_echo;
  logic dst_src_req, dst_src_ack, dst_toggle;

  // ==========================================================================
  // Source side
  // ==========================================================================
  logic src_block, src_clear;
  logic src_toggle_next;

  sync_bits #(.WIDTH(4)) u_sync_to_src (
    .clk (src_clk),
    .d   ({dst_req, dst_ack, dst_open, dst_echo}),
    .q   ({src_dst_req, src_dst_ack, src_dst_open, src_echo})
  );

  pair_reset_side #(.SETTLE(SETTLE)) u_src_pair (
    .clk      (src_clk),
    .rst      (src_rst),
    .req      (src_req),
    .ack      (src_ack),
    .peer_req (src_dst_req),
    .peer_ack (src_dst_ack),
    .block    (src_block),
    .clear    (src_clear)
  );

  assign src_ready       = ~src_block & src_dst_open & (src_toggle == src_echo);
  assign src_toggle_next = src_clear ? 1'b0 : (src_valid && src_ready) ? ~src_toggle : src_toggle;

  always_ff @(posedge src_clk) begin
    if (src_rst)          src_req <= 1'b1;
    else if (src_dst_ack) src_req <= 1'b0;

    src_ack <= src_dst_req;
  end

  // The toggle's copies in the hold groups share its D, and keep holds the
  // toggle apart from them, because the crossing check finds it by name.
  (* keep *)
  always_ff @(posedge src_clk)
    src_toggle <= src_toggle_next;

  // Held payload
  // With more than one group, each group of HOLD_GROUP bits loads on its
  // own copy of src_toggle, so that no single enable spans a wide payload.
  // keep stops synthesis from merging the copies.
  for (genvar g = 0; g < HOLD_GROUPS; g++) begin : g_hold
    localparam int LOW  = HOLD_GROUP * g;
    localparam int BITS = (LOW + HOLD_GROUP <= WIDTH) ? HOLD_GROUP : WIDTH - LOW;

    logic toggle;
    logic load;

    if (HOLD_GROUPS == 1) begin : g_shared
      assign toggle = src_toggle;
    end else begin : g_copy
      /* verilator lint_off PROCASSINIT */
      logic copy = 1'b0;
      /* verilator lint_on PROCASSINIT */

      (* keep *)
      always_ff @(posedge src_clk)
        copy <= src_toggle_next;

      assign toggle = copy;
    end

    assign load = src_valid & ~src_block & src_dst_open & (toggle == src_echo);

    always_ff @(posedge src_clk)
      if (load)
        src_hold[LOW +: BITS] <= src_data[LOW +: BITS];
  end

  // ==========================================================================
  // Destination side
  // ==========================================================================
  logic dst_block;

  sync_bits #(.WIDTH(3)) u_sync_to_dst (
    .clk (dst_clk),
    .d   ({src_req, src_ack, src_toggle}),
    .q   ({dst_src_req, dst_src_ack, dst_toggle})
  );

  // The receiver clears nothing of its own, because its echo follows the
  // toggle while it is blocked.
  /* verilator lint_off PINCONNECTEMPTY */
  pair_reset_side #(.SETTLE(SETTLE)) u_dst_pair (
    .clk      (dst_clk),
    .rst      (dst_rst),
    .req      (dst_req),
    .ack      (dst_ack),
    .peer_req (dst_src_req),
    .peer_ack (dst_src_ack),
    .block    (dst_block),
    .clear    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge dst_clk) begin
    if (dst_rst)          dst_req <= 1'b1;
    else if (dst_src_ack) dst_req <= 1'b0;

    dst_ack <= dst_src_req;

    dst_open  <= ~dst_block;
    dst_echo  <= dst_toggle;
    dst_valid <= 1'b0;
    if (!dst_block && dst_toggle != dst_echo) begin
      dst_valid <= 1'b1;
      dst_data  <= src_hold;
    end

    if (dst_rst) begin
      dst_open  <= 1'b0;
      dst_valid <= 1'b0;
      dst_data  <= '0;
    end
  end

endmodule
