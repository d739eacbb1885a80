// ----------------------------------------------------------------------------
// tb_clock_activity.sv  Stop, pause and frequency check of the clock monitor
// ----------------------------------------------------------------------------

`timescale 1fs/1fs

module tb_clock_activity;

  localparam longint SYS_HALF  = 5_555_556;           // clk_sys, 90 MHz
  localparam longint SYS_CYCLE = 2 * SYS_HALF;
  localparam int     WINDOW    = 90;                  // clk_sys cycles per window
  localparam longint US        = 1_000_000_000;
  localparam longint NS        = 1_000_000;
  localparam real    NOMINAL   = 240.0;               // forwarded clock, MHz

  // Bounds from the stop detector and the window rule
  localparam longint STOP_FLAG   = 140 * NS;          // 122 ns, one late cycle, margin
  localparam longint BAD_FLAG    = 2 * US + 10 * SYS_CYCLE;
  localparam longint RETURN_LATE = 2 * US + 10 * SYS_CYCLE;
  localparam longint RETURN_SOON = US - 200 * NS;

  // Bounds of the pause rule and the stop flag, from the clock's last rising
  // edge. A late synchronizer adds one cycle to the stop flag only, because
  // the pause bound already holds it. After the probation a stop is flagged
  // as soon as the pause rule would see it.
  localparam longint GAP_EARLIEST  = 43_900_000;
  localparam longint GAP_LATEST    = 100_100_000;
  localparam longint FLAG_EARLIEST = GAP_EARLIEST;
  localparam longint FLAG_LATEST   = 122_300_000;
  localparam longint SETTLED_LATEST = GAP_LATEST;

  // The fabric clock check has no figure of its own, so a stopped fabric
  // clock must be flagged within three of its nominal stop flags.
  localparam longint FABRIC_FLAG   = 300 * NS;

  // Sequencer stand-in: a start-up of 56 cycles, the release and the
  // probation of 12 cycles
  localparam int     SETTLE_AFTER  = 56 + 3 + 12;

  typedef enum int {GOOD, BAD, MIXED} expect_t;

  int unsigned seed   = 1;
  int unsigned rng;
  int          errors = 0;
  bit          skewed = 0;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 40) $display("ERROR %0t ns: %s", $time / NS, what);
  endfunction

  // ==========================================================================
  // Clocks and unit
  // ==========================================================================
  logic       clk     = 1'b0;
  logic       src_clk = 1'b0;
  logic       por     = 1'b0;
  logic       rst     = 1'b1;
  logic       fabric_clk = 1'b0;
  logic       fabric_run = 1'b1;
  logic       settled    = 1'b0;
  logic       lost;
  logic       stopped;
  logic       gap;
  logic       fabric_stopped;
  logic       loss_event;
  logic [7:0] edges;

  clock_activity u_mon (
    .src_clk        (src_clk),
    .por            (por),
    .fabric_clk     (fabric_clk),
    .fabric_por     (por),
    .clk            (clk),
    .rst            (rst),
    .settled        (settled),
    .stopped        (stopped),
    .gap            (gap),
    .fabric_stopped (fabric_stopped),
    .lost           (lost),
    .edges          (edges),
    .loss_event     (loss_event)
  );

  always #(SYS_HALF) clk = ~clk;

  // por rises after time zero, so that the asynchronous resets see an edge
  // while the forwarded clock is still absent
  initial #1 por = 1'b1;

  // Forwarded clock
  // A half period of zero holds it still. A pause delays the first edge at
  // or after pause_from by pause_length, so one half period of the divided
  // bit grows by exactly that much.
  longint src_half     = 0;
  longint last_rise    = 0;
  longint last_gap     = 0;
  longint pause_from   = 0;
  longint pause_length = 0;
  longint pause_end    = 0;

  initial forever begin
    if (src_half == 0) #(NS);
    else begin
      #(src_half);
      if (pause_length != 0 && $time >= pause_from) begin
        #(pause_length);
        pause_length = 0;
        pause_end    = $time;
      end
      src_clk = ~src_clk;
      if (src_clk) last_rise = $time;
    end
  end

  // Fabric clock, the forwarded clock divided by two while fabric_run is high
  always @(posedge src_clk)
    if (fabric_run) fabric_clk <= ~fabric_clk;

  // Sequencer stand-in
  // settled falls with lost or, before the probation ends, with gap, and
  // rises once neither has been high for SETTLE_AFTER cycles.
  bit follow_sequencer = 0;
  int quiet_cycles     = 0;

  always @(posedge clk)
    if (!follow_sequencer || lost || (gap && !settled)) begin
      settled      <= 1'b0;
      quiet_cycles  = 0;
    end else if (quiet_cycles < SETTLE_AFTER)
      quiet_cycles++;
    else
      settled <= 1'b1;

  function automatic longint half_period(input real mhz);
    return (mhz == 0.0) ? 0 : longint'(500_000_000.0 / mhz);
  endfunction

  // ==========================================================================
  // Phases
  // ==========================================================================
  // Each phase holds one forwarded-clock frequency, good or bad as the window
  // rule gives it, or mixed where windows fall on both sides of the limits.
  // After a clock far above 240 MHz, the window that holds the return counts
  // too many edges, so lost stays high until nearly a whole window of good
  // clock has passed. A stop clears that verdict, so lost may fall at the
  // return, and so may a clock below 180 MHz, which reads as stops. Windows that lie wholly inside a phase must count floor or ceil
  // of the expected edges, one more either way with the skewed synchronizer.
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
  longint  calm_from    = -1;

  // gap must stay low once the clock has run within 224 to 256 MHz for 150 ns
  function automatic bit calm_frequency(input real mhz);
    return mhz >= 224.0 && mhz <= 256.0;
  endfunction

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
    far_off      = kind == BAD && mhz > 300.0;
    calm_from    = calm_frequency(mhz) ? now + 150 * NS : -1;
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
  longint     rise_since_reset = 0;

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
      // the divided bit changes every eight forwarded-clock periods
      x    = real'(WINDOW * SYS_CYCLE) / real'(16 * half_period(phase_mhz[index]));
      low  = int'($floor(x)) - (skewed ? 1 : 0);
      high = int'($ceil(x)) + (skewed ? 1 : 0);
    end
    if (int'(count) < low || int'(count) > high)
      fail($sformatf("window at %0.3f MHz counted %0d edges, expected %0d to %0d",
                     phase_mhz[index], count, low, high));
  endtask

  always @(posedge src_clk)
    if (!rst) rise_since_reset = $time;

  always @(posedge clk) begin
    if (rst) begin
      window_anchor    = -1;
      cycle            = 0;
      rise_since_reset = 0;
      if (gap) fail("gap high during reset");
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

      // A window that held a stop or a gap decides nothing, and lost does not
      // follow the window while the fabric clock check has it. Below 180 MHz
      // the divided bit rests 5 cycles or more, so such a clock reads as stops.
      if ($time - last_rise > 50 * NS || src_half > half_period(180.0) || stopped || gap
          || !fabric_run || fabric_stopped)
        last_gap = $time;

      // pause rule: never before the clock has run, never on a calm clock
      if (gap && rise_since_reset == 0)
        fail("gap high before the clock ran after a reset");
      if (gap && calm_from >= 0 && $time >= calm_from)
        fail($sformatf("gap high with the clock running at %0.3f MHz",
                       500_000_000.0 / real'(src_half)));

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
  // Pauses
  // ==========================================================================
  // A pause of L ns at 240 MHz must raise gap 44 to 100 ns after the clock's
  // last rising edge when L is 44.4 ns or more, or 33.4 ns or more with the
  // ideal synchronizer, and never when L is 11.1 ns or less. Between those
  // lengths either outcome is right. A stop flag, where there is one, comes
  // 44 to 122 ns after that edge, and must come when the clock stays still
  // longer than that. After the probation the stop flag takes the outcomes
  // and the bounds of gap, and a pause that must not be seen raises no loss.
  typedef enum int {MUST, NEVER, OPEN} verdict_t;

  longint gap_rise     = -1;
  longint stopped_rise = -1;
  longint lost_rise    = -1;
  longint fabric_rise  = -1;
  int     pause_total  [3];
  int     pause_seen   [3];
  int     settled_total [3];
  int     settled_seen  [3];
  longint gap_least    = 1_000 * NS;
  longint gap_most     = 0;

  always @(posedge gap)            gap_rise     = $time;
  always @(posedge stopped)        stopped_rise = $time;
  always @(posedge lost)           lost_rise    = $time;
  always @(posedge fabric_stopped) fabric_rise  = $time;

  task automatic pause_case(input longint length);
    longint   edge_time;
    longint   still;
    longint   flag_latest;
    verdict_t verdict;
    bit       after_probation;

    if (length >= 44_400_000 || (!skewed && length >= 33_400_000)) verdict = MUST;
    else if (length <= 11_100_000)                                verdict = NEVER;
    else                                                          verdict = OPEN;

    @(negedge clk);
    if (gap) fail("gap high before a pause");
    gap_rise        = -1;
    stopped_rise    = -1;
    lost_rise       = -1;
    after_probation = settled;
    pause_from      = $time;
    pause_length = length;
    calm_from    = -1;
    phase_mhz.push_back(0.0);
    phase_start.push_back($time);
    edge_time = last_rise;
    wait (pause_length == 0);
    phase_mhz.push_back(500_000_000.0 / real'(src_half));
    phase_start.push_back($time);
    @(posedge src_clk);
    still = $time - edge_time;
    #(200 * NS);
    calm_from = $time;

    pause_total[verdict]++;
    if (gap_rise >= 0) begin
      pause_seen[verdict]++;
      if (gap_rise - edge_time < gap_least) gap_least = gap_rise - edge_time;
      if (gap_rise - edge_time > gap_most)  gap_most  = gap_rise - edge_time;
    end
    if (verdict == MUST && gap_rise < 0)
      fail($sformatf("pause of %0.3f ns not seen", real'(length) / NS));
    if (verdict == NEVER && gap_rise >= 0)
      fail($sformatf("pause of %0.3f ns seen", real'(length) / NS));
    if (gap_rise >= 0 && (gap_rise - edge_time < GAP_EARLIEST || gap_rise - edge_time > GAP_LATEST))
      fail($sformatf("gap rose %0.3f ns after the last edge of a %0.3f ns pause",
                     real'(gap_rise - edge_time) / NS, real'(length) / NS));

    flag_latest = FLAG_LATEST + (skewed ? SYS_CYCLE : 0);
    if (stopped_rise >= 0 && (stopped_rise - edge_time < FLAG_EARLIEST
                              || stopped_rise - edge_time > flag_latest))
      fail($sformatf("stop flagged %0.3f ns after the last edge of a %0.3f ns pause",
                     real'(stopped_rise - edge_time) / NS, real'(length) / NS));
    if (stopped_rise < 0 && still > flag_latest + SYS_CYCLE)
      fail($sformatf("clock still for %0.3f ns and no stop flagged", real'(still) / NS));

    // after the probation
    if (!after_probation) return;
    settled_total[verdict]++;
    if (stopped_rise >= 0) settled_seen[verdict]++;
    if (verdict == MUST && stopped_rise < 0)
      fail($sformatf("pause of %0.3f ns after the probation not flagged as a stop",
                     real'(length) / NS));
    if (verdict == NEVER && (stopped_rise >= 0 || lost_rise >= 0))
      fail($sformatf("pause of %0.3f ns after the probation raised a loss", real'(length) / NS));
    if (stopped_rise >= 0 && stopped_rise - edge_time > SETTLED_LATEST + (skewed ? SYS_CYCLE : 0))
      fail($sformatf("stop flagged %0.3f ns after the last edge of a %0.3f ns pause after the probation",
                     real'(stopped_rise - edge_time) / NS, real'(length) / NS));
  endtask

  task automatic pause_round(input int count, input int spacing_min, input int spacing_max);
    longint length;
    for (int i = 0; i < count; i++) begin
      case (i % 6)
        0, 1:    length = 33_500_000 + longint'($urandom_range(0, 26_500)) * 1000;
        2, 3:    length = 60_000_000 + longint'($urandom_range(0, 240_000)) * 1000;
        4:       length = 11_200_000 + longint'($urandom_range(0, 33_200)) * 1000;
        default: length = 1_000_000 + longint'($urandom_range(0, 10_100)) * 1000;
      endcase
      #(longint'($urandom_range(spacing_min, spacing_max)) * NS);
      pause_case(length);
    end
  endtask

  // ==========================================================================
  // Window cancel
  // ==========================================================================
  // A pause of 60 to 80 ns at 240 MHz leaves its window two changes short,
  // which is a bad count. gap cancels that window, so lost must be low from
  // 200 ns after the return through the next whole window.
  task automatic cancel_round(input int count);
    longint length;
    for (int i = 0; i < count; i++) begin
      #(longint'($urandom_range(2_000, 3_000)) * NS);
      length = 60_000_000 + longint'($urandom_range(0, 20_000)) * 1000;
      pause_case(length);
      if (lost)
        fail($sformatf("lost still high 200 ns after a %0.3f ns pause", real'(length) / NS));
      lost_rise = -1;
      #(2_200 * NS);
      if (lost_rise >= 0)
        fail($sformatf("lost rose %0.3f us after the return of a %0.3f ns pause",
                       real'(lost_rise - pause_end) / US, real'(length) / NS));
    end
  endtask

  // ==========================================================================
  // Fabric clock
  // ==========================================================================
  // After the probation a fabric clock that stops while the forwarded clock
  // runs is a loss. Once settled falls the check must stand down, because
  // the start-up that restarts the fabric clock waits for lost to fall.
  task automatic fabric_case(input int still_ns);
    longint stop_time;
    longint fell_time;

    wait (settled);
    #(longint'($urandom_range(0, 400)) * NS);
    @(negedge clk);
    lost_rise   = -1;
    fabric_rise = -1;
    fabric_run  = 1'b0;
    stop_time   = $time;
    for (int i = 0; i < 90 && settled; i++) @(posedge clk);

    if (fabric_rise < 0 || fabric_rise - stop_time > FABRIC_FLAG)
      fail("stopped fabric clock not flagged after the probation");
    if (lost_rise < 0 || lost_rise - stop_time > FABRIC_FLAG)
      fail($sformatf("stopped fabric clock raised no loss within %0d ns", FABRIC_FLAG / NS));
    else
      $display("fabric clock stop flagged %0.1f ns after it began",
               real'(lost_rise - stop_time) / NS);

    wait (!settled);
    fell_time = $time;
    #(longint'(still_ns) * NS);
    if (lost)
      fail($sformatf("lost still high %0d ns after settled fell, with the forwarded clock running",
                     still_ns));
    lost_rise  = -1;
    fabric_run = 1'b1;
    for (int i = 0; i < 2 * SETTLE_AFTER && !settled; i++) @(posedge clk);
    if (!settled || lost_rise >= 0)
      fail("no clean probation after the fabric clock returned");
    $display("settled fell %0.1f ns after the fabric clock stopped", real'(fell_time - stop_time) / NS);
  endtask

  // The start-up's own stop of the edge clock, before the probation ends
  task automatic fabric_startup_case();
    @(negedge clk);
    lost_rise  = -1;
    fabric_run = 1'b0;
    #(2 * US);
    fabric_run = 1'b1;
    #(500 * NS);
    if (lost_rise >= 0)
      fail("fabric clock stop raised a loss before the probation ended");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    real jitter;
    real offset;
    void'($value$plusargs("seed=%d", seed));
    skewed = $test$plusargs("skewed");
    rng = seed;
    void'($urandom(rng));
    $display("seed %0d, %s synchronizer", seed, skewed ? "skewed" : "ideal");
    pause_total   = '{0, 0, 0};
    pause_seen    = '{0, 0, 0};
    settled_total = '{0, 0, 0};
    settled_seen  = '{0, 0, 0};

    // power-on with the clock absent: lost and stopped high, gap low and no
    // loss event until it runs
    #(200 * NS) por = 1'b0;
    #(100 * NS) rst = 1'b0;
    #(1 * US);
    if (!lost)    fail("lost low with the clock absent after power-on");
    if (!stopped) fail("stopped low with the clock absent after power-on");
    if (events)   fail("loss_event at power-on");
    released = $time;
    current  = BAD;
    run_phase(NOMINAL, GOOD, 3.0);
    checking = 1;

    // Each step starts at a random point of the window
    for (int round = 0; round < 2; round++) begin
      jitter = real'($urandom_range(0, 1000)) / 1000.0;
      run_phase(240.0, GOOD, 2.0 + jitter);
      run_phase(120.0, BAD, 4.0);
      run_phase(240.0, GOOD, 4.0 + jitter);
      run_phase(0.0, BAD, 3.0);
      run_phase(240.0, GOOD, 4.0 + jitter);
      run_phase(228.0, MIXED, 10.0);
      run_phase(240.0, GOOD, 3.0 + jitter);
      run_phase(252.0, MIXED, 10.0);
      run_phase(240.0, GOOD, 3.0 + jitter);
      run_phase(360.0, BAD, 4.0);
      run_phase(240.0, GOOD, 3.0 + jitter);
      run_phase(240.0 * 1.0002, GOOD, 6.0);
      run_phase(240.0 * 0.9998, GOOD, 6.0 + jitter);
      run_phase(240.0, GOOD, 2.0);
      run_phase(214.0, BAD, 4.0);
      run_phase(240.0, GOOD, 3.0 + jitter);
      run_phase(266.0, BAD, 4.0);
      run_phase(240.0, GOOD, 4.0);

      // a stop shorter than a window
      run_phase(0.0, BAD, 0.2);
      run_phase(240.0, GOOD, 3.0 + jitter);

      // pauses at a clock offset that moves their phase against clk_sys
      offset = (real'($urandom_range(0, 300)) - 150.0) * 1.0e-6;
      run_phase(240.0 * (1.0 + offset), MIXED, 0.5);
      pause_round(36, 150, 400);
      run_phase(240.0, GOOD, 3.0 + jitter);

      // the same pauses after the probation, one each time settled is high
      run_phase(240.0 * (1.0 + offset), MIXED, 0.5);
      follow_sequencer = 1;
      $display("%0t ns: pauses after the probation", $time / NS);
      wait (settled);
      pause_round(24, 1300, 1800);

      // a gap cancels the window that holds it
      run_phase(NOMINAL, MIXED, 0.5);
      $display("%0t ns: window cancel", $time / NS);
      cancel_round(6);

      // fabric clock stops, after the probation and before its end
      $display("%0t ns: fabric clock", $time / NS);
      fabric_case(200);
      fabric_case(1500);
      follow_sequencer = 0;
      #(100 * NS);
      fabric_startup_case();
      run_phase(240.0, GOOD, 3.0 + jitter);

      // clk_sys reset alone with the clock good: lost may be high until the
      // first window after the release, and low from then on
      @(posedge clk);
      #(SYS_HALF / 2) rst = 1'b1;
      repeat (5) @(posedge clk);
      #(SYS_HALF / 2) rst = 1'b0;
      released = $time;
      current  = MIXED;
      run_phase(240.0, GOOD, 4.0);
    end

    // both counts must appear at the half-way frequencies
    foreach (count_hits[i])
      if (count_hits[i] != 0) $display("windows with %0d edges: %0d", i, count_hits[i]);
    if (!skewed && (count_hits[28] == 0 || count_hits[29] == 0))
      fail("228 MHz never gave both 28 and 29 edges");
    if (!skewed && (count_hits[31] == 0 || count_hits[32] == 0))
      fail("252 MHz never gave both 31 and 32 edges");
    if (rises < 12) fail($sformatf("only %0d rises of lost", rises));
    if (events != rises) fail($sformatf("%0d loss events for %0d rises", events, rises));
    if (pause_total[MUST] < 30 || pause_total[NEVER] < 10)
      fail("too few pauses of the fixed outcomes");
    if (settled_total[MUST] < 10 || settled_total[NEVER] < 4)
      fail("too few pauses of the fixed outcomes after the probation");

    $display("windows %0d, rises of lost %0d, loss events %0d", windows, rises, events);
    $display("pauses seen: %0d of %0d that must be, %0d of %0d open, %0d of %0d that must not be",
             pause_seen[MUST], pause_total[MUST], pause_seen[OPEN], pause_total[OPEN],
             pause_seen[NEVER], pause_total[NEVER]);
    $display("gap rose %0.1f to %0.1f ns after the last clock edge", real'(gap_least) / NS,
             real'(gap_most) / NS);
    $display("after the probation, stops flagged: %0d of %0d that must be, %0d of %0d open, %0d of %0d that must not be",
             settled_seen[MUST], settled_total[MUST], settled_seen[OPEN], settled_total[OPEN],
             settled_seen[NEVER], settled_total[NEVER]);
    if (errors == 0) $display("PASS tb_clock_activity seed %0d", seed);
    else             $display("FAIL tb_clock_activity seed %0d: %0d errors", seed, errors);
    $finish;
  end

  initial begin
    #(1_000 * US);
    $display("FAIL tb_clock_activity seed %0d: time-out", seed);
    $finish;
  end

endmodule
