// ----------------------------------------------------------------------------
// qspi_probe.sv  Quad-SPI target alone on the image pins
// ----------------------------------------------------------------------------

module qspi_probe (
  input  logic       ref_clk,
  input  logic       board_rst_n,
  input  logic       qspi_sck,
  input  logic       qspi_cs_n,
  inout  wire  [3:0] qspi_io,
  output logic       host_irq
);

  logic unused_clk_sys;
  logic clk_bus;
  logic locked;
  logic rst_bus;

  clock_gen u_clocks (
    .ref_clk (ref_clk),
    .clk_sys (unused_clk_sys),
    .clk_bus (clk_bus),
    .locked  (locked)
  );

  sync_bits #(.WIDTH(1)) u_sync_reset (
    .clk (clk_bus),
    .d   (!board_rst_n || !locked),
    .q   (rst_bus)
  );

  // Pads and target, wired as in the image
  logic [3:0]  io_in;
  logic [3:0]  io_out;
  logic [3:0]  io_tristate;
  logic        cmd_valid;
  logic        cmd_write;
  logic [23:0] cmd_addr;
  logic [31:0] cmd_data;
  logic        cmd_end;
  logic        rd_full;
  logic [31:0] rd_word;

  for (genvar line = 0; line < 4; line++) begin : g_qspi_io
    BB u_buffer (
      .I (io_out[line]),
      .T (io_tristate[line]),
      .O (io_in[line]),
      .B (qspi_io[line])
    );
  end

  qspi_target u_qspi (
    .sck         (qspi_sck),
    .cs_n        (qspi_cs_n),
    .io_in       (io_in),
    .io_out      (io_out),
    .io_tristate (io_tristate),
    .clk         (clk_bus),
    .rst         (rst_bus),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_data    (cmd_data),
    .cmd_end     (cmd_end),
    .rd_push     (!rd_full),
    .rd_word     (rd_word),
    .rd_full     (rd_full)
  );

  // Back end: a counting word source, commands folded into the interrupt
  always_ff @(posedge clk_bus) begin
    if (rst_bus || cmd_end)
      rd_word <= '0;
    else if (cmd_valid)
      rd_word <= {8'h00, cmd_addr};
    else if (!rd_full)
      rd_word <= rd_word + 32'd1;

    host_irq <= cmd_valid && (cmd_write ? ^cmd_data : ^cmd_addr);
  end

endmodule
