// ----------------------------------------------------------------------------
// b_crossing.sv  Stream B sample words from clk_b into clk_a
// ----------------------------------------------------------------------------
// Each side sees the other's pointer about three cycles late, so the read
// side starts popping at START_LEVEL as it sees it, which leaves the true
// fill 6 to 7 words above empty and 3 to 4 below full. An empty FIFO,
// or a write that found it full, is a slip: the read side pulses slip,
// resets the FIFO pair and waits for the start level again. A full FIFO is
// only seen on the write side, so it is reported by a toggle.

module b_crossing (
  input  logic        clk_b,
  input  logic        rst_b,
  input  logic [63:0] words_b_in,
  input  logic        valid_b_in,

  input  logic        clk_a,
  input  logic        rst_a,
  output logic [63:0] words_out,
  output logic        live,
  output logic [7:0]  restart_count,
  output logic        slip
);

  localparam int ADDR_BITS   = 4;
  localparam int DEPTH       = 1 << ADDR_BITS;
  localparam int START_LEVEL = DEPTH / 2 - 3;

  logic                 wr_full, rd_empty, rd_en;

  // nothing is kept for the read side, so its reset needs no action here
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 peer_reset;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ADDR_BITS:0]   wr_level, rd_level;
  logic [63:0]          rd_data;

  // Local copy of the clk_a reset
  // rst_a reaches most of the die, and the read side's reset feeds a long
  // chain of logic into the word gating, so the read side takes a registered
  // copy, kept apart from the receive core's copies. It enters and leaves
  // reset with the receive core, one clk_a cycle after rst_a. The FIFO's own
  // read reset, rst_read or a recentre, is registered as one flop, which
  // keeps the OR of the two off the path into the word gating.
  /* verilator lint_off PROCASSINIT */
  logic                 rst_read = 1'b1;
  logic                 rd_reset = 1'b1;
  /* verilator lint_on PROCASSINIT */
  logic                 overflow, reading;

  (* keep *)
  always_ff @(posedge clk_a)
    rst_read <= rst_a;

  always_ff @(posedge clk_a)
    rd_reset <= rst_a || (!rst_read && reading && (rd_empty || overflow));

  async_fifo #(
    .WIDTH     (64),
    .ADDR_BITS (ADDR_BITS)
  ) u_fifo (
    .wr_clk   (clk_b),
    .wr_rst   (rst_b),
    .wr_en    (valid_b_in),
    .wr_data  (words_b_in),
    .wr_full  (wr_full),
    .wr_peer_reset (peer_reset),
    .wr_level (wr_level),
    .rd_clk   (clk_a),
    .rd_rst   (rd_reset),
    .rd_en    (rd_en),
    .rd_data  (rd_data),
    .rd_empty (rd_empty),
    .rd_level (rd_level)
  );

  // ==========================================================================
  // Overflow report in clk_b
  // ==========================================================================
  // wr_full also stands for the pair reset, when the level reads zero, so
  // only a full FIFO with a non-zero level is an overflow.
  /* verilator lint_off PROCASSINIT */
  logic overflow_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_b) begin
    if (rst_b)
      overflow_toggle <= 1'b0;
    else if (valid_b_in && wr_full && wr_level != '0)
      overflow_toggle <= ~overflow_toggle;
  end

  // ==========================================================================
  // Read control in clk_a
  // ==========================================================================
  logic overflow_sync, overflow_seen;
  logic centred_once, recentred, half_full;

  sync_bits u_sync_overflow (
    .clk (clk_a),
    .d   (overflow_toggle),
    .q   (overflow_sync)
  );

  // The reference follows the toggle while not reading, so the toggle that
  // a reset of clk_b clears never counts as an overflow.
  assign overflow = reading && (overflow_sync != overflow_seen);
  assign rd_en    = reading;

  always_ff @(posedge clk_a) begin
    overflow_seen <= overflow_sync;
    slip          <= 1'b0;

    if (recentred) restart_count <= restart_count + 1'b1;
    recentred <= 1'b0;

    // rd_empty in the same cycle covers a FIFO that has just been blocked
    half_full <= rd_level >= (ADDR_BITS+1)'(START_LEVEL);

    if (!reading) begin
      if (half_full && !rd_empty) begin
        reading      <= 1'b1;
        centred_once <= 1'b1;
        recentred    <= centred_once;
      end
    end else if (rd_empty || overflow) begin
      reading  <= 1'b0;
      slip     <= 1'b1;
    end

    live      <= reading && !rd_empty && !overflow;
    words_out <= (reading && !rd_empty && !overflow) ? rd_data : '0;

    if (rst_read) begin
      reading       <= 1'b0;
      live          <= 1'b0;
      slip          <= 1'b0;
      centred_once  <= 1'b0;
      recentred     <= 1'b0;
      half_full     <= 1'b0;
      restart_count <= '0;
      words_out     <= '0;
    end
  end

endmodule
