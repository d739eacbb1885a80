// ----------------------------------------------------------------------------
// reset_ctrl_tb.sv  Self-check of the reset and start-up sequence
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module reset_ctrl_tb;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 40) $display("FAIL: %s", message);
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The forwarded clocks run at 240 MHz and stop while run_a or run_b is low.
  logic clk_sys    = 1'b0;
  logic clk_bus    = 1'b0;
  logic lvds_a_clk = 1'b0;
  logic lvds_b_clk = 1'b0;
  logic run_a      = 1'b1;
  logic run_b      = 1'b1;
  logic clk_a;
  logic clk_b;

  always #5556 clk_sys    = ~clk_sys;
  always #8333 clk_bus    = ~clk_bus;
  always #2083 lvds_a_clk = run_a & ~lvds_a_clk;
  always #2090 lvds_b_clk = run_b & ~lvds_b_clk;

  localparam realtime CYCLE = 11112.0;

  // Both start high and fall at once, so that two-state simulators see the
  // edge that the asynchronous resets wait for.
  logic board_rst_n = 1'b1;
  logic pll_locked  = 1'b1;

  initial #1000 {board_rst_n, pll_locked} = 2'b00;

  // ==========================================================================
  // Unit and its neighbours
  // ==========================================================================
  logic hold_a   = 1'b0;
  logic hold_sys = 1'b0;
  logic stopped_a, stopped_b;
  logic lost_a, lost_b;
  logic gap_a, gap_b;
  logic fabric_stopped_a, fabric_stopped_b;
  logic por_fabric_a, por_fabric_b, settled_a, settled_b;
  logic por_sys, rst_sys, rst_bus, rst_a, rst_b, por_a, por_b, por_monitor_a, por_monitor_b;
  logic down_a;
  logic [7:0] restart_a;
  logic eclk_stop_a, div_rst_a, eclk_stop_b, div_rst_b;

  reset_ctrl u_resets (
    .board_rst_n   (board_rst_n),
    .pll_locked    (pll_locked),
    .clk_sys       (clk_sys),
    .clk_bus       (clk_bus),
    .clk_a         (clk_a),
    .clk_b         (clk_b),
    .lvds_a_clk    (lvds_a_clk),
    .lvds_b_clk    (lvds_b_clk),
    .hold_sys      (hold_sys),
    .hold_bus      (1'b0),
    .hold_a        (hold_a),
    .hold_b        (1'b0),
    .stopped_a     (lost_a),
    .stopped_b     (lost_b),
    .gap_a         (gap_a),
    .gap_b         (gap_b),
    .por_sys       (por_sys),
    .down_a        (down_a),
    .rst_sys       (rst_sys),
    .rst_bus       (rst_bus),
    .rst_a         (rst_a),
    .rst_b         (rst_b),
    .por_a         (por_a),
    .por_b         (por_b),
    .por_monitor_a (por_monitor_a),
    .por_monitor_b (por_monitor_b),
    .por_fabric_a  (por_fabric_a),
    .por_fabric_b  (por_fabric_b),
    .settled_a     (settled_a),
    .settled_b     (settled_b),
    .restart_a     (restart_a),
    .eclk_stop_a   (eclk_stop_a),
    .div_rst_a     (div_rst_a),
    .eclk_stop_b   (eclk_stop_b),
    .div_rst_b     (div_rst_b)
  );

  logic gated_a;
  logic gated_b;

  ECLKSYNCB u_sync_a (.ECLKI(lvds_a_clk), .STOP(eclk_stop_a), .ECLKO(gated_a));
  ECLKSYNCB u_sync_b (.ECLKI(lvds_b_clk), .STOP(eclk_stop_b), .ECLKO(gated_b));
  CLKDIVF u_div_a (.CLKI(gated_a), .RST(div_rst_a), .ALIGNWD(1'b0), .CDIVX(clk_a));
  CLKDIVF u_div_b (.CLKI(gated_b), .RST(div_rst_b), .ALIGNWD(1'b0), .CDIVX(clk_b));

  // Clock monitors wired as in the image
  clock_activity u_mon_a (
    .src_clk        (lvds_a_clk),
    .por            (por_monitor_a),
    .fabric_clk     (clk_a),
    .fabric_por     (por_fabric_a),
    .clk            (clk_sys),
    .rst            (por_sys),
    .settled        (settled_a),
    .stopped        (stopped_a),
    .gap            (gap_a),
    .fabric_stopped (fabric_stopped_a),
    .lost           (lost_a)
  );

  clock_activity u_mon_b (
    .src_clk        (lvds_b_clk),
    .por            (por_monitor_b),
    .fabric_clk     (clk_b),
    .fabric_por     (por_fabric_b),
    .clk            (clk_sys),
    .rst            (por_sys),
    .settled        (settled_b),
    .stopped        (stopped_b),
    .gap            (gap_b),
    .fabric_stopped (fabric_stopped_b),
    .lost           (lost_b)
  );

  // Order of the start-up steps, seen from clk_sys
  int step_a = 0;

  always @(posedge clk_sys) begin
    if (div_rst_a && !eclk_stop_a) begin
      errors++;
      $display("FAIL: divider reset while the edge clock runs");
    end
    case (step_a)
      0: if (eclk_stop_a && !div_rst_a) step_a <= 1;
      1: if (eclk_stop_a && div_rst_a) step_a <= 2;
      2: if (eclk_stop_a && !div_rst_a) step_a <= 3;
      3: if (!eclk_stop_a && !div_rst_a) step_a <= 4;
      default: ;
    endcase
  end

  // ==========================================================================
  // Sequencer trace
  // ==========================================================================
  // Phases as in reset_ctrl. Every entry is logged with its time, and every
  // step must last its own number of cycles. A return to HELD from a
  // start-up phase or the probation is a pause, which needs a clock stop
  // near it, and one from RUNNING after the probation needs a hold or a stop.
  localparam int HELD             = 0;
  localparam int CLOCK_STOPPED    = 1;
  localparam int DIVIDER_RELEASED = 3;
  localparam int SETTLING         = 4;
  localparam int RUNNING          = 5;
  localparam int STEP_CYCLES      = 8;
  localparam int SETTLE_CYCLES    = 32;
  localparam int PROBATION        = 12;
  localparam int TRACE            = 8192;
  localparam int STOPS            = 1024;

  logic [2:0] phase_a;
  logic [2:0] phase_b;

  assign phase_a = u_resets.g_stream[0].phase;
  assign phase_b = u_resets.g_stream[1].phase;

  realtime trace_time    [2][TRACE];
  int      trace_phase   [2][TRACE];
  int      trace_count   [2];
  realtime release_time  [2][TRACE];
  int      release_count [2];
  realtime assert_time   [2][TRACE];
  int      assert_count  [2];
  realtime restart_time  [2][TRACE];
  int      restart_count [2];
  realtime last_rise     [2];
  int      pauses        [2];
  bit      board_reset   = 0;

  realtime stop_begin [2][STOPS];
  realtime stop_end   [2][STOPS];
  int      stop_count [2];

  initial begin
    trace_count   = '{0, 0};
    release_count = '{0, 0};
    assert_count  = '{0, 0};
    restart_count = '{0, 0};
    stop_count    = '{0, 0};
    pauses        = '{0, 0};
    last_rise     = '{0.0, 0.0};
  end

  function automatic bit stop_near(input int s, input realtime t);
    for (int i = 0; i < stop_count[s]; i++)
      if (t > stop_begin[s][i] && (stop_end[s][i] == 0.0 || t <= stop_end[s][i] + 150000.0))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic note_phase(input int s, input int entered);
    int      last;
    realtime since;
    realtime expected;
    string   name;

    name = s ? "B" : "A";
    if (por_sys !== 1'b0 || board_reset) return;
    last  = trace_count[s] ? trace_phase[s][trace_count[s] - 1] : HELD;
    since = trace_count[s] ? $realtime - trace_time[s][trace_count[s] - 1] : 0.0;

    if (entered != HELD) begin
      if (entered != last + 1 && !(entered == RUNNING && last == HELD))
        check(0, $sformatf("stream %s: phase %0d entered from phase %0d", name, entered, last));
      else if (last != HELD && entered == last + 1) begin
        expected = ((last == SETTLING) ? SETTLE_CYCLES : STEP_CYCLES) * CYCLE;
        check(since > expected - 1000.0 && since < expected + 1000.0,
              $sformatf("stream %s: phase %0d lasted %0.1f ns", name, last, since / 1000.0));
      end
    end else if (last != RUNNING || since < (PROBATION + 0.5) * CYCLE) begin
      pauses[s]++;
      check(stop_near(s, $realtime),
            $sformatf("stream %s: start-up paused in phase %0d at %0.1f ns with its clock running",
                      name, last, $realtime / 1000.0));
    end else
      check(stop_near(s, $realtime) || (s == 0 && hold_a),
            $sformatf("stream %s: domain held at %0.1f ns with no hold and no stop", name,
                      $realtime / 1000.0));

    if ($test$plusargs("trace"))
      $display("%0.1f ns: stream %s phase %0d, gap %b, lost %b", $realtime / 1000.0, name, entered,
               s ? gap_b : gap_a, s ? lost_b : lost_a);
    if (trace_count[s] < TRACE) begin
      trace_time[s][trace_count[s]]  = $realtime;
      trace_phase[s][trace_count[s]] = entered;
      trace_count[s]++;
    end
  endtask

  always @(phase_a) note_phase(0, phase_a);
  always @(phase_b) note_phase(1, phase_b);

  always @(posedge lvds_a_clk) last_rise[0] = $realtime;
  always @(posedge lvds_b_clk) last_rise[1] = $realtime;

  int losses [2] = '{0, 0};

  always @(posedge lost_a) if (!por_sys) losses[0]++;
  always @(posedge lost_b) if (!por_sys) losses[1]++;

  // A release of the domain between the first stop's return and the pause
  function automatic bit released_before(input int s, input realtime from_time,
                                         input realtime to_time);
    for (int i = 0; i < release_count[s]; i++)
      if (release_time[s][i] > from_time && release_time[s][i] < to_time) return 1'b1;
    return 1'b0;
  endfunction

  task automatic note_release(input int s);
    if (release_count[s] < TRACE) release_time[s][release_count[s]] = $realtime;
    release_count[s]++;
  endtask

  task automatic note_assert(input int s);
    if (assert_count[s] < TRACE) assert_time[s][assert_count[s]] = $realtime;
    assert_count[s]++;
  endtask

  task automatic note_restart(input int s);
    if (restart_count[s] < TRACE) restart_time[s][restart_count[s]] = $realtime;
    restart_count[s]++;
  endtask

  always @(negedge rst_a)       note_release(0);
  always @(negedge rst_b)       note_release(1);
  always @(posedge rst_a)       note_assert(0);
  always @(posedge rst_b)       note_assert(1);
  always @(negedge eclk_stop_a) note_restart(0);
  always @(negedge eclk_stop_b) note_restart(1);

  // ==========================================================================
  // Clock stops
  // ==========================================================================
  task automatic begin_stop(input int s);
    if (stop_count[s] == STOPS) $fatal(1, "more stops than STOPS");
    stop_begin[s][stop_count[s]] = $realtime;
    stop_end[s][stop_count[s]]   = 0.0;
    stop_count[s]++;
    if (s == 0) run_a = 1'b0;
    else        run_b = 1'b0;
  endtask

  task automatic end_stop(input int s);
    if (s == 0) run_a = 1'b1;
    else        run_b = 1'b1;
    stop_end[s][stop_count[s] - 1] = $realtime;
  endtask

  task automatic stop_clock(input int s, input realtime length);
    begin_stop(s);
    #(length);
    end_stop(s);
  endtask

  function automatic realtime last_entry(input int s, input int p);
    for (int i = trace_count[s] - 1; i >= 0; i--)
      if (trace_phase[s][i] == p) return trace_time[s][i];
    return -1.0;
  endfunction

  task automatic wait_entry(input int s, input int p, input realtime after);
    while (last_entry(s, p) <= after) begin
      @(phase_a or phase_b);
      #1;
    end
  endtask

  // The stream's domain released and past its probation
  task automatic wait_settled(input int s);
    do begin
      repeat (4) @(posedge clk_sys);
    end while ((s ? phase_b : phase_a) != RUNNING || (s ? rst_b : rst_a) !== 1'b0
               || $realtime - last_entry(s, RUNNING) < (PROBATION + 20) * CYCLE);
  endtask

  // ==========================================================================
  // Stop inside a start-up
  // ==========================================================================
  // A first stop of 300 ns is flagged and starts a start-up at its return.
  // The stop under test begins offset after that start-up enters the anchor
  // phase. A stop that must be seen sends the sequencer to HELD within
  // latency of the clock's last rising edge, and the domain is then released
  // only by a whole start-up that begins after the return, with the release
  // withdrawn within three cycles if it had been given. A stop that must
  // not be seen leaves the start-up to release the domain.
  localparam int GROUPS = 11;

  string   group_name    [GROUPS];
  int      seen_count    [GROUPS];
  int      case_count    [GROUPS];
  realtime latency_least [GROUPS];
  realtime latency_most  [GROUPS];

  initial
    for (int g = 0; g < GROUPS; g++) begin
      case_count[g]    = 0;
      seen_count[g]    = 0;
      latency_least[g] = 1.0e12;
      latency_most[g]  = 0.0;
    end

  task automatic startup_case(input int s, input int anchor, input realtime offset,
                              input realtime length, input bit must_see, input realtime latency,
                              input int group);
    realtime mark;
    realtime start;
    realtime last_edge;
    realtime begin_time;
    realtime end_time;
    realtime held;
    realtime release_at;
    realtime restart;
    realtime launch;
    realtime released;
    realtime asserted;
    string   label;
    logic [7:0] restarts_before;
    logic [7:0] restarts;
    int      losses_before;
    int      lost_count;

    wait_settled(s);
    restarts_before = restart_a;
    losses_before   = losses[s];
    stop_clock(s, 300000.0);
    mark = $realtime;
    wait_entry(s, anchor, mark);
    start = last_entry(s, anchor) + offset;
    if (start < $realtime) $fatal(1, "stop placed before its anchor was seen");
    #(start - $realtime);
    last_edge  = last_rise[s];
    begin_time = $realtime;
    stop_clock(s, length);
    end_time = $realtime;
    #(2000000.0);
    restarts = restart_a - restarts_before;
    lost_count = losses[s] - losses_before;

    label = $sformatf("stream %s, %0.1f ns stop %0.1f ns after phase %0d", s ? "B" : "A",
                      length / 1000.0, offset / 1000.0, anchor);
    case_count[group]++;

    // events around the stop
    held = -1.0;
    for (int i = trace_count[s] - 1; i >= 0; i--)
      if (trace_phase[s][i] == HELD && trace_time[s][i] > begin_time
          && trace_time[s][i] <= end_time + 150000.0)
        held = trace_time[s][i];
    release_at = -1.0;
    for (int i = release_count[s] - 1; i >= 0; i--)
      if (release_time[s][i] > ((held < 0.0) ? begin_time : held)) release_at = release_time[s][i];
    restart = -1.0;
    for (int i = 0; i < restart_count[s]; i++)
      if (restart_time[s][i] > mark && restart_time[s][i] < end_time) restart = restart_time[s][i];

    if (held >= 0.0) begin
      seen_count[group]++;
      if (held - last_edge < latency_least[group]) latency_least[group] = held - last_edge;
      if (held - last_edge > latency_most[group])  latency_most[group]  = held - last_edge;
    end

    // CLOCK_LOSSES and RESTARTS: a seen second stop is a second loss, and a
    // start-up that it sends back before the release counts nothing
    if (s == 0)
      check(restarts == 8'd1 || (must_see && restarts == 8'd2 && released_before(s, mark, held)),
            $sformatf("%s: %0d restarts counted", label, restarts));
    check(lost_count == (must_see ? 2 : 1), $sformatf("%s: %0d losses counted", label, lost_count));

    if (!must_see) begin
      check(held < 0.0, $sformatf("%s: seen, but a stop this short is never seen", label));
      check(release_at > 0.0, $sformatf("%s: domain never released", label));
      return;
    end
    if (held < 0.0) begin
      check(0, $sformatf("%s: not seen%s", label, (restart > begin_time)
                         ? $sformatf(", in progress at the edge clock's restart and back %0.1f ns after it",
                                     (end_time - restart) / 1000.0) : ""));
      return;
    end
    check(held - last_edge <= latency,
          $sformatf("%s: HELD %0.1f ns after the last clock edge, limit %0.1f ns", label,
                    (held - last_edge) / 1000.0, latency / 1000.0));
    if (release_at < 0.0) begin
      check(0, $sformatf("%s: domain never released", label));
      return;
    end

    // release withdrawn within three cycles if it had been given
    released = -1.0;
    asserted = -1.0;
    for (int i = 0; i < release_count[s]; i++)
      if (release_time[s][i] < held) released = release_time[s][i];
    for (int i = 0; i < assert_count[s]; i++)
      if (assert_time[s][i] < held + 3 * CYCLE) asserted = assert_time[s][i];
    check(asserted > released,
          $sformatf("%s: release of %0.1f ns not withdrawn within three cycles of the pause",
                    label, released / 1000.0));

    // HELD waits for the clock
    for (int i = 0; i < trace_count[s]; i++)
      if (trace_phase[s][i] == CLOCK_STOPPED && trace_time[s][i] > held
          && trace_time[s][i] <= end_time)
        check(0, $sformatf("%s: start-up began at %0.1f ns, %0.1f ns before the clock returned",
                           label, trace_time[s][i] / 1000.0, (end_time - trace_time[s][i]) / 1000.0));

    // whole start-up after the return
    launch = -1.0;
    for (int i = 0; i < trace_count[s]; i++)
      if (trace_phase[s][i] == CLOCK_STOPPED && trace_time[s][i] < release_at) launch = trace_time[s][i];
    check(launch > end_time,
          $sformatf("%s: the start-up that released the domain began %0.1f ns before the return",
                    label, (end_time - launch) / 1000.0));
    for (int i = 0; i < trace_count[s]; i++)
      if (trace_phase[s][i] == HELD && trace_time[s][i] > launch && trace_time[s][i] < release_at)
        check(0, $sformatf("%s: start-up paused again after the return", label));
  endtask

  task automatic report_group(input int group);
    if (seen_count[group] == 0)
      $display("%-40s %3d stops, none seen", group_name[group], case_count[group]);
    else
      $display("%-40s %3d stops, %3d seen, HELD %0.1f to %0.1f ns after the last edge",
               group_name[group], case_count[group], seen_count[group],
               latency_least[group] / 1000.0, latency_most[group] / 1000.0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Every stop, a plain one after the probation included, is seen at most
  // 100 ns after the clock's last edge, plus the sequencer's own cycle.
  localparam realtime PAUSE_LIMIT = 100000.0 + CYCLE + 100.0;
  localparam realtime STARTUP     = (3 * STEP_CYCLES + SETTLE_CYCLES) * CYCLE;

  realtime stop_lengths [6] = '{45000.0, 50000.0, 80000.0, 150000.0, 250000.0, 1000000.0};

  realtime released_a;
  realtime length;
  realtime after;

  initial begin
    #100000;
    check(rst_sys === 1'b1 && rst_a === 1'b1 && por_a === 1'b1, "resets held before lock");
    board_rst_n = 1'b1;
    #100000;
    check(rst_sys === 1'b1, "clk_sys reset held until lock");
    pll_locked = 1'b1;

    wait (por_a === 1'b0);
    check(rst_a === 1'b1, "por_a released ahead of rst_a");
    wait (rst_a === 1'b0);
    released_a = $realtime;
    check(step_a == 4, "start-up steps in order before rst_a release");
    check(div_rst_a === 1'b0 && eclk_stop_a === 1'b0, "edge clock running at rst_a release");
    check(down_a === 1'b1, "stream A still reported down at the rst_a release");
    wait (down_a === 1'b0);
    check($realtime - released_a >= 50000.0 && $realtime - released_a <= 150000.0,
          $sformatf("stream A reported up %0.1f ns after the rst_a release, not 50 to 150 ns",
                    ($realtime - released_a) / 1000.0));
    wait (rst_b === 1'b0 && por_b === 1'b0);
    check(rst_bus === 1'b0, "clk_bus reset released");
    check(por_monitor_a === 1'b0 && por_monitor_b === 1'b0, "monitor resets released");

    // Soft reset of stream A: domain held, edge clock left alone
    #100000;
    @(posedge clk_sys) hold_a <= 1'b1;
    step_a = 0;
    #200000;
    check(rst_a === 1'b1, "rst_a asserted while held");
    check(down_a === 1'b1, "stream A reported down while held");
    check(por_a === 1'b0, "por_a stays released while held");
    check(rst_b === 1'b0, "rst_b unaffected by stream A");
    @(posedge clk_sys) hold_a <= 1'b0;
    wait (rst_a === 1'b0);
    check(step_a == 0, "edge clock left running through a soft reset");
    repeat (2) @(posedge clk_a);
    #1 check(restart_a == 8'd1, $sformatf("soft reset of stream A counted as a restart (%0d)", restart_a));

    // Stopped clock: domain held, divider resynchronized on return
    begin_stop(0);
    #500000;
    check(stopped_a === 1'b1, "monitor reports the stop");
    check(rst_a === 1'b1, "rst_a asserted while the clock is stopped");
    check(down_a === 1'b1, "stream A reported down while its clock is stopped");
    check(por_a === 1'b0, "por_a stays released while the clock is stopped");
    end_stop(0);
    wait (rst_a === 1'b0);
    check(step_a == 4, "restart steps in order after a stop");
    repeat (2) @(posedge clk_a);
    #1 check(restart_a == 8'd2, $sformatf("return of the clock counted as a restart (%0d)", restart_a));

    // Stop inside a soft reset: the clock returns before the lift, and the
    // lift must run a whole start-up because the edge clock lost its phase
    #200000;
    @(posedge clk_sys) hold_a <= 1'b1;
    #200000;
    step_a = 0;
    stop_clock(0, 500000.0);
    #500000;
    check(rst_a === 1'b1, "rst_a held through a stop inside a soft reset");
    @(posedge clk_sys) hold_a <= 1'b0;
    wait (rst_a === 1'b0);
    check(step_a == 4, $sformatf("start-up at the lift after a stop inside a soft reset (%0d steps)",
                                 step_a));

    // A reset of clk_sys alone leaves the streams running
    hold_sys = 1'b1;
    #200000;
    check(rst_sys === 1'b1, "rst_sys asserted by its hold");
    check(rst_a === 1'b0 && rst_b === 1'b0, "streams run through a clk_sys reset");
    hold_sys = 1'b0;
    #100000;
    check(rst_sys === 1'b0 && rst_a === 1'b0, "clk_sys released, stream A still running");

    group_name = '{"A, 45 ns stops in the start-up", "A, 50 ns stops in the start-up",
                   "A, 80 ns stops in the start-up", "A, 150 ns stops in the start-up",
                   "A, 250 ns stops in the start-up", "A, 1 us stops in the start-up",
                   "A, stops across the restart",
                   "A, long stops late in the probation", "A, 10 ns stops in the start-up",
                   "B, stops in the start-up", ""};

    // Stops from the first step of a start-up to three cycles after its
    // release, at positions 17.3 ns apart
    foreach (stop_lengths[k])
      for (realtime offset = 1000.0; offset <= STARTUP + 3 * CYCLE; offset += 17300.0)
        startup_case(0, CLOCK_STOPPED, offset, stop_lengths[k], 1'b1, PAUSE_LIMIT, k);

    // Stops in progress at the edge clock's restart, back 22 to 90 ns after
    // it. The restart is one cycle after the settling entry.
    for (int k = 0; k < 3; k++) begin
      length = (k == 0) ? 50000.0 : (k == 1) ? 100000.0 : 250000.0;
      for (int j = 0; j < 8; j++) begin
        after = (j == 0) ? 22000.0 : 30000.0 + (j - 1) * 10000.0;
        if (after > length - 5000.0) continue;
        startup_case(0, CLOCK_STOPPED, STARTUP - SETTLE_CYCLES * CYCLE + CYCLE - (length - after),
                     length, 1'b1, PAUSE_LIMIT, 6);
      end
    end

    // Long stops that begin late in the probation, seen by the pause rule
    // or flagged as a plain stop
    for (int k = 0; k < 2; k++)
      for (int j = 4; j <= PROBATION; j++)
        startup_case(0, RUNNING, j * CYCLE + 3700.0, k ? 250000.0 : 150000.0, 1'b1, PAUSE_LIMIT,
                     7);

    // Stops of 10 ns are never seen and leave the start-up alone
    for (realtime offset = 1000.0; offset <= STARTUP + 3 * CYCLE; offset += 41300.0)
      startup_case(0, CLOCK_STOPPED, offset, 10000.0, 1'b0, 0.0, 8);

    // Stream B across its restart and in its divider reset
    startup_case(1, CLOCK_STOPPED, STARTUP - SETTLE_CYCLES * CYCLE + CYCLE - 70000.0, 100000.0,
                 1'b1, PAUSE_LIMIT, 9);
    startup_case(1, CLOCK_STOPPED, STARTUP - SETTLE_CYCLES * CYCLE + CYCLE - 228000.0, 250000.0,
                 1'b1, PAUSE_LIMIT, 9);
    startup_case(1, CLOCK_STOPPED, 10 * CYCLE, 50000.0, 1'b1, PAUSE_LIMIT, 9);

    for (int g = 0; g < 10; g++) report_group(g);
    $display("pauses seen: A %0d, B %0d", pauses[0], pauses[1]);

    // Board reset clears everything at once
    board_reset = 1;
    board_rst_n = 1'b0;
    #1 check(rst_sys === 1'b1 && rst_a === 1'b1 && por_a === 1'b1 && rst_b === 1'b1,
             "board reset asserts every reset at once");

    if (errors == 0)
      $display("PASS reset_ctrl");
    else
      $display("FAIL reset_ctrl, %0d errors", errors);
    $finish;
  end

  initial begin
    #(2.0e9);
    $display("FAIL reset_ctrl, time-out");
    $finish;
  end

endmodule
