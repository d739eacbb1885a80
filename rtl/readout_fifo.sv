// ----------------------------------------------------------------------------
// readout_fifo.sv  Host read data from clk_bus to SCK
// ----------------------------------------------------------------------------
// SCK stops between transfers, so the pair reset of async_fifo cannot be
// used. The read side is cleared asynchronously by rd_rst (CS_n high) and
// the write side by wr_flush, which may only be asked for while the read side
// is in reset or has not yet looked at the write pointer. After a flush the
// write side stays full until its copy of the read pointer is zero again.

module readout_fifo
  import gray_pkg::*;
#(
  parameter int WIDTH     = 32,
  parameter int ADDR_BITS = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_flush,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH        = 1 << ADDR_BITS;
  localparam int POINTER_BITS = ADDR_BITS + 1;
  localparam int FLUSH_CYCLES = 3;

  logic [WIDTH-1:0] mem [DEPTH];

  logic [ADDR_BITS:0] rd_wr_gray, wr_rd_gray;

  // Power-up state
  // The write side has no reset of its own. A clk_bus reset only blocks it,
  // because clearing the pointer then could make it jump while SCK reads.
  // The read side starts as its reset leaves it, because rd_rst may be high
  // from configuration on without a rising edge.
  /* verilator lint_off PROCASSINIT */
  logic [ADDR_BITS:0] rd_bin      = '0;
  logic [ADDR_BITS:0] rd_gray     = '0;
  logic [ADDR_BITS:0] wr_bin      = '0;
  logic [ADDR_BITS:0] wr_gray     = '0;
  logic [ADDR_BITS:0] wr_rd_bin   = '0;
  logic [1:0]         flush_count = '0;
  /* verilator lint_on PROCASSINIT */

  // ==========================================================================
  // Write side
  // ==========================================================================
  logic               flushing, wr_push;
  logic [ADDR_BITS:0] wr_next;

  sync_bits #(.WIDTH(ADDR_BITS+1)) u_sync_to_wr (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (wr_rd_gray)
  );

  assign flushing = flush_count != 2'd0;
  assign wr_full  = wr_rst | flushing
                  | (wr_bin == {~wr_rd_bin[ADDR_BITS], wr_rd_bin[ADDR_BITS-1:0]});
  assign wr_push  = wr_en & ~wr_full;
  assign wr_next  = wr_bin + 1'b1;

  always_ff @(posedge wr_clk) begin
    wr_rd_bin <= POINTER_BITS'(from_gray(GRAY_BITS'(wr_rd_gray)));

    if (wr_flush)
      flush_count <= 2'(FLUSH_CYCLES);
    else if (flush_count > 2'd1 || (flush_count == 2'd1 && wr_rd_gray == '0))
      flush_count <= flush_count - 2'd1;

    if (wr_flush) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin  <= wr_next;
      wr_gray <= POINTER_BITS'(to_gray(GRAY_BITS'(wr_next)));
    end

    if (wr_push)
      mem[wr_bin[ADDR_BITS-1:0]] <= wr_data;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================
  logic [ADDR_BITS:0] rd_next;

  sync_bits #(.WIDTH(ADDR_BITS+1)) u_sync_to_rd (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (rd_wr_gray)
  );

  assign rd_empty = rd_wr_gray == rd_gray;
  assign rd_data  = mem[rd_bin[ADDR_BITS-1:0]];
  assign rd_next  = rd_bin + 1'b1;

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_en && !rd_empty) begin
      rd_bin  <= rd_next;
      rd_gray <= POINTER_BITS'(to_gray(GRAY_BITS'(rd_next)));
    end

endmodule
