// ----------------------------------------------------------------------------
// qspi_target.sv  Quad-SPI target, command crossing and readout FIFO
// ----------------------------------------------------------------------------

module qspi_target (
  input  logic        sck,
  // CS_n is both the SCK domain's reset and an input of clk_bus (C16)
  /* verilator lint_off SYNCASYNCNET */
  input  logic        cs_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [3:0]  io_in,
  output logic [3:0]  io_out,
  output logic [3:0]  io_tristate,

  input  logic        clk,
  input  logic        rst,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [23:0] cmd_addr,
  output logic [31:0] cmd_data,
  output logic        cmd_end,
  input  logic        rd_push,
  input  logic [31:0] rd_word,
  output logic        rd_full
);

  localparam logic [7:0] READ_COMMAND  = 8'hEB;
  localparam logic [7:0] WRITE_COMMAND = 8'h38;
  localparam logic [7:0] READY_BYTE    = 8'hA5;
  localparam int         DUMMY_CYCLES  = 10;

  typedef enum logic [2:0] {
    COMMAND,
    ADDRESS,
    DUMMY,
    READY,
    READ_DATA,
    WRITE_DATA,
    IGNORE
  } phase_t;

  // Bytes travel in address order, so bits 7:0 come first
  function automatic logic [31:0] swap_bytes(input logic [31:0] word);
    return {word[7:0], word[15:8], word[23:16], word[31:24]};
  endfunction

  // ==========================================================================
  // SCK domain
  // ==========================================================================
  logic [27:0] shift;
  logic [23:0] address;

  logic [7:0]  command;
  logic [23:0] address_in;
  logic [31:0] data_in;
  logic        address_done, data_done;

  logic [31:0] fifo_word;
  logic        fifo_empty, fifo_pop, word_ready;
  logic [3:0]  nibble;

  // Sequence state
  // Cleared by CS_n high, and given the same values at power-up, because
  // CS_n may already be high at configuration and then has no rising edge.
  /* verilator lint_off PROCASSINIT */
  phase_t      phase         = COMMAND;
  logic [3:0]  count         = '0;
  logic        write_command = 1'b0;
  logic        sending       = 1'b0;
  logic [3:0]  drive_nibble  = '0;
  logic [3:0]  release_lines = '1;
  /* verilator lint_on PROCASSINIT */

  // Command holding registers (C14)
  // Kept out of the CS_n reset and given power-up values instead, because
  // CS_n may rise before clk_bus has sampled the toggle of a write.
  /* verilator lint_off PROCASSINIT */
  logic        hold_toggle  = 1'b0;
  logic        hold_write   = 1'b0;
  logic [23:0] hold_address = '0;
  logic [31:0] hold_data    = '0;
  /* verilator lint_on PROCASSINIT */

  assign command      = {shift[6:0], io_in[0]};
  assign address_in   = {shift[19:0], io_in};
  assign data_in      = swap_bytes({shift, io_in});
  assign address_done = phase == ADDRESS    && count == 4'd5;
  assign data_done    = phase == WRITE_DATA && count == 4'd7;

  // Sequence
  always_ff @(posedge sck or posedge cs_n)
    if (cs_n) begin
      phase         <= COMMAND;
      count         <= '0;
      write_command <= 1'b0;
      sending       <= 1'b0;
    end else begin
      count <= count + 4'd1;

      case (phase)
        COMMAND:
          if (count == 4'd7) begin
            count         <= '0;
            write_command <= command == WRITE_COMMAND;
            if (command == READ_COMMAND || command == WRITE_COMMAND)
              phase <= ADDRESS;
            else
              phase <= IGNORE;
          end

        ADDRESS:
          if (address_done) begin
            count <= '0;
            if (write_command)
              phase <= WRITE_DATA;
            else
              phase <= DUMMY;
          end

        WRITE_DATA:
          if (data_done)
            phase <= IGNORE;

        // The last dummy edge turns the drivers on and launches the ready
        // byte. Its decision is taken here, as late as the host allows, to
        // give the first word the most time.
        DUMMY:
          if (count == 4'(DUMMY_CYCLES - 1)) begin
            sending <= !fifo_empty;
            phase   <= READY;
          end

        READY: begin
          count <= '0;
          phase <= READ_DATA;
        end

        // Once a word is missing the rest of the transfer reads zero
        READ_DATA:
          sending <= word_ready;

        default: ;
      endcase
    end

  // Pad registers
  // Only this block carries syn_useioff, so nextpnr places just these eight
  // flops in the output and tristate registers of the IO cells. Each line
  // has a tristate flop of its own, because an IO cell register must drive
  // its pad alone, and keep stops synthesis from merging the four. The
  // release is decoded from the phase at every edge rather than held,
  // because the registers of one IO cell share a single clock enable.
  (* syn_useioff, keep *)
  always_ff @(posedge sck or posedge cs_n)
    if (cs_n) begin
      drive_nibble  <= '0;
      release_lines <= '1;
    end else begin
      drive_nibble  <= '0;
      release_lines <= '1;

      case (phase)
        DUMMY:
          if (count == 4'(DUMMY_CYCLES - 1)) begin
            release_lines <= '0;
            drive_nibble  <= fifo_empty ? 4'h0 : READY_BYTE[7:4];
          end

        READY: begin
          release_lines <= '0;
          drive_nibble  <= sending ? READY_BYTE[3:0] : 4'h0;
        end

        READ_DATA: begin
          release_lines <= '0;
          drive_nibble  <= word_ready ? nibble : 4'h0;
        end

        default: ;
      endcase
    end

  assign io_out      = drive_nibble;
  assign io_tristate = release_lines;

  // Read data
  assign word_ready = sending && (count[2:0] != 3'd0 || !fifo_empty);
  assign nibble     = fifo_word[{count[2:1], ~count[0], 2'b00} +: 4];
  assign fifo_pop   = phase == READ_DATA && count[2:0] == 3'd7 && word_ready;

  // Shifter and holding registers
  always_ff @(posedge sck) begin
    case (phase)
      COMMAND:             shift <= {shift[26:0], io_in[0]};
      ADDRESS, WRITE_DATA: shift <= {shift[23:0], io_in};
      default: ;
    endcase

    if (address_done)
      address <= address_in;

    if (address_done && !write_command) begin
      hold_toggle  <= ~hold_toggle;
      hold_write   <= 1'b0;
      hold_address <= address_in;
    end

    if (data_done) begin
      hold_toggle  <= ~hold_toggle;
      hold_write   <= 1'b1;
      hold_address <= address;
      hold_data    <= data_in;
    end
  end

  // ==========================================================================
  // Readout FIFO (C15)
  // ==========================================================================
  logic flush;

  readout_fifo #(.WIDTH(32), .ADDR_BITS(4)) u_fifo (
    .wr_clk   (clk),
    .wr_rst   (rst),
    .wr_flush (flush),
    .wr_en    (rd_push),
    .wr_data  (rd_word),
    .wr_full  (rd_full),
    .rd_clk   (sck),
    .rd_rst   (cs_n),
    .rd_en    (fifo_pop),
    .rd_data  (fifo_word),
    .rd_empty (fifo_empty)
  );

  // ==========================================================================
  // clk_bus domain
  // ==========================================================================
  logic toggle, echo, deselect_seen, deselect_last;
  logic command_seen, deselect, accept, command_valid, command_end;

  // Set while the FIFO may hold words of an accepted read. It starts clear
  // like the FIFO and is not touched by rst, so that a read cut by a clk_bus
  // reset is still flushed.
  /* verilator lint_off PROCASSINIT */
  logic read_open = 1'b0;
  /* verilator lint_on PROCASSINIT */

  sync_bits #(.WIDTH(1)) u_sync_toggle (
    .clk (clk),
    .d   (hold_toggle),
    .q   (toggle)
  );

  sync_bits #(.WIDTH(1)) u_sync_deselect (
    .clk (clk),
    .d   (cs_n),
    .q   (deselect_seen)
  );

  // Transfer end (C16)
  // A new command also ends the previous transfer when the FIFO may hold
  // its words, because a short CS_n high time can be missed. The flush goes
  // first and the command is taken in the next cycle, so that cmd_end and
  // cmd_valid never meet.
  assign command_seen = toggle != echo;
  assign deselect     = deselect_seen && !deselect_last;
  assign flush        = deselect || (command_seen && read_open);
  assign accept       = command_seen && !flush && !rst;

  // The echo follows the toggle during reset, so that a command crossing
  // at that time is dropped and none is replayed after the release.
  always_ff @(posedge clk) begin
    deselect_last <= deselect_seen;
    command_valid <= accept;
    command_end   <= flush;

    if (rst || accept)
      echo <= toggle;

    if (accept) begin
      cmd_write <= hold_write;
      cmd_addr  <= hold_address;
      cmd_data  <= hold_data;
    end

    if (command_valid && !cmd_write)
      read_open <= 1'b1;
    else if (flush)
      read_open <= 1'b0;
  end

  // Nothing shown during reset
  assign cmd_valid = command_valid && !rst;
  assign cmd_end   = command_end && !rst;

endmodule
