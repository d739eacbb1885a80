// ----------------------------------------------------------------------------
// tb_qspi_target.sv  Quad-SPI host against the target and a back-end model
// ----------------------------------------------------------------------------
// The back end answers a read at address a with {serial, hash(a)}, where the
// serial counts the read commands it has taken, so a word left from an
// earlier read shows even when both reads had the same address.

`timescale 1ps/1ps

module tb_qspi_target;

  localparam logic [7:0] READ      = 8'hEB;
  localparam logic [7:0] WRITE     = 8'h38;
  localparam logic [7:0] READY     = 8'hA5;
  localparam logic [7:0] NOT_READY = 8'h00;
  localparam int         NS        = 1000;

  int unsigned seed   = 1;
  int unsigned rng;
  int          errors = 0;
  int          rounds = 300;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 16) $display("ERROR %0t ns: %s", $time / NS, what);
  endfunction

  // ==========================================================================
  // Pins, clk_bus and the target
  // ==========================================================================
  logic        sck = 1'b0, cs_n = 1'b1;
  logic [3:0]  host_io = '0;
  logic        host_oe = 1'b0;
  logic [3:0]  io_out;
  logic [3:0]  io_tristate;
  wire         io_oe = io_tristate == 4'b0000;
  wire  [3:0]  io_in = host_oe ? host_io : io_out & ~io_tristate;

  logic        clk = 1'b0, rst = 1'b1;
  logic        cmd_valid, cmd_write, cmd_end, rd_full;
  logic [23:0] cmd_addr;
  logic [31:0] cmd_data;
  logic        rd_push = 1'b0;
  logic [31:0] rd_word = '0;

  qspi_target u_target (
    .sck         (sck),
    .cs_n        (cs_n),
    .io_in       (io_in),
    .io_out      (io_out),
    .io_tristate (io_tristate),
    .clk         (clk),
    .rst         (rst),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_data    (cmd_data),
    .cmd_end     (cmd_end),
    .rd_push     (rd_push),
    .rd_word     (rd_word),
    .rd_full     (rd_full)
  );

  // Each line has its own tristate register, so all four must agree
  always @(io_tristate)
    if (io_tristate != 4'b0000 && io_tristate != 4'b1111)
      fail($sformatf("IO lines released apart (%b)", io_tristate));

  // clk_bus near 60 MHz, its period wandering so that the phase against SCK
  // drifts through every value
  int bus_half = 8333;

  initial forever begin
    #(bus_half) clk = ~clk;
    if (clk) bus_half = bus_half + int'($urandom_range(2)) - 1;
    if (bus_half < 8290) bus_half = 8290;
    if (bus_half > 8376) bus_half = 8376;
  end

  // ==========================================================================
  // Back end in clk_bus
  // ==========================================================================
  // Commands are checked in order against what the host sent. An optional
  // entry, sent close to a clk_bus reset, may be missing.
  typedef struct packed {
    bit          write;
    logic [23:0] address;
    logic [31:0] data;
    bit          optional;
  } command_t;

  command_t    expected_commands [$];
  int          first_delay   = 3;      // cmd_valid to the first push
  bit          reading       = 0;
  bit          read_open     = 0;
  int          push_wait     = 0;
  logic [23:0] push_address  = '0;
  int          serial        = 0;
  logic [23:0] latest_address = '0;
  int          latest_serial = -1;
  int          commands_taken = 0;
  int          writes_taken  = 0;
  int          optional_missed = 0;

  function automatic logic [31:0] word_at(input logic [23:0] address, input int number);
    logic [31:0] h;
    h = 32'(address) * 32'h9E37_79B1;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2_AE35;
    return {8'(number), h[23:0]};
  endfunction

  task automatic take_command();
    command_t want;
    commands_taken++;
    forever begin
      if (expected_commands.size() == 0) begin
        fail($sformatf("unexpected command: write %b address 0x%06h data 0x%08h", cmd_write,
                       cmd_addr, cmd_data));
        return;
      end
      want = expected_commands.pop_front();
      if (want.write == cmd_write && want.address == cmd_addr &&
          (!want.write || want.data == cmd_data))
        break;
      if (!want.optional) begin
        fail($sformatf("command write %b address 0x%06h data 0x%08h, expected write %b 0x%06h 0x%08h",
                       cmd_write, cmd_addr, cmd_data, want.write, want.address, want.data));
        return;
      end
      optional_missed++;
    end
    if (cmd_write) writes_taken++;
  endtask

  always @(posedge clk) begin
    #1;
    if (rst) begin
      reading   = 0;
      read_open = 0;
      rd_push   = 1'b0;
    end else begin
      if (cmd_end) begin
        reading   = 0;
        read_open = 0;
      end
      if (cmd_valid) begin
        if (read_open) fail("new command while the last read has had no cmd_end");
        take_command();
        if (!cmd_write) begin
          reading        = 1;
          read_open      = 1;
          push_wait      = first_delay;
          push_address   = {cmd_addr[23:2], 2'b00};
          serial++;
          latest_serial  = serial;
          latest_address = push_address;
        end
      end
      rd_push = 1'b0;
      if (reading && push_wait > 0) push_wait--;
      if (reading && push_wait == 0 && !rd_full && !cmd_valid) begin
        rd_push      = 1'b1;
        rd_word      = word_at(push_address, latest_serial);
        push_address = push_address + 24'd4;
        push_wait    = int'($urandom_range(1, 3));
      end
    end
  end

  // ==========================================================================
  // clk_bus reset: asserted at any time, released on a clock edge
  // ==========================================================================
  longint released_at = 0;

  task automatic bus_reset_on();
    rst = 1'b1;
  endtask

  task automatic bus_reset_off();
    @(posedge clk);
    #2 rst = 1'b0;
    released_at = $time;
  endtask

  // A command is expected when clk_bus is out of reset and has been for a
  // while, and may be dropped near a release
  function automatic int bus_state();
    if (rst) return 0;
    if ($time - released_at < 1500 * NS) return 1;
    return 2;
  endfunction

  // ==========================================================================
  // Host
  // ==========================================================================
  int half = 10 * NS;                  // SCK half period, 50 MHz or slower

  logic [3:0] got      [$];
  bit         got_oe   [$];

  // One SCK cycle: the host drives after the falling edge, the target's
  // nibble is taken just before the rising edge, and it must not have
  // changed since just after the falling edge. SCK is then held high for
  // the time high, and the last cycle of a transfer skips the check against
  // the early nibble.
  task automatic sck_cycle(input logic [3:0] value, input bit drive, input int high,
                           input bit last);
    logic [3:0] early;
    bit         early_oe;
    #(1 * NS);
    early    = io_out;
    early_oe = io_oe;
    #(1 * NS);
    host_io = value;
    host_oe = drive;
    #(half - 3 * NS);
    if (host_oe && io_oe) fail("host and target drive IO at once");
    if (!last && io_oe && early_oe && io_out !== early)
      fail("target data changed between the falling and the rising SCK edge");
    if (!last && io_oe != early_oe) fail("target output enable changed inside an SCK cycle");
    got.push_back(io_out);
    got_oe.push_back(io_oe);
    #(1 * NS);
    sck = 1'b1;
    #(high);
    sck = 1'b0;
  endtask

  task automatic expect_command(input bit write, input logic [23:0] address,
                                input logic [31:0] data);
    command_t entry;
    int       state;
    state = bus_state();
    if (state == 0) return;
    entry.write    = write;
    entry.address  = address;
    entry.data     = data;
    entry.optional = state == 1;
    expected_commands.push_back(entry);
  endtask

  // A transfer of the given number of SCK cycles. The CS_n rise follows the
  // last rising edge after tail, and CS_n then stays high for gap.
  task automatic transfer(input logic [7:0] command, input logic [23:0] address,
                          input logic [31:0] data, input int cycles, input int tail,
                          input int gap);
    logic [3:0] value;
    bit         drive;
    got    = {};
    got_oe = {};
    cs_n = 1'b0;
    #(int'($urandom_range(0, 5)) * NS);
    for (int k = 1; k <= cycles; k++) begin
      drive = 1'b1;
      if (k <= 8)                                   value = {3'($urandom()), command[8-k]};
      else if (k <= 14)                             value = address[4*(14-k) +: 4];
      else if (command == WRITE && k <= 22)         value = data[8*((k-15)/2) + 4*(1-(k-15)%2) +: 4];
      else if (command == WRITE)                    value = 4'($urandom());
      else begin
        value = 'x;
        drive = 1'b0;
      end
      if (k == 14 && command == READ)  expect_command(1'b0, address, '0);
      if (k == 22 && command == WRITE) expect_command(1'b1, address, data);

      // the last cycle ends at its rising edge, with CS_n rising after tail
      if (k < cycles) sck_cycle(value, drive, half, 1'b0);
      else            sck_cycle(value, drive, tail, 1'b1);
    end
    host_oe = 1'b0;
    cs_n    = 1'b1;
    #(10 * NS);
    if (io_oe) fail("IO still driven 10 ns after CS_n rose");
    #(gap - 10 * NS);
    if (io_oe) fail("IO driven while CS_n is high");
  endtask

  // Target output enable over the phases of a read: released up to the
  // second-last dummy cycle, driven from the ready byte on
  task automatic check_enables(input bit read);
    foreach (got_oe[i]) begin
      if ((!read || i + 1 <= 23) && got_oe[i])
        fail($sformatf("IO driven in SCK cycle %0d of a %s", i + 1, read ? "read" : "non-read"));
      if (read && i + 1 >= 25 && !got_oe[i])
        fail($sformatf("IO released in SCK cycle %0d of a read", i + 1));
    end
  endtask

  // ==========================================================================
  // Reads
  // ==========================================================================
  logic [7:0] last_ready;
  int reads_ready     = 0;
  int reads_not_ready = 0;
  int words_checked   = 0;
  bit allow_not_ready = 0;

  // nibbles 25 and 26 give the ready byte, then eight per word
  task automatic read(input logic [23:0] address, input int words, input int extra_nibbles,
                      input int gap, input bit check_data = 1);
    int          cycles;
    logic [7:0]  ready;
    logic [31:0] value, want;
    cycles = 26 + 8 * words + extra_nibbles;
    transfer(READ, address, '0, cycles, half, gap);
    check_enables(1'b1);
    ready      = {got[24], got[25]};
    last_ready = ready;
    if (ready == NOT_READY) begin
      reads_not_ready++;
      if (!allow_not_ready) fail($sformatf("read of 0x%06h answered not ready", address));
      for (int i = 26; i < got.size(); i++)
        if (got[i] !== 4'h0) fail("data after a not-ready byte are not zero");
      return;
    end
    if (ready != READY) begin
      fail($sformatf("ready byte 0x%02h", ready));
      return;
    end
    reads_ready++;
    allow_not_ready = 0;
    if (!check_data) return;
    if (latest_address !== {address[23:2], 2'b00})
      fail($sformatf("read of 0x%06h answered with data of the read of 0x%06h", address,
                     latest_address));
    for (int w = 0; w < words; w++) begin
      for (int n = 0; n < 8; n++) value[8*(n/2) + 4*(1-n%2) +: 4] = got[26 + 8*w + n];
      want = word_at({address[23:2], 2'b00} + 24'(4 * w), latest_serial);
      words_checked++;
      if (value !== want)
        fail($sformatf("read of 0x%06h word %0d: 0x%08h, expected 0x%08h", address, w, value,
                       want));
    end
    // a partial word must match as far as it goes
    for (int n = 0; n < extra_nibbles; n++) begin
      want = word_at({address[23:2], 2'b00} + 24'(4 * words), latest_serial);
      if (got[26 + 8*words + n] !== want[8*(n/2) + 4*(1-n%2) +: 4])
        fail($sformatf("read of 0x%06h nibble %0d of the cut word is wrong", address, n));
    end
  endtask

  task automatic write(input logic [23:0] address, input logic [31:0] data, input int cycles,
                       input int tail, input int gap);
    transfer(WRITE, address, data, cycles, tail, gap);
    check_enables(1'b0);
  endtask

  // Waits with CS_n high until clk_bus has taken every command and ended
  // the last read
  task automatic settle();
    #(400 * NS);
    if (read_open) fail("no cmd_end 400 ns after a read ended");
    foreach (expected_commands[i])
      if (!expected_commands[i].optional)
        fail($sformatf("command write %b address 0x%06h never taken",
                       expected_commands[i].write, expected_commands[i].address));
    optional_missed += expected_commands.size();
    expected_commands = {};
  endtask

  function automatic logic [23:0] random_address();
    case ($urandom_range(3))
      0:       return 24'($urandom_range(0, 255));
      1:       return 24'($urandom_range(256, 'h1_90FF));
      2:       return 24'($urandom());
      default: return 24'h00_0000;
    endcase
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================
  int count_case [11];

  task automatic run_case(input int which);
    logic [23:0] address;
    int          cut;
    count_case[which]++;
    address = random_address();
    case (which)
      // read X then Y with one SCK period of CS_n high, Y sometimes equal to X
      0: begin
        read(address, $urandom_range(1, 6), 0, 2 * half);
        read($urandom_range(1) ? address : random_address(), $urandom_range(1, 6), 0, 2 * half);
      end

      // a read cut after one nibble, anywhere from the command to the data
      1: begin
        cut = $urandom_range(1, 27);
        transfer(READ, address, '0, cut, half, 2 * half);
        check_enables(1'b1);
        read(random_address(), $urandom_range(1, 4), 0, 2 * half);
      end

      // a burst cut mid-word
      2: begin
        read(address, $urandom_range(1, 6), $urandom_range(1, 7), 2 * half);
        read(address, $urandom_range(1, 3), 0, 2 * half);
      end

      // a write with CS_n rising half a period after its last edge, then at
      // once another access
      3: begin
        write(address, $urandom(), 22, half, 2 * half);
        if ($urandom_range(1)) write(random_address(), $urandom(), 22, half, 2 * half);
        read(random_address(), $urandom_range(1, 3), 0, 2 * half);
      end

      // a write cut before its eighth data nibble, one with SCK beyond it
      4: begin
        write(address, $urandom(), $urandom_range(15, 21), half, 2 * half);
        write(random_address(), $urandom(), 22 + $urandom_range(1, 9), half, 2 * half);
      end

      // a command that is neither read nor write
      5: begin
        cut = $urandom_range(0, 255) | 1;
        if (cut == READ) cut = 8'h03;
        transfer(8'(cut), address, '0, $urandom_range(9, 40), half, 2 * half);
        check_enables(1'b0);
        read(random_address(), 2, 0, 2 * half);
      end

      // a long burst
      6: read(address, 64, 0, 2 * half);

      // commands during a clk_bus reset, then each following access
      7: begin
        settle();
        bus_reset_on();
        #(int'($urandom_range(50, 500)) * NS);
        allow_not_ready = 1;
        read(address, 2, 0, 2 * half);
        if (last_ready != NOT_READY) fail("read in a clk_bus reset not refused");
        write(random_address(), $urandom(), 22, half, 2 * half);
        allow_not_ready = 1;
        read(address, 1, 0, 2 * half);
        if (last_ready != NOT_READY) fail("read in a clk_bus reset not refused");
        bus_reset_off();

        // the first read after the release may still be refused, not the next
        if ($urandom_range(1)) write(random_address(), $urandom(), 22, half, 2 * half);
        allow_not_ready = 1;
        read(random_address(), 2, 0, 2 * half);
        allow_not_ready = 0;
        read(random_address(), 2, 0, 2 * half);
        settle();
        read(random_address(), 3, 0, 2 * half);
        write(random_address(), $urandom(), 22, half, 2 * half);
        read(address, 2, 0, 2 * half);
      end

      // a clk_bus reset in the middle of a burst
      8: begin
        fork
          begin
            #(int'($urandom_range(700, 2000)) * NS);
            bus_reset_on();
          end
        join_none
        // the burst lasts 3 us, so the reset has come by its end
        read(address, 16, 0, 2 * half, 1'b0);
        if (!rst) fail("reset not yet asserted at the end of the burst");
        #(int'($urandom_range(20, 300)) * NS);
        bus_reset_off();
        allow_not_ready = 1;
        read(random_address(), 2, 0, 2 * half);
        allow_not_ready = 0;
        read(random_address(), 2, 0, 2 * half);
        settle();
        read(random_address(), 2, 0, 2 * half);
      end

      // slower SCK for a few transfers
      9: begin
        half = int'($urandom_range(10, 25)) * NS;
        read(address, $urandom_range(1, 4), 0, 2 * half);
        write(random_address(), $urandom(), 22, half, 2 * half);
        read(address, 2, 0, 2 * half);
        half = 10 * NS;
      end

      // writes back to back, each taken exactly once and in order
      default: begin
        for (int n = 0; n < 4; n++) write(random_address(), $urandom(), 22, half, 2 * half);
        read(address, 1, 0, 2 * half);
      end
    endcase
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    rng = seed;
    void'($urandom(rng));
    $display("seed %0d, %0d rounds", seed, rounds);

    repeat (10) @(posedge clk);
    bus_reset_off();
    #(2000 * NS);

    for (int round = 0; round < rounds; round++) begin
      run_case(round < 11 ? round : $urandom_range(0, 10));
      if ($urandom_range(7) == 0) settle();
    end
    settle();

    $display("reads %0d ready, %0d not ready (in or just after a clk_bus reset), words %0d",
             reads_ready, reads_not_ready, words_checked);
    $display("commands taken %0d, writes %0d, optional commands not taken %0d", commands_taken,
             writes_taken, optional_missed);
    $display("cases %p", count_case);
    if (errors == 0) $display("PASS tb_qspi_target seed %0d", seed);
    else             $display("FAIL tb_qspi_target seed %0d: %0d errors", seed, errors);
    $finish;
  end

  initial begin
    #1;
    #(longint'(rounds) * 40_000 * NS);
    $display("FAIL tb_qspi_target seed %0d: time-out", seed);
    $finish;
  end

endmodule
