// ----------------------------------------------------------------------------
// tb_b_crossing.sv  Drifting clk_b, clock stops and resets on the B crossing
// ----------------------------------------------------------------------------
// Each clk_b word carries a count. While live, consecutive words out must
// be consecutive counts, except across a slip, and counts never repeat.
// Words must be zero while not live, and restart_count must count every
// centring after the first.

`timescale 1ps/1ps

module tb_b_crossing;

  localparam real PERIOD_A = 8334.0;

  int unsigned rng;
  int unsigned seed   = 1;
  int          errors = 0;

  // clk_b frequency offset and wander, set per phase
  real ppm       = 0.0;
  real wander_ps = 0.0;
  real wander_us = 50.0;
  logic clock_b_on = 1'b1;

  logic clk_a = 1'b0, clk_b = 1'b0;
  logic rst_a = 1'b1, rst_b = 1'b1;
  logic [63:0] words_b_in = '0;
  logic        valid_b_in = 1'b0;
  logic [63:0] words_out;
  logic        live;
  logic [7:0]  restart_count;
  logic        slip;

  b_crossing dut (.*);

  always #(PERIOD_A / 2.0) clk_a = ~clk_a;

  // clk_b half periods follow the offset plus the slope of a sine wander.
  // Edges are placed from an accumulated real time, so that rounding to
  // 1 ps adds no drift of its own.
  initial begin
    real t, half, next_edge;
    next_edge = 0.0;
    forever begin
      t    = next_edge / 1.0e6;
      half = PERIOD_A / 2.0 * (1.0 + ppm * 1.0e-6)
             + wander_ps * 2.0 * 3.14159265 / (wander_us * 1.0e6) * (PERIOD_A / 2.0)
               * $cos(2.0 * 3.14159265 * t / wander_us);
      next_edge += half;
      #(longint'(next_edge) - longint'($time));
      if (clock_b_on) clk_b = ~clk_b;
    end
  end

  // ==========================================================================
  // Source in clk_b
  // ==========================================================================
  longint sent = 0;

  always @(posedge clk_b) begin
    #1;
    if (!rst_b) begin
      valid_b_in <= 1'b1;
      words_b_in <= {32'(sent + 1), ~32'(sent + 1)};
      sent++;
    end else begin
      valid_b_in <= 1'b0;
    end
  end

  // ==========================================================================
  // Checks in clk_a
  // ==========================================================================
  longint last      = 0;
  logic   gap_ok    = 1'b1;
  int     slips     = 0;
  int     centrings = 0;
  logic   live_q    = 1'b0;
  longint live_cycles = 0;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 10) $display("ERROR %0t: %s", $time, what);
  endfunction

  always @(posedge clk_a) begin
    longint count;
    if (rst_a) begin
      gap_ok    = 1'b1;
      centrings = 0;
      slips     = 0;
      live_q    = 1'b0;
    end else begin
      if (slip) begin
        slips++;
        gap_ok = 1'b1;
      end
      if (live && !live_q) begin
        centrings++;
        if (int'(restart_count) != (centrings - 1) % 256)
          fail($sformatf("restart_count %0d after %0d centrings", restart_count, centrings));
      end
      if (!live) begin
        if (words_out != '0) fail("words not zero while not live");
      end else begin
        count = longint'(words_out[63:32]);
        if (words_out[31:0] != ~words_out[63:32]) fail("corrupt word");
        if (count <= last) fail($sformatf("count %0d after %0d", count, last));
        else if (count != last + 1 && !gap_ok)
          fail($sformatf("gap %0d to %0d without a slip", last, count));
        last   = count;
        gap_ok = 1'b0;
        live_cycles++;
      end
      live_q = live;
    end
  end

  // ==========================================================================
  // Phases
  // ==========================================================================
  task automatic run_us(input int us);
    #(64'(us) * 1_000_000);
  endtask

  task automatic phase(input string what, input real new_ppm, input real new_wander, input int us,
                       input int min_slips, input int max_slips);
    int slips_before;
    longint live_before;
    ppm          = new_ppm;
    wander_ps    = new_wander;
    slips_before = slips;
    live_before  = live_cycles;
    run_us(us);
    $display("%0t: %-28s %0d slips, restart_count %0d, live %0.1f%%", $time, what,
             slips - slips_before, restart_count,
             100.0 * real'(live_cycles - live_before) / (real'(us) * 1.0e6 / PERIOD_A));
    if (slips - slips_before > max_slips || slips - slips_before < min_slips)
      fail($sformatf("%s: %0d slips, %0d to %0d expected", what, slips - slips_before,
                     min_slips, max_slips));
  endtask

  longint t_stop;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    rng = seed;
    void'($urandom(rng));
    repeat (3 + $urandom_range(0, 3)) @(posedge clk_b);
    #2 rst_b = 1'b0;
    #(64'($urandom_range(100_000, 200_000)));
    rst_a = 1'b0;

    // same frequency, phase wander of +-3 ns over 50 us
    phase("wander 3 ns", 0.0, 3000.0, 400, 0, 0);
    if (!live) fail("not live after the first phase");

    // 200 ppm drifts 19 words in 800 us, against 3 to 7 words of margin
    phase("+200 ppm, wander 3 ns", 200.0, 3000.0, 800, 2, 6);
    phase("-200 ppm, wander 3 ns", -200.0, 3000.0, 800, 2, 6);
    phase("0 ppm again", 0.0, 3000.0, 200, 0, 1);

    // clk_b stopped for 5 us, no reset
    clock_b_on = 1'b0;
    t_stop = $time;
    #(5_000_000);
    if (live) fail("still live with clk_b stopped");
    clock_b_on = 1'b1;
    t_stop = $time;
    wait (live);
    $display("%0t: live %0d ns after clk_b returned, restart_count %0d", $time,
             ($time - t_stop) / 1000, restart_count);
    phase("after clk_b stop", 0.0, 3000.0, 100, 0, 0);

    // clk_b stopped for 5 us with rst_b held through the stop
    rst_b = 1'b1;
    clock_b_on = 1'b0;
    #(5_000_000);
    clock_b_on = 1'b1;
    #(200_000);
    @(posedge clk_b) #2 rst_b = 1'b0;
    t_stop = $time;
    wait (live);
    $display("%0t: live %0d ns after rst_b release, restart_count %0d", $time,
             ($time - t_stop) / 1000, restart_count);
    phase("after clk_b stop with rst_b", 0.0, 3000.0, 100, 0, 0);

    // rst_b alone mid-traffic
    @(posedge clk_b) #2 rst_b = 1'b1;
    repeat (3) @(posedge clk_b);
    #2 rst_b = 1'b0;
    phase("after rst_b alone", 0.0, 3000.0, 100, 1, 1);

    // rst_a alone mid-traffic: count starts again
    @(posedge clk_a) #2 rst_a = 1'b1;
    repeat (3) @(posedge clk_a);
    #2 rst_a = 1'b0;
    phase("after rst_a alone", 0.0, 3000.0, 100, 0, 0);
    if (restart_count != 0) fail("restart_count not cleared by rst_a");
    if (!live) fail("not live at the end");

    if (errors == 0) $display("PASS tb_b_crossing seed %0d", seed);
    else             $display("FAIL tb_b_crossing seed %0d: %0d errors", seed, errors);
    $finish;
  end

endmodule
