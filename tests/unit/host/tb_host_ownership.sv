// ----------------------------------------------------------------------------
// tb_host_ownership.sv  Buffer hand-over seen from the quad-SPI host
// ----------------------------------------------------------------------------
// The snippet stores are stubs whose words name their buffer, and STATUS and
// HOST_SWEEP carry only the host buffer and the hand-over count.

`timescale 1ps/1ps

module tb_host_ownership;

  import sweep_pkg::*;

  localparam int SLOTS      = SLOTS_MAX;
  localparam int ADDR_BITS  = $clog2(SLOTS) + 3;
  localparam int NS         = 1000;
  localparam int US         = 1000 * NS;
  localparam int GUARD      = 32;                  // clk_sys cycles after a publish

  localparam logic [23:0] STATUS     = 24'h000004;
  localparam logic [23:0] CONTROL    = 24'h000008;
  localparam logic [23:0] HOST_SWEEP = 24'h000014;
  localparam logic [23:0] IRQ_STATUS = 24'h000018;
  localparam logic [23:0] TABLE      = 24'h000100;
  localparam logic [23:0] SNIPPET_A  = 24'h000100 + 24'(32 * SLOTS);
  localparam logic [23:0] SNIPPET_B  = SNIPPET_A + 24'(384 * SLOTS);

  int unsigned seed   = 1;
  int unsigned rng;
  int          errors = 0;
  int          sweeps = 40;
  int          limit  = 16;
  bit          verbose;

  function automatic void fail(input string what);
    errors++;
    if (errors <= limit) $display("ERROR %0t ns: %s", $time / NS, what);
  endfunction

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk_bus = 1'b0, clk_sys = 1'b0, clk_a = 1'b0, clk_b = 1'b0;
  logic por = 1'b1, rst_bus_in = 1'b1, rst_sys = 1'b1, rst_a = 1'b1, rst_b = 1'b1;
  logic rst_bus;
  int   bus_half = 8333;

  initial forever begin
    #(bus_half) clk_bus = ~clk_bus;
    if (clk_bus) bus_half = bus_half + int'($urandom_range(2)) - 1;
    if (bus_half < 8290) bus_half = 8290;
    if (bus_half > 8376) bus_half = 8376;
  end
  always #5556 clk_sys = ~clk_sys;
  always #4167 clk_a   = ~clk_a;
  always #4170 clk_b   = ~clk_b;

  // ==========================================================================
  // Units
  // ==========================================================================
  logic        sck = 1'b0, cs_n = 1'b1;
  logic [3:0]  host_io = '0;
  logic        host_oe = 1'b0;
  logic [3:0]  io_out;
  logic [3:0]  io_tristate;
  wire         io_oe = io_tristate == 4'b0000;
  wire  [3:0]  io_in = host_oe ? host_io : io_out & ~io_tristate;

  logic        cmd_valid, cmd_write, cmd_end, rd_full, rd_push;
  logic [23:0] cmd_addr;
  logic [31:0] cmd_data, rd_word;

  logic        host_irq, hold_a, hold_b, hold_sys, hold_bus;
  logic [7:0]  slot_count_sys;
  logic        release_level, inject_arm_sys, clear_loss_sys, inject_armed_sys;
  logic [15:0] inject_bits_sys;
  logic [1:0]  inject_word_sys;
  logic        cal_start_a, cal_start_b;
  logic        published, host_buffer, write_buffer, overwrite;
  logic [15:0] status_sys;
  logic [15:0] counters_sys [10];
  logic [15:0] counters_a [14];
  int          published_count = 0;

  logic                 table_rd_en;
  logic [ADDR_BITS-1:0] table_rd_addr;
  logic [63:0]          table_rd_data;
  logic                 table_rd_single, table_rd_double;
  logic                 snip_rd_en, snip_rd_buffer;
  logic [SLOT_BITS-1:0] snip_rd_slot;
  logic [6:0]           snip_rd_word;
  logic [31:0]          snip_a_rd_data, snip_b_rd_data;

  // SOFT_RESET bit 3 reaches clk_bus through its reset synchronizer
  assign rst_bus = rst_bus_in | hold_bus;

  qspi_target u_target (
    .sck         (sck),
    .cs_n        (cs_n),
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
    .rd_push     (rd_push),
    .rd_word     (rd_word),
    .rd_full     (rd_full)
  );

  always_comb begin
    status_sys     = '0;
    status_sys[0]  = !rst_sys;
    status_sys[11] = host_buffer;
    foreach (counters_sys[i]) counters_sys[i] = 16'(i);
    counters_sys[1] = 16'(published_count);      // HOST_SWEEP hand-over count
    foreach (counters_a[i])   counters_a[i]   = 16'(i + 100);
  end

  host_bus #(.SLOTS(SLOTS)) u_bus (
    .clk_bus          (clk_bus),
    .rst_bus          (rst_bus),
    .por_bus          (por),
    .host_irq         (host_irq),
    .hold_a           (hold_a),
    .hold_b           (hold_b),
    .hold_sys         (hold_sys),
    .hold_bus         (hold_bus),
    .cmd_valid        (cmd_valid),
    .cmd_write        (cmd_write),
    .cmd_addr         (cmd_addr),
    .cmd_data         (cmd_data),
    .cmd_end          (cmd_end),
    .rd_push          (rd_push),
    .rd_word          (rd_word),
    .rd_full          (rd_full),
    .clk_sys          (clk_sys),
    .rst_sys          (rst_sys),
    .por_sys          (por),
    .slot_count_sys   (slot_count_sys),
    .release_level    (release_level),
    .inject_arm_sys   (inject_arm_sys),
    .inject_bits_sys  (inject_bits_sys),
    .inject_word_sys  (inject_word_sys),
    .clear_loss_sys   (clear_loss_sys),
    .inject_armed_sys (inject_armed_sys),
    .published_sys    (published),
    .host_buffer_sys  (host_buffer),
    .status_sys       (status_sys),
    .counters_sys     (counters_sys),
    .clk_a            (clk_a),
    .rst_a            (rst_a),
    .cal_start_a      (cal_start_a),
    .status_a         (18'h00000),
    .counters_a       (counters_a),
    .clk_b            (clk_b),
    .rst_b            (rst_b),
    .cal_start_b      (cal_start_b),
    .status_b         (18'h00000),
    .table_rd_en      (table_rd_en),
    .table_rd_addr    (table_rd_addr),
    .table_rd_data    (table_rd_data),
    .table_rd_single  (table_rd_single),
    .table_rd_double  (table_rd_double),
    .snip_rd_en       (snip_rd_en),
    .snip_rd_buffer   (snip_rd_buffer),
    .snip_rd_slot     (snip_rd_slot),
    .snip_rd_word     (snip_rd_word),
    .snip_a_rd_data   (snip_a_rd_data),
    .snip_b_rd_data   (snip_b_rd_data)
  );

  logic                 wr_en = 1'b0;
  logic [ADDR_BITS-1:0] wr_addr = '0;
  logic [63:0]          wr_data = '0;
  logic                 sweep_start = 1'b0, sweep_complete = 1'b0, sweep_ranked = 1'b0;
  logic [TAG_BITS-1:0]  complete_tag = '0, ranked_tag = '0;
  logic                 snippets_done = 1'b1;

  metric_table #(.SLOTS(SLOTS)) u_table (
    .clk            (clk_sys),
    .rst            (rst_sys),
    .por            (por),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .sweep_start    (sweep_start),
    .sweep_complete (sweep_complete),
    .complete_tag   (complete_tag),
    .sweep_ranked   (sweep_ranked),
    .ranked_tag     (ranked_tag),
    .host_release   (release_level),
    .snippets_done  (snippets_done),
    .writes_pending (1'b0),
    .write_buffer   (write_buffer),
    .host_buffer    (host_buffer),
    .published      (published),
    .overwrite      (overwrite),
    .inject_arm     (inject_arm_sys),
    .inject_bits    (inject_bits_sys),
    .inject_word    (inject_word_sys),
    .inject_armed   (inject_armed_sys),
    .rd_clk         (clk_bus),
    .rd_en          (table_rd_en),
    .rd_addr        (table_rd_addr),
    .rd_data        (table_rd_data),
    .rd_single      (table_rd_single),
    .rd_double      (table_rd_double)
  );

  // Snippet stores: each word names its stream, buffer, slot and word, two
  // clk_bus cycles after rd_en
  logic [31:0] snip_stage [2][2];

  always @(posedge clk_bus) begin
    snip_stage[0][1] <= snip_stage[0][0];
    snip_stage[1][1] <= snip_stage[1][0];
    if (snip_rd_en) begin
      snip_stage[0][0] <= {8'hA0, 7'd0, snip_rd_buffer, 8'(snip_rd_slot), 1'b0, snip_rd_word};
      snip_stage[1][0] <= {8'hB0, 7'd0, snip_rd_buffer, 8'(snip_rd_slot), 1'b0, snip_rd_word};
    end
  end
  assign snip_a_rd_data = snip_stage[0][1];
  assign snip_b_rd_data = snip_stage[1][1];

  // ==========================================================================
  // Sweeps in clk_sys
  // ==========================================================================
  // Slot word w of sweep n holds {C0DE, n, slot, w}. A sweep completes at its
  // last frame start, its last slot is written after that, and its rank
  // write-back and snippet copies end later still.
  int     slot_count;
  int     buffer_sweep [2] = '{-1, -1};
  longint complete_time [$];
  int     started       = 0;
  int     newest_complete = -1;
  longint newest_complete_at = 0;
  int     published_sweep = -1;
  longint published_at    = 0;

  function automatic logic [63:0] entry_word(input int sweep, input int slot, input int word);
    return {16'hC0DE, 16'(sweep), 16'(slot), 16'(word)};
  endfunction

  task automatic sys_cycles(input int count);
    repeat (count) @(posedge clk_sys);
    #1;
  endtask

  task automatic write_slot(input int sweep, input int buffer, input int slot);
    for (int w = 0; w < 4; w++) begin
      wr_en   = 1'b1;
      wr_addr = {1'(buffer), (ADDR_BITS-3)'(slot), 2'(w)};
      wr_data = entry_word(sweep, slot, w);
      sys_cycles(1);
    end
    wr_en = 1'b0;
  endtask

  task automatic copies_pending(input int cycles);
    fork
      begin
        snippets_done = 1'b0;
        sys_cycles(cycles);
        snippets_done = 1'b1;
      end
    join_none
  endtask

  task automatic run_sweep(input int sweep);
    int buffer;
    sweep_start = 1'b1;
    sys_cycles(1);
    sweep_start = 1'b0;
    sys_cycles(1);
    buffer = int'(write_buffer);
    buffer_sweep[buffer] = sweep;
    started++;
    for (int slot = 0; slot < slot_count; slot++) begin
      sys_cycles(90);
      if (slot == slot_count - 1) begin
        sweep_complete = 1'b1;
        complete_tag   = TAG_BITS'(sweep);
        if (verbose) $display("%0t ns: sweep %0d complete in buffer %0d", $time / NS, sweep, buffer);
        sys_cycles(1);
        sweep_complete = 1'b0;
        complete_time.push_back($time);
        newest_complete    = sweep;
        newest_complete_at = $time;
        sys_cycles(int'($urandom_range(60, 120)));
      end else if (slot > 0)
        sys_cycles(int'($urandom_range(0, 20)));
      write_slot(sweep, buffer, slot);
      copies_pending(int'($urandom_range(0, 60)));
    end
    sys_cycles(int'($urandom_range(5, 40)));
    sweep_ranked = 1'b1;
    ranked_tag   = TAG_BITS'(sweep);
    sys_cycles(1);
    sweep_ranked = 1'b0;
  endtask

  // ==========================================================================
  // Publish and release level in clk_sys
  // ==========================================================================
  // The published sweep is the newest one completed, or one completed less
  // than a sweep's length before, which a newer completion may follow while
  // its hand-over runs. The release level must be low GUARD cycles after a
  // publish and rise only after a release written by the host.
  int     releases_taken   = 0;
  int     releases_seen    = 0;
  int     level_rises      = 0;
  int     since_publish    = 1000;
  logic   level_last       = 1'b0;
  logic   host_buffer_last = 1'b1;
  bit     release_after_publish = 0;

  always @(posedge clk_sys) begin
    if (!por) begin
      if (published) begin
        if (verbose) $display("%0t ns: publish, host buffer %0b, release level %0b", $time / NS,
                              host_buffer, release_level);
        published_count++;
        published_sweep = buffer_sweep[host_buffer];
        published_at    = $time;
        since_publish   = 0;
        release_after_publish = 0;
        if (published_sweep < 0)
          fail("publish of a buffer that no sweep wrote");
        else if (published_sweep != newest_complete &&
                 !(published_sweep == newest_complete - 1 &&
                   $time - newest_complete_at < longint'(slot_count) * US))
          fail($sformatf("sweep %0d published while sweep %0d is the newest completed",
                         published_sweep, newest_complete));
      end else
        since_publish++;

      if (host_buffer != host_buffer_last && !published && since_publish > 2)
        fail("host buffer moved without a publish");
      host_buffer_last = host_buffer;

      if (since_publish >= GUARD && since_publish < GUARD + 4 && release_level &&
          !release_after_publish)
        fail($sformatf("release level still high %0d cycles after a publish", since_publish));
      if (verbose && release_level != level_last)
        $display("%0t ns: release level %0b", $time / NS, release_level);
      if (release_level && !level_last) begin
        level_rises++;
        if (releases_seen <= 0) fail("release level rose without a release write");
        releases_seen = 0;
      end
      level_last = release_level;
    end
  end

  // release writes taken by the register bus
  always @(posedge clk_bus) begin
    #1;
    if (!rst_bus && cmd_valid && cmd_write && cmd_addr == CONTROL && cmd_data[0]) begin
      releases_taken++;
      releases_seen++;
      release_after_publish = 1;
      if (verbose) $display("%0t ns: release write taken", $time / NS);
    end
  end

  // ==========================================================================
  // Host
  // ==========================================================================
  int half = 10 * NS;

  task automatic sck_cycle(input logic [3:0] value, input bit drive, output logic [3:0] got);
    #(2 * NS);
    host_io = value;
    host_oe = drive;
    #(half - 3 * NS);
    if (host_oe && io_oe) fail("host and target drive IO at once");
    got = io_out;
    #(1 * NS);
    sck = 1'b1;
    #(half);
    sck = 1'b0;
  endtask

  // Read of a burst of words, with the ready byte
  task automatic read_words(input logic [23:0] address, input int count, output logic [7:0] ready,
                            output logic [31:0] words [$]);
    logic [3:0]  got;
    logic [31:0] value;
    words = {};
    cs_n  = 1'b0;
    #(5 * NS);
    for (int k = 1; k <= 26 + 8 * count; k++) begin
      if (k <= 8)       sck_cycle({3'b000, 1'(8'hEB >> (8 - k))}, 1'b1, got);
      else if (k <= 14) sck_cycle(address[4*(14-k) +: 4], 1'b1, got);
      else              sck_cycle('0, 1'b0, got);
      if (k == 25) ready[7:4] = got;
      if (k == 26) ready[3:0] = got;
      if (k > 26) begin
        value[8*((k-27)%8/2) + 4*(1-(k-27)%2) +: 4] = got;
        if ((k - 26) % 8 == 0) words.push_back(value);
      end
    end
    host_oe = 1'b0;
    #(half);
    cs_n = 1'b1;
    #(20 * NS);
  endtask

  task automatic write_word(input logic [23:0] address, input logic [31:0] data);
    logic [3:0] got;
    cs_n = 1'b0;
    #(5 * NS);
    for (int k = 1; k <= 22; k++)
      if (k <= 8)       sck_cycle({3'b000, 1'(8'h38 >> (8 - k))}, 1'b1, got);
      else if (k <= 14) sck_cycle(address[4*(14-k) +: 4], 1'b1, got);
      else              sck_cycle(data[8*((k-15)/2) + 4*(1-(k-15)%2) +: 4], 1'b1, got);
    host_oe = 1'b0;
    #(half);
    cs_n = 1'b1;
    #(20 * NS);
  endtask

  // A read repeated while the answer is not ready
  task automatic read_ready(input logic [23:0] address, input int count,
                            output logic [31:0] words [$]);
    logic [7:0] ready;
    for (int attempt = 0; attempt < 20; attempt++) begin
      read_words(address, count, ready, words);
      if (ready == 8'hA5) return;
      if (ready != 8'h00) fail($sformatf("ready byte 0x%02h", ready));
      #(1 * US);
    end
    fail($sformatf("read of 0x%06h never ready", address));
  endtask

  // The handed-over sweep: every word of every slot from one sweep, and the
  // snippets from the host buffer
  int checked_sweeps = 0;

  task automatic check_host_buffer(input string when);
    logic [31:0] words [$];
    logic [63:0] entry;
    int          sweep;
    read_ready(TABLE, 8 * slot_count, words);
    sweep = int'(words[1][15:0]);
    if (sweep != published_sweep)
      fail($sformatf("%s: host reads sweep %0d, sweep %0d was published", when, sweep,
                     published_sweep));
    for (int slot = 0; slot < slot_count; slot++)
      for (int w = 0; w < 4; w++) begin
        entry = {words[8*slot + 2*w + 1], words[8*slot + 2*w]};
        if (entry !== entry_word(published_sweep, slot, w))
          fail($sformatf("%s: slot %0d word %0d reads 0x%016h, expected 0x%016h", when, slot, w,
                         entry, entry_word(published_sweep, slot, w)));
      end
    read_ready(SNIPPET_A + 24'(384 * (slot_count - 1)), 2, words);
    if (words[0] !== {8'hA0, 7'd0, host_buffer, 8'(slot_count - 1), 8'd0})
      fail($sformatf("%s: snippet A reads 0x%08h from buffer %0b", when, words[0], host_buffer));
    read_ready(SNIPPET_B + 24'(384 * (slot_count - 1)) + 24'd380, 1, words);
    if (words[0] !== {8'hB0, 7'd0, host_buffer, 8'(slot_count - 1), 8'd95})
      fail($sformatf("%s: snippet B reads 0x%08h from buffer %0b", when, words[0], host_buffer));
    checked_sweeps++;
  endtask

  task automatic wait_irq(input longint limit);
    longint from;
    from = $time;
    while (!host_irq && $time - from < limit) #(100 * NS);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int cut_releases   = 0;
  int raced_releases = 0;
  int missed_irqs    = 0;
  int release_order [3];

  initial begin
    logic [31:0] words [$];
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sweeps=%d", sweeps));
    void'($value$plusargs("limit=%d", limit));
    verbose = $test$plusargs("verbose");
    rng = seed;
    void'($urandom(rng));
    slot_count = $urandom_range(3, 6);
    $display("seed %0d, %0d sweeps of %0d slots", seed, sweeps, slot_count);

    #(200 * NS) por = 1'b0;
    #(100 * NS);
    {rst_sys, rst_a, rst_b} = '0;
    @(posedge clk_bus);
    #2 rst_bus_in = 1'b0;
    #(3 * US);

    fork
      // sweeps, with gaps of none to 20 microseconds
      begin
        for (int sweep = 0; sweep < sweeps; sweep++) begin
          run_sweep(sweep);
          case ($urandom_range(2))
            0:       ;
            1:       sys_cycles(int'($urandom_range(1, 400)));
            default: sys_cycles(int'($urandom_range(900, 1800)));
          endcase
        end
      end

      // host: wait for the hand-over, read, think, release
      begin
        int seen;
        bit missed_irq;
        seen       = 0;
        missed_irq = 0;
        while (started < sweeps || $time - newest_complete_at < 20 * US) begin
          // A clk_bus reset clears IRQ_STATUS, so a hand-over published
          // around one is found from the hand-over count instead
          if (!missed_irq) begin
            wait_irq(20 * US);
            if (!host_irq) continue;
            if (published_count == seen) fail("host_irq without a publish");
            read_ready(IRQ_STATUS, 1, words);
            if (!words[0][0]) fail("IRQ_STATUS bit 0 clear with host_irq high");
          end
          missed_irq = 0;
          seen = published_count;
          check_host_buffer("after the publish");
          if ($urandom_range(1)) begin
            #(int'($urandom_range(0, 12)) * US);
            check_host_buffer("before the release");
          end

          // order of the release against the sweeps since the publish
          if (newest_complete_at < published_at)  release_order[0]++;
          else if (started - 1 == newest_complete) release_order[1]++;
          else                                     release_order[2]++;
          write_word(CONTROL, 32'h1);
          if ($urandom_range(5) == 0) begin
            // A release cut by a clk_bus reset may be lost. The host writes it
            // again only while no hand-over has followed, and a hand-over
            // that meets the second write may be released by it.
            #(int'($urandom_range(0, 200)) * NS);
            rst_bus_in = 1'b1;
            cut_releases++;
            if (verbose) $display("%0t ns: clk_bus reset", $time / NS);
            #(int'($urandom_range(50, 500)) * NS);
            @(posedge clk_bus);
            #2 rst_bus_in = 1'b0;
            #(2 * US);
            read_ready(HOST_SWEEP, 1, words);
            if (int'(words[0][31:16]) == seen) begin
              write_word(CONTROL, 32'h1);
              read_ready(HOST_SWEEP, 1, words);
              if (int'(words[0][31:16]) != seen) raced_releases++;
            end else if (!host_irq) begin
              missed_irq = 1;
              missed_irqs++;
            end
          end
          #(1 * US);
          if (host_irq && published_count == seen) fail("host_irq high after the release");
        end
      end
    join

    $display("sweeps %0d, published %0d, read back %0d, releases taken %0d, level rises %0d",
             started, published_count, checked_sweeps, releases_taken, level_rises);
    $display("releases cut by a clk_bus reset %0d, written again into a hand-over %0d, %s %0d",
             cut_releases, raced_releases, "hand-overs found without host_irq", missed_irqs);
    $display("releases before the next completion %0d, with a sweep waiting %0d, %s %0d",
             release_order[0], release_order[1], "after a newer start", release_order[2]);
    if (published_count < sweeps / 4) fail("too few hand-overs");
    foreach (release_order[i]) if (release_order[i] == 0) fail("an order of release not reached");
    if (errors == 0) $display("PASS tb_host_ownership seed %0d", seed);
    else             $display("FAIL tb_host_ownership seed %0d: %0d errors", seed, errors);
    $finish;
  end

  initial begin
    #1;
    #(longint'(sweeps) * 40 * US);
    $display("FAIL tb_host_ownership seed %0d: time-out", seed);
    $finish;
  end

endmodule
