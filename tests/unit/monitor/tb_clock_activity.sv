// ----------------------------------------------------------------------------
// tb_clock_activity.sv  Stop and frequency check of the clock monitor
// ----------------------------------------------------------------------------

`timescale 1fs/1fs

module tb_clock_activity;

  localparam longint SYS_HALF  = 5_555_556;           // clk_sys, 90 MHz
  localparam longint SYS_CYCLE = 2 * SYS_HALF;
  localparam int     WINDOW    = 90;                  // clk_sys cycles per window
  localparam longint US        = 1_000_000_000;
  localparam longint NS        = 1_000_000;

  // Bounds from the stop detector and the window rule
  localparam longint STOP_FLAG   = 110 * NS;          // 100 ns with one late cycle, margin
  localparam longint BAD_FLAG    = 2 * US + 10 * SYS_CYCLE;
  localparam longint RETURN_LATE = 2 * US + 10 * SYS_CYCLE;
  localparam longint RETURN_SOON = US - 200 * NS;

  typedef enum int {GOOD, BAD, MIXED} expect_t;

  int unsigned seed   = 1;
  int unsigned rng;
  int          errors = 0;
  bit          skewed = 0;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 12) $display("ERROR %0t ns: %s", $time / NS, what);
  endfunction

  // ==========================================================================
  // Clocks and unit
  // ==========================================================================
  logic       clk     = 1'b0;
  logic       src_clk = 1'b0;
  logic       por     = 1'b1;
  logic       rst     = 1'b1;
  logic       lost;
  logic       loss_event;
  logic [7:0] edges;

  clock_activity u_mon (
    .src_clk    (src_clk),
    .por        (por),
    .fabric_clk (src_clk),
    .fabric_por (por),
    .clk        (clk),
    .rst        (rst),
    .settled    (1'b0),
    .lost       (lost),
    .edges      (edges),
    .loss_event (loss_event)
  );

  always #(SYS_HALF) clk = ~clk;

  // A half period of zero holds the source clock still
  longint src_half  = 0;
  longint last_rise = 0;
  longint last_gap  = 0;

  initial forever begin
    if (src_half == 0) #(NS);
    else begin
      #(src_half);
      src_clk = ~src_clk;
      if (src_clk) last_rise = $time;
    end
  end

  // Phases are given as fabric clock frequencies, and the forwarded clock
  // that the monitor counts runs at twice that.
  function automatic longint half_period(input real mhz);
    return (mhz == 0.0) ? 0 : longint'(250_000_000.0 / mhz);
  endfunction

  // ==========================================================================
  // Phases
  // ==========================================================================
  // Each phase holds one source frequency, good or bad as the window rule
  // gives it, or mixed where windows fall on both sides of the limits. After
  // a clock far off, the window that holds the return counts too few or too
  // many edges, so lost stays high until nearly a whole window of good clock
  // has passed. A stop clears that verdict, so lost may fall at the return.
  // Windows that lie wholly inside a phase must count floor or ceil of the
  // expected edges, one more either way with the skewed synchronizer.
  real     phase_mhz    [$];
  longint  phase_start  [$];
  expect_t current      = BAD;
  longint  current_from = 0;
  longint  good_from    = 0;
  longint  bad_from     = 0;
  longint  hold_until   = 0;
  bit      checking     = 0;
  longint  released     = 0;
  bit      far_off      = 0;

  task automatic run_phase(input real mhz, input expect_t kind, input real microseconds);
    longint now;
    now = $time;
    src_half = half_period(mhz);
    phase_mhz.push_back(mhz);
    phase_start.push_back(now);
    if (kind == GOOD) begin
      good_from  = (current == GOOD) ? now : now + RETURN_LATE;
      hold_until = far_off ? now + RETURN_SOON : 0;
    end else if (kind == BAD) begin
      bad_from   = now + ((mhz == 0.0) ? STOP_FLAG : BAD_FLAG);
    end
    current      = kind;
    current_from = now;
    far_off      = kind == BAD && mhz > 150.0;
    $display("%0t ns: source at %0.3f MHz (%s)", now / NS, mhz, kind.name());
    #(longint'(microseconds * real'(US)));
  endtask

  // ==========================================================================
  // Cycle checks
  // ==========================================================================
  // Samples are taken at each clk_sys edge ahead of the update. edges may
  // change only at window ends, every change a whole number of windows
  // after the first one following a reset.
  localparam int HISTORY = 8;

  longint     cycle         = 0;
  longint     window_anchor = -1;
  logic [7:0] edges_seen    [HISTORY];
  logic       lost_seen     [HISTORY];
  longint     last_rise_cycle = -10;
  longint     last_event      = -10;
  int         rises         = 0;
  int         events        = 0;
  int         windows       = 0;
  int         count_hits    [256];

  function automatic bit in_range(input logic [7:0] count);
    return count >= 8'd29 && count <= 8'd31;
  endfunction

  // The phase in force over the last window, or -1 when it changed inside it
  function automatic int steady_phase(input longint now);
    longint from;
    from = now - longint'(WINDOW + 8) * SYS_CYCLE;
    for (int i = phase_start.size() - 1; i >= 0; i--)
      if (phase_start[i] <= from) return i;
      else if (phase_start[i] <= now) return -1;
    return -1;
  endfunction

  task automatic check_window(input logic [7:0] count);
    int  index;
    real x;
    int  low, high;
    index = steady_phase($time);
    windows++;
    if (index < 0) return;
    count_hits[count]++;
    if (phase_mhz[index] == 0.0) begin
      low  = 0;
      high = 0;
    end else begin
      x    = real'(WINDOW * SYS_CYCLE) / real'(16 * half_period(phase_mhz[index]));
      low  = int'($floor(x)) - (skewed ? 1 : 0);
      high = int'($ceil(x)) + (skewed ? 1 : 0);
    end
    if (int'(count) < low || int'(count) > high)
      fail($sformatf("window at %0.3f MHz counted %0d edges, expected %0d to %0d",
                     phase_mhz[index], count, low, high));
  endtask

  always @(posedge clk) begin
    if (rst) begin
      window_anchor = -1;
      cycle         = 0;
    end else begin
      cycle++;
      for (int i = HISTORY - 1; i > 0; i--) begin
        edges_seen[i] = edges_seen[i-1];
        lost_seen[i]  = lost_seen[i-1];
      end
      edges_seen[0] = edges;
      lost_seen[0]  = lost;

      // window ends
      if (cycle > 1 && edges_seen[0] != edges_seen[1]) begin
        if (window_anchor < 0)
          window_anchor = cycle;
        else if ((cycle - window_anchor) % WINDOW != 0)
          fail($sformatf("edges changed %0d cycles after a window end",
                         (cycle - window_anchor) % WINDOW));
      end
      if (window_anchor >= 0 && cycle > window_anchor && (cycle - window_anchor) % WINDOW == 0)
        check_window(edges_seen[0]);

      // A clock below 90 MHz reads as one long stop, whose windows decide
      // nothing, like a stopped source.
      if ($time - last_rise > 50 * NS || src_half > half_period(90.0)) last_gap = $time;
      if (checking && $time - released > RETURN_LATE) begin
        // lost against the last window's count, three cycles back, away
        // from a stop, whose window decides nothing
        if (window_anchor >= 0 && cycle > window_anchor + 4 &&
            edges_seen[HISTORY-1] == edges_seen[0] && $time - last_gap > RETURN_LATE &&
            lost_seen[3] != !in_range(edges_seen[3]))
          fail($sformatf("lost %0b with %0d edges in the last window", lost_seen[3],
                         edges_seen[3]));

        // stop flag
        if ($time - last_rise > STOP_FLAG && !lost)
          fail($sformatf("source still %0d ns, lost low", ($time - last_rise) / NS));

        // phase expectations
        if (current == GOOD && $time >= good_from && lost)
          fail("lost high with a good source clock");
        if (current == BAD && $time >= bad_from && !lost)
          fail("lost low with a bad source clock");
        if (current == GOOD && $time < hold_until && !lost)
          fail($sformatf("lost fell %0d ns after the source returned, before a whole good window",
                         ($time - current_from) / NS));
      end

      // loss_event: one pulse per rise of lost, in the rise cycle or the next
      if (lost_seen[0] && !lost_seen[1] && cycle > 2) begin
        rises++;
        last_rise_cycle = cycle;
      end
      if (loss_event) begin
        events++;
        if (cycle - last_rise_cycle > 1) fail("loss_event without a rise of lost");
        if (last_event == cycle - 1)     fail("loss_event longer than one cycle");
        last_event = cycle;
      end
      if (cycle == last_rise_cycle + 2 && last_event < last_rise_cycle)
        fail("rise of lost without loss_event");
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    real jitter;
    void'($value$plusargs("seed=%d", seed));
    skewed = $test$plusargs("skewed");
    rng = seed;
    void'($urandom(rng));
    $display("seed %0d, %s synchronizer", seed, skewed ? "skewed" : "ideal");

    // power-on with the clock running
    src_half = half_period(120.0);
    #(200 * NS) por = 1'b0;
    #(100 * NS) rst = 1'b0;
    released = $time;
    current  = BAD;
    run_phase(120.0, GOOD, 3.0);
    checking = 1;

    // Each step starts at a random point of the window
    for (int round = 0; round < 2; round++) begin
      jitter = real'($urandom_range(0, 1000)) / 1000.0;
      run_phase(120.0, GOOD, 2.0 + jitter);
      run_phase(60.0, BAD, 4.0);
      run_phase(120.0, GOOD, 4.0 + jitter);
      run_phase(0.0, BAD, 3.0);
      run_phase(120.0, GOOD, 4.0 + jitter);
      run_phase(114.0, MIXED, 10.0);
      run_phase(120.0, GOOD, 3.0 + jitter);
      run_phase(126.0, MIXED, 10.0);
      run_phase(120.0, GOOD, 3.0 + jitter);
      run_phase(180.0, BAD, 4.0);
      run_phase(120.0, GOOD, 3.0 + jitter);
      run_phase(120.0 * 1.0002, GOOD, 6.0);
      run_phase(120.0 * 0.9998, GOOD, 6.0 + jitter);
      run_phase(120.0, GOOD, 2.0);
      run_phase(107.0, BAD, 4.0);
      run_phase(120.0, GOOD, 3.0 + jitter);
      run_phase(133.0, BAD, 4.0);
      run_phase(120.0, GOOD, 4.0);

      // a stop shorter than a window
      run_phase(0.0, BAD, 0.2);
      run_phase(120.0, GOOD, 3.0 + jitter);

      // a stop as long as the start-up's own stop of the edge clock, which
      // the monitor now sees as a plain stop
      @(posedge clk);
      run_phase(0.0, BAD, 0.27);
      run_phase(120.0, GOOD, 3.0 + jitter);

      // clk_sys reset alone with the clock good: lost may be high until the
      // first window after the release, and low from then on
      @(posedge clk);
      #(SYS_HALF / 2) rst = 1'b1;
      repeat (5) @(posedge clk);
      #(SYS_HALF / 2) rst = 1'b0;
      released = $time;
      current  = MIXED;
      run_phase(120.0, GOOD, 4.0);
    end

    // both counts must appear at the half-way frequencies
    foreach (count_hits[i])
      if (count_hits[i] != 0) $display("windows with %0d edges: %0d", i, count_hits[i]);
    if (!skewed && (count_hits[28] == 0 || count_hits[29] == 0))
      fail("114 MHz never gave both 28 and 29 edges");
    if (!skewed && (count_hits[31] == 0 || count_hits[32] == 0))
      fail("126 MHz never gave both 31 and 32 edges");
    if (rises < 12) fail($sformatf("only %0d rises of lost", rises));
    if (events != rises) fail($sformatf("%0d loss events for %0d rises", events, rises));

    $display("windows %0d, rises of lost %0d, loss events %0d", windows, rises, events);
    if (errors == 0) $display("PASS tb_clock_activity seed %0d", seed);
    else             $display("FAIL tb_clock_activity seed %0d: %0d errors", seed, errors);
    $finish;
  end

endmodule
