// ----------------------------------------------------------------------------
// tb_capture.sv  Skewed LVDS lanes through the phy models into capture
// ----------------------------------------------------------------------------
// Sixteen lanes at 480 Mb/s with a forwarded 240 MHz clock, edge aligned at
// zero skew. Each lane gets its own skew of whole and fractional bits. The
// lanes carry PRBS-7 until calibration ends and then random sample words,
// and every valid output sample must equal the sent sample a constant
// number of samples earlier.

`timescale 1ps/1ps

module tb_capture;

  localparam int UI           = 2083;
  localparam int CAL_DWELL    = 16;
  localparam int LANES        = 16;
  localparam int TAPS         = 128;
  localparam int EYE_MIN_TAPS = sweep_pkg::EYE_MIN_TAPS;
  localparam int LANE_SWEEP   = TAPS * (CAL_DWELL + 20);

  int unsigned rng;
  int unsigned seed = 1;
  int          errors = 0;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic        clk_in = 1'b0;
  logic [15:0] data_in = '0;
  logic        clock_on = 1'b1;
  logic        training = 1'b1;
  longint      data_from = 64'h7fff_ffff_ffff;
  int          dead_lane = -1;
  int          skew_ps [LANES];

  // Eye windows
  // A lane with a window is inverted at the pins while its DELAYF setting
  // lies outside it. Inverted PRBS-7 fails the self-check on every bit, so
  // no tap outside the window can pass its dwell.
  int          narrow_lane = -1;
  int          window_draw = 0;
  int          window_low  [LANES] = '{default: 0};
  int          window_taps [LANES] = '{default: 0};

  logic prbs_table [127];

  function automatic logic [15:0] sample(input longint n);
    logic [31:0] h;
    h = 32'(n) * 32'h9E37_79B1;
    h = h ^ (h >> 15);
    h = h * 32'h85EB_CA6B;
    return h[31:16] ^ h[15:0];
  endfunction

  function automatic bit in_window(input int k, input int tap);
    if (window_taps[k] == 0) return 1'b1;
    return tap >= window_low[k] && tap < window_low[k] + window_taps[k];
  endfunction

  function automatic logic pin_bit(input int k, input longint n);
    logic value;
    if (k == dead_lane) return 1'b0;
    value = (n < data_from) ? prbs_table[n % 127] : sample(n)[k];
    if (!in_window(k, tap_of(k))) value = ~value;
    return value;
  endfunction

  // forwarded clock edges coincide with bit boundaries at zero skew
  initial begin
    #(20 * UI);
    forever begin
      if (clock_on) clk_in = ~clk_in;
      #(UI);
    end
  end

  longint bit_now = 0;

  initial begin
    #(20 * UI);
    forever begin
      bit_now++;
      #(UI);
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_pin
    initial begin
      longint n;
      n = 0;
      #1;
      #(20 * UI + 10 * UI + skew_ps[k] - 1);
      forever begin
        data_in[k] = pin_bit(k, n);
        n++;
        #(UI);
      end
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        eclk_stop = 1'b0, div_rst = 1'b1;
  logic        sclk;
  logic [63:0] raw;
  logic        delay_loadn;
  logic [15:0] delay_move, delay_direction, delay_cflag;
  logic        rst = 1'b1, rst_por = 1'b1, cal_start = 1'b0;
  logic [63:0] words;
  logic        valid, calibrated, cal_error, cal_fallback;
  logic [3:0]  result_lane = '0, result_index;
  logic [31:0] result_word;

  lvds_rx_phy u_phy (
    .clk_in, .data_in, .eclk_stop, .div_rst, .sclk, .raw,
    .delay_loadn, .delay_move, .delay_direction, .delay_cflag
  );

  capture #(.CAL_DWELL(CAL_DWELL)) u_cap (
    .clk (sclk), .rst, .rst_por, .raw, .delay_loadn, .delay_move, .delay_direction,
    .delay_cflag, .cal_start, .words, .valid, .calibrated, .cal_error, .cal_fallback,
    .result_lane, .result_index, .result_word
  );

  // ==========================================================================
  // Output check
  // ==========================================================================
  logic        armed = 1'b0;
  logic        locked = 1'b0;
  longint      out_count = 0;
  longint      offset;
  longint      checked = 0;
  logic [15:0] first_samples [8];

  // +stop_on_error ends the run at the first error, for the planted faults
  bit stop_on_error = 1'b0;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 10) $display("ERROR %0t: %s", $time, what);
    if (stop_on_error) begin
      $display("FAIL tb_capture seed %0d: stopped at the first error", seed);
      $finish;
    end
  endfunction

  always @(posedge sclk) begin
    if (!valid && words != '0) fail("words not zero while not valid");
    if (!valid || !armed) begin
      locked    = 1'b0;
      out_count = 0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        logic [15:0] got;
        got = words[16*i +: 16];
        if (!locked) begin
          if (out_count < 8) first_samples[out_count] = got;
          if (out_count == 7) begin
            offset = -1;
            for (longint n = bit_now - 2000; n < bit_now; n++) begin
              bit hit;
              hit = 1;
              for (int m = 0; m < 8; m++) if (sample(n + m) != first_samples[m]) hit = 0;
              if (hit) offset = n - (out_count - 7);
            end
            if (offset < 0) fail("no sent sample sequence matches the output");
            else begin
              locked = 1'b1;
              $display("%0t: output locked, sample n = output m + %0d", $time, offset);
            end
          end
        end else begin
          if (got != sample(out_count + offset))
            fail($sformatf("sample %0d: got %h expected %h (prev %h next %h)", out_count, got,
                           sample(out_count + offset), sample(out_count + offset - 1),
                           sample(out_count + offset + 1)));
          checked++;
        end
        out_count++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge sclk);
  endtask

  task automatic calibrate_and_check(input string what);
    longint start;
    start = $time;
    fork
      begin
        wait (calibrated || cal_error);
      end
      begin
        #(64'd4_000_000_000);
        fail({what, ": calibration timed out"});
      end
    join_any
    disable fork;
    if (cal_error) fail({what, ": cal_error"});
    $display("%0t: %s calibrated after %0d us", $time, what, ($time - start) / 1000000);
    report_lanes();
    data_from = bit_now + 64;
    wait_cycles(200);
    check_data(what, 3000);
  endtask

  task automatic check_data(input string what, input int cycles);
    longint checked_before;
    armed = 1'b0;
    wait_cycles(4);
    armed  = 1'b1;
    checked_before = checked;
    wait_cycles(cycles);
    armed = 1'b0;
    if (!locked) fail({what, ": output never locked"});
    if (checked - checked_before < 4 * (cycles - 200))
      fail($sformatf("%s: only %0d samples checked", what, checked - checked_before));
    $display("%0t: %s: %0d samples checked, %0d errors so far", $time, what,
             checked - checked_before, errors);
  endtask

  // Widest run of taps whose edges keep SETUP_PS and HOLD_PS of the IDDRX2F
  // model (100 ps each) plus margin_ps away from the sampling edges, and
  // inside the window on the narrow lane.
  function automatic void widest_run(input int k, input int margin_ps, output int best_start,
                                     output int best);
    int phase, run, run_start;
    run        = 0;
    run_start  = 0;
    best       = 0;
    best_start = 0;
    for (int t = 0; t < TAPS; t++) begin
      phase = ((skew_ps[k] + 25 * t) % UI + UI) % UI;
      if (phase >= 100 + margin_ps && phase <= UI - 100 - margin_ps && in_window(k, t)) begin
        if (run == 0) run_start = t;
        run++;
        if (run > best) begin
          best       = run;
          best_start = run_start;
        end
      end else begin
        run = 0;
      end
    end
  endfunction

  function automatic int expected_tap(input int k);
    int best_start, best;
    widest_run(k, 0, best_start, best);
    return best_start + best / 2;
  endfunction

  task automatic report_lanes(input int last = LANES - 1);
    int expected;
    for (int k = 0; k <= last; k++) begin
      expected = expected_tap(k);
      $display("  lane %2d skew %6d ps  tap %3d (expected %3d)  sel %2d", k, skew_ps[k],
               tap_of(k), expected, u_cap.lane_sel[k]);
      if (tap_of(k) < expected - 1 || tap_of(k) > expected + 1)
        fail($sformatf("lane %0d tap %0d, expected %0d", k, tap_of(k), expected));
    end
  endtask

  function automatic int tap_of(input int k);
    case (k)
      0: return int'(u_phy.g_lane[0].u_delay.step);
      1: return int'(u_phy.g_lane[1].u_delay.step);
      2: return int'(u_phy.g_lane[2].u_delay.step);
      3: return int'(u_phy.g_lane[3].u_delay.step);
      4: return int'(u_phy.g_lane[4].u_delay.step);
      5: return int'(u_phy.g_lane[5].u_delay.step);
      6: return int'(u_phy.g_lane[6].u_delay.step);
      7: return int'(u_phy.g_lane[7].u_delay.step);
      8: return int'(u_phy.g_lane[8].u_delay.step);
      9: return int'(u_phy.g_lane[9].u_delay.step);
      10: return int'(u_phy.g_lane[10].u_delay.step);
      11: return int'(u_phy.g_lane[11].u_delay.step);
      12: return int'(u_phy.g_lane[12].u_delay.step);
      13: return int'(u_phy.g_lane[13].u_delay.step);
      14: return int'(u_phy.g_lane[14].u_delay.step);
      default: return int'(u_phy.g_lane[15].u_delay.step);
    endcase
  endfunction

  // ==========================================================================
  // Result words
  // ==========================================================================
  localparam int SEL_REF = 7;

  // The lane is held for four cycles and the word taken at a falling edge,
  // clear of the port's own registers.
  task automatic read_result(input int k, output logic [31:0] word);
    result_lane = 4'(k);
    wait_cycles(4);
    @(negedge sclk);
    if (result_index != 4'(k)) fail($sformatf("result port gave lane %0d for lane %0d",
                                              result_index, k));
    word = result_word;
  endtask

  // Sampling edges from a bit's start at the pins to the edge that takes it
  function automatic int capture_latency(input int k, input int tap);
    int x;
    x = skew_ps[k] + 25 * tap + 1000 * UI;
    return x / UI - 1000 + 1;
  endfunction

  // Every lane's word after a calibration. The run is taken from the eye
  // geometry within one tap, exactly on a lane with a window, and the tap
  // must be the DELAYF setting of the model.
  task automatic check_results(input string what);
    logic [31:0] word;
    int          start, length, tap, run_start, run_length, delay, expected_delay;
    bit          pass_0, pass_k;
    for (int k = 0; k < LANES; k++) begin
      read_result(k, word);
      tap        = int'(word[6:0]);
      run_start  = int'(word[14:8]);
      run_length = int'(word[23:16]);
      delay      = int'(word[27:24]);
      widest_run(k, 0, start, length);
      if (k == dead_lane) begin
        start  = 0;
        length = 0;
      end
      pass_k = length >= EYE_MIN_TAPS;
      if (k == 0) pass_0 = pass_k;

      if (!word[31] || !word[29] || word[15])
        fail($sformatf("%s: lane %0d word %h, done %0d swept %0d reserved %0d", what, k, word,
                       word[31], word[29], word[15]));
      if (window_taps[k] != 0 || k == dead_lane) begin
        if (run_start != start || run_length != length)
          fail($sformatf("%s: lane %0d run %0d from %0d, expected %0d from %0d", what, k,
                         run_length, run_start, length, start));
      end else if (run_start < start - 1 || run_start > start + 1 ||
                   run_length < length - 1 || run_length > length + 1) begin
        fail($sformatf("%s: lane %0d run %0d from %0d, expected %0d from %0d within one tap",
                       what, k, run_length, run_start, length, start));
      end
      if (tap != (run_length == 0 ? 0 : run_start + run_length / 2))
        fail($sformatf("%s: lane %0d tap %0d, run %0d from %0d", what, k, tap, run_length,
                       run_start));
      if (tap != tap_of(k))
        fail($sformatf("%s: lane %0d word tap %0d, DELAYF at %0d", what, k, tap, tap_of(k)));
      if (word[7] != (run_length >= EYE_MIN_TAPS))
        fail($sformatf("%s: lane %0d eye_pass %0d with a run of %0d", what, k, word[7],
                       run_length));

      // alignment only when lane 0 and the lane itself passed
      if (pass_0 && pass_k) begin
        expected_delay = SEL_REF + capture_latency(0, tap_of(0)) - capture_latency(k, tap);
        if (!word[30] || !word[28] || delay != expected_delay)
          fail($sformatf("%s: lane %0d align_done %0d aligned %0d delay %0d, expected 1 1 %0d",
                         what, k, word[30], word[28], delay, expected_delay));
      end else if (word[30] || word[28] || delay != SEL_REF) begin
        fail($sformatf("%s: lane %0d align_done %0d aligned %0d delay %0d, expected 0 0 %0d",
                       what, k, word[30], word[28], delay, SEL_REF));
      end
    end
  endtask

  // A request clears every word at once
  task automatic check_cleared(input string what);
    logic [31:0] word;
    for (int k = 0; k < LANES; k++) begin
      read_result(k, word);
      if (word != '0) fail($sformatf("%s: lane %0d word %h after the request", what, k, word));
    end
  endtask

  task automatic request_calibration();
    data_from = 64'h7fff_ffff_ffff;
    @(posedge sclk) cal_start <= 1'b1;
    @(posedge sclk) cal_start <= 1'b0;
    @(posedge sclk);
    if (valid || calibrated || cal_error || cal_fallback)
      fail("cal_start left valid, calibrated, cal_error or cal_fallback set");
  endtask

  // calibrated and cal_error feed STATUS bits 5 and 7 for stream A and bits
  // 6 and 8 for stream B.
  task automatic expect_failed(input string what, input int cycles);
    repeat (cycles) begin
      @(posedge sclk);
      if (!cal_error || calibrated || valid || words != '0) begin
        fail($sformatf("%s: cal_error %0d calibrated %0d valid %0d words %h", what, cal_error,
                       calibrated, valid, words));
        break;
      end
    end
  endtask

  // A request loads setting 0 and clears DIRECTION, whatever the state
  task automatic check_load(input string what);
    fork
      @(posedge delay_loadn);
      wait_cycles(100);
    join_any
    disable fork;
    if (!delay_loadn) fail({what, ": no load of setting 0"});
    for (int k = 0; k < LANES; k++)
      if (tap_of(k) != 0)
        fail($sformatf("%s: lane %0d at tap %0d after the load", what, k, tap_of(k)));
    if (delay_direction != '0)
      fail($sformatf("%s: direction %h after the load", what, delay_direction));
  endtask

  task automatic calibrate_dead_lane(input int k);
    dead_lane = k;
    request_calibration();
    fork
      wait (cal_error);
      #(64'd4_000_000_000);
    join_any
    disable fork;
    if (!cal_error) fail($sformatf("dead lane %0d did not give cal_error", k));
    if (calibrated || valid || words != '0) fail("outputs active after cal_error");
    $display("%0t: dead lane %0d gave cal_error %0d", $time, k, cal_error);
    check_results($sformatf("dead lane %0d", k));
  endtask

  // phy restart as the clock-loss monitor runs it
  task automatic clock_stop_and_restart(input int stop_ps);
    rst = 1'b1;
    clock_on = 1'b0;
    #(stop_ps);
    clock_on  = 1'b1;
    eclk_stop = 1'b1;
    #(20 * UI);
    div_rst = 1'b1;
    #(20 * UI);
    div_rst = 1'b0;
    #(20 * UI);
    eclk_stop = 1'b0;
    wait_cycles(4);
    rst = 1'b0;
  endtask

  // ==========================================================================
  // Requests inside a DELAYF step
  // ==========================================================================
  // Every lane gets a window of its own inside its eye, so that each run is
  // known to the tap and a sweep shifted by one setting shows.
  task automatic cut_every_eye();
    int start, length, taps;
    for (int k = 0; k < LANES; k++) begin
      window_taps[k] = 0;
      widest_run(k, 50, start, length);
      if (length < EYE_MIN_TAPS) begin
        fail($sformatf("lane %0d has no room for a window", k));
        continue;
      end
      taps           = int'($urandom_range(EYE_MIN_TAPS, length));
      window_low[k]  = start + int'($urandom_range(0, length - taps));
      window_taps[k] = taps;
    end
  endtask

  // MOVE rise of the lane, up or down
  // MOVE is read at falling edges, clear of the engine's own updates.
  task automatic wait_step(input string what, input int k, input bit down, output int cycles);
    logic was;
    was    = 1'b1;
    cycles = 0;
    forever begin
      @(negedge sclk);
      cycles++;
      if (delay_move[k] && !was && delay_direction[k] == down) break;
      was = delay_move[k];
      if (cycles > 4 * LANES * LANE_SWEEP) begin
        fail($sformatf("%s: no MOVE pulse on lane %0d", what, k));
        break;
      end
    end
  endtask

  // The request is taken at the edge that is the given cycle of a step,
  // cycle 0 being the edge that raises MOVE. The step is found from the
  // spacing of the two before it.
  task automatic request_in_step(input int k, input bit down, input int step_cycle);
    string what, direction;
    int    skip, period;
    if (down) direction = "down";
    else      direction = "up";
    what = $sformatf("step_request %s lane %0d cycle %0d", direction, k, step_cycle);

    request_calibration();
    skip = int'($urandom_range(1, 8));
    repeat (skip) wait_step(what, k, down, period);
    wait_step(what, k, down, period);
    $display("%0t: %s, steps %0d cycles apart at tap %0d", $time, what, period, tap_of(k));

    repeat (period + step_cycle - 1) @(negedge sclk);
    if (delay_move[k] != (step_cycle == 1) || delay_direction[k] != down)
      fail($sformatf("%s: MOVE %0d DIRECTION %0d ahead of the request", what, delay_move[k],
                     delay_direction[k]));
    data_from = 64'h7fff_ffff_ffff;
    cal_start = 1'b1;
    @(negedge sclk);
    cal_start = 1'b0;
    if (valid || calibrated || cal_error)
      fail({what, ": cal_start left valid, calibrated or cal_error set"});

    check_load(what);
    calibrate_and_check(what);
    check_results(what);
  endtask

  // ==========================================================================
  // Return to the last passing calibration
  // ==========================================================================
  localparam int RETURN_CYCLES = 418;
  localparam int RESUME_CYCLES = 8;
  localparam int LEAD_CYCLES   = 3;

  int          pass_tap  [LANES];
  logic [3:0]  pass_sel  [LANES];
  logic [31:0] pass_word [LANES];

  // Edges of LOADN, MOVE, the reset copy and the outputs, by cycle
  longint      cycle = 0;
  longint      loadn_rise = 0, release_cycle = 0, calibrated_cycle = 0, valid_cycle = 0;
  logic        loadn_was = 1'b1, rst_local_was = 1'b1, calibrated_was = 1'b0, valid_was = 1'b0;
  logic [15:0] move_was = '0;

  always @(negedge sclk) begin
    cycle++;
    if (delay_loadn && !loadn_was) loadn_rise = cycle;
    if ((delay_move & ~move_was) != '0 && delay_loadn && cycle - loadn_rise < LEAD_CYCLES)
      fail($sformatf("MOVE %h rose %0d cycles after LOADN", delay_move & ~move_was,
                     cycle - loadn_rise));
    if (!u_cap.rst_local && rst_local_was) release_cycle = cycle;
    if (calibrated && !calibrated_was) calibrated_cycle = cycle;
    if (valid && !valid_was) valid_cycle = cycle;
    loadn_was      = delay_loadn;
    move_was       = delay_move;
    rst_local_was  = u_cap.rst_local;
    calibrated_was = calibrated;
    valid_was      = valid;
  end

  task automatic save_pass(input string what);
    if (!calibrated || cal_error || cal_fallback)
      fail($sformatf("%s: no pass to keep, calibrated %0d cal_error %0d cal_fallback %0d", what,
                     calibrated, cal_error, cal_fallback));
    for (int k = 0; k < LANES; k++) begin
      pass_tap[k] = tap_of(k);
      pass_sel[k] = u_cap.lane_sel[k];
      read_result(k, pass_word[k]);
    end
  endtask

  // A SOFT_RESET hold as the reset controller gives it, or a clock stop
  task automatic cut(input bit stop);
    if (stop) begin
      clock_stop_and_restart(3_000_000);
    end else begin
      rst = 1'b1;
      wait_cycles(10);
      rst = 1'b0;
    end
  endtask

  // The pins carry samples from the release on, since the return needs no
  // training. The lanes must reach the saved pass RETURN_CYCLES after the
  // reset copy falls and the stream must then follow the pins bit for bit.
  task automatic check_return(input string what);
    logic [31:0] word;
    data_from = bit_now;
    @(negedge sclk);
    if (!cal_fallback || calibrated || cal_error)
      fail($sformatf("%s: cal_fallback %0d calibrated %0d cal_error %0d at the release", what,
                     cal_fallback, calibrated, cal_error));
    for (int k = 0; k < LANES; k++) begin
      read_result(k, word);
      if (word != '0) fail($sformatf("%s: lane %0d word %h during the return", what, k, word));
    end
    fork
      wait (calibrated || cal_error);
      wait_cycles(4 * RETURN_CYCLES);
    join_any
    disable fork;
    wait_cycles(2 * RESUME_CYCLES);
    $display("%0t: %s: calibrated %0d cycles after the release, valid %0d after that", $time,
             what, calibrated_cycle - release_cycle, valid_cycle - calibrated_cycle);
    if (!calibrated || cal_error || !cal_fallback)
      fail($sformatf("%s: calibrated %0d cal_error %0d cal_fallback %0d after the return", what,
                     calibrated, cal_error, cal_fallback));
    else if (calibrated_cycle - release_cycle != RETURN_CYCLES)
      fail($sformatf("%s: return took %0d cycles, not %0d", what,
                     calibrated_cycle - release_cycle, RETURN_CYCLES));
    else if (valid_cycle - calibrated_cycle != RESUME_CYCLES)
      fail($sformatf("%s: valid %0d cycles after calibrated, not %0d", what,
                     valid_cycle - calibrated_cycle, RESUME_CYCLES));

    for (int k = 0; k < LANES; k++) begin
      if (tap_of(k) != pass_tap[k] || u_cap.lane_sel[k] != pass_sel[k])
        fail($sformatf("%s: lane %0d at tap %0d delay %0d, the pass left %0d and %0d", what, k,
                       tap_of(k), u_cap.lane_sel[k], pass_tap[k], pass_sel[k]));
      read_result(k, word);
      if (word != pass_word[k])
        fail($sformatf("%s: lane %0d word %h, the pass read %h", what, k, word, pass_word[k]));
    end
    check_data(what, 3000);
  endtask

  // A requested calibration cut at a point: 0 two cycles after the request,
  // 1 on a MOVE rise in the sweep of lane 3, 2 once lane 2 is aligned
  task automatic cut_requested(input string what, input int point, input bit stop);
    int period;
    request_calibration();
    case (point)
      0: wait_cycles(2);
      1: begin
        wait (u_cap.lane == 4'd3);
        wait_step(what, 3, 1'b0, period);
        if (!delay_move[3]) fail({what, ": MOVE low at the cut"});
      end
      default: wait (u_cap.align_done[2]);
    endcase
    cut(stop);
    check_return(what);
  endtask

  // Lane 3 swept, so that the calibration is in the sweep of lane 4
  task automatic wait_lane_3(input string what);
    logic [31:0] word;
    longint      cycles;
    cycles = 0;
    do begin
      read_result(3, word);
      cycles += 5;
    end while (!word[29] && cycles < 8 * LANE_SWEEP);
    if (!word[29]) fail({what, ": lane 3 never swept"});
  endtask

  // The old rule without a pass: the calibration starts again from lane 0
  // and takes its whole time. Lane 0 is dead, so it ends in cal_error.
  task automatic cut_without_pass(input string what);
    longint cycles;
    wait_lane_3(what);
    cut(1'b0);
    wait_cycles(4);
    check_cleared(what);
    cycles = 5 * LANES + 4;
    while (!cal_error && !calibrated && cycles < 4 * LANES * LANE_SWEEP) begin
      @(posedge sclk);
      cycles++;
      if (cal_fallback) begin
        fail({what, ": cal_fallback set without a pass"});
        break;
      end
    end
    $display("%0t: %s: cal_error %0d calibrated %0d %0d cycles after the release", $time, what,
             cal_error, calibrated, cycles);
    if (cycles < longint'(LANES) * TAPS * CAL_DWELL)
      fail($sformatf("%s: outcome %0d cycles after the release", what, cycles));
    if (!cal_error || calibrated || cal_fallback)
      fail($sformatf("%s: cal_error %0d calibrated %0d cal_fallback %0d with lane 0 dead", what,
                     cal_error, calibrated, cal_fallback));
    check_results(what);
  endtask

  // Cases to run, all unless +cases= names some of them. The power-on
  // calibration always runs.
  string cases      = "all";
  string case_names = {"fallback,fallback_taps,fallback_cut,fallback_request,rst,clock_stop,",
                        "request_centring,narrow_eye,request_after_failure,dead_lane,",
                        "fallback_after_failure,step_request,no_pass_restart"};
  int    step_lanes = 2;

  function automatic bit listed(input string list, input string name);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (list.substr(start, i - 1) == name) return 1'b1;
        start = i + 1;
      end
    return 1'b0;
  endfunction

  // "fallback" names every fallback case at once
  function automatic bit run_case(input string name);
    return cases == "all" || listed(cases, name)
           || (name.len() > 8 && name.substr(0, 7) == "fallback" && listed(cases, "fallback"));
  endfunction

  // Every name given must be known, so a misspelt case fails the run
  function automatic void check_cases();
    int start;
    if (cases == "all") return;
    start = 0;
    for (int i = 0; i <= cases.len(); i++)
      if (i == cases.len() || cases[i] == ",") begin
        if (!listed(case_names, cases.substr(start, i - 1)))
          fail($sformatf("unknown case '%s' in +cases", cases.substr(start, i - 1)));
        start = i + 1;
      end
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("step_lanes=%d", step_lanes));
    stop_on_error = $test$plusargs("stop_on_error");
    check_cases();
    rng = seed;
    void'($urandom(rng));
    begin
      logic [6:0] state;
      state = 7'h7f;
      for (int i = 0; i < 127; i++) begin
        prbs_table[i] = state[6];
        state = {state[5:0], state[6] ^ state[5]};
      end
    end
    // whole bits -3..+3 and a fraction, kept within +-3 bits overall
    for (int k = 0; k < LANES; k++)
      skew_ps[k] = int'($urandom_range(0, 6 * UI)) - 3 * UI;
    void'($value$plusargs("dead_lane=%d", dead_lane));
    narrow_lane = int'($urandom_range(1, LANES - 2));
    window_draw = int'($urandom_range(0, 1023));
    void'($value$plusargs("narrow_lane=%d", narrow_lane));

    #(40 * UI);
    div_rst = 1'b0;
    #(20 * UI);
    wait_cycles(10);
    rst_por = 1'b0;
    rst     = 1'b0;

    // power-on calibration
    calibrate_and_check("power-on");
    check_results("power-on");
    save_pass("power-on");

    // fallback_taps: the first return after power-on, from a stop that cuts
    // a MOVE pulse
    if (run_case("fallback_taps")) begin
      cut_requested("fallback_taps", 1, 1'b1);
    end

    // fallback_cut: a hold two cycles after the request, a stop once lane 2
    // is aligned, and a second cut 100 cycles into a return
    if (run_case("fallback_cut")) begin
      cut_requested("fallback_cut load", 0, 1'b0);
      cut_requested("fallback_cut align", 2, 1'b1);
      request_calibration();
      wait_cycles(3000);
      cut(1'b0);
      wait_cycles(100);
      cut(1'b1);
      check_return("fallback_cut return");
    end

    // fallback_request: a request after a return passes and clears
    // cal_fallback, and a request during a return wins over it
    if (run_case("fallback_request")) begin
      request_calibration();
      calibrate_and_check("fallback_request after");
      if (cal_fallback) fail("fallback_request after: cal_fallback still set");
      check_results("fallback_request after");
      save_pass("fallback_request after");
      request_calibration();
      wait_cycles(3000);
      cut(1'b0);
      wait_cycles(200);
      request_calibration();
      check_load("fallback_request during");
      calibrate_and_check("fallback_request during");
      check_results("fallback_request during");
      save_pass("fallback_request during");
    end

    // domain reset alone keeps the calibration
    if (run_case("rst")) begin
      rst = 1'b1;
      wait_cycles(10);
      rst = 1'b0;
      if (!calibrated) fail("rst cleared calibrated");
      wait_cycles(20);
      if (!valid) fail("no valid 20 cycles after rst");
      check_data("after rst", 3000);
      check_results("after rst");
    end

    // forwarded clock stop and phy restart, no retraining
    if (run_case("clock_stop")) begin
      clock_stop_and_restart(3_000_000);
      if (!calibrated) fail("clock stop cleared calibrated");
      wait_cycles(20);
      if (!valid) fail("no valid 20 cycles after restart");
      check_data("after clock restart", 3000);
    end

    // recalibration on request, started again by a second request while
    // the first lane is being centred with DIRECTION high
    if (run_case("request_centring")) begin
      wait_cycles(100);
      request_calibration();
      fork
        wait (delay_direction != '0);
        wait_cycles(2 * LANE_SWEEP);
      join_any
      disable fork;
      if (delay_direction == '0) fail("cal_start: no lane centred");
      request_calibration();
      check_load("request_while_centring");
      calibrate_and_check("cal_start");
      save_pass("cal_start");
    end

    // narrow_eye_pass: a run of exactly EYE_MIN_TAPS on one lane
    // The window is kept 50 ps inside the model's eye, so that both of its
    // edges read the same on every dwell.
    if (run_case("narrow_eye")) begin
      begin
        int start, length;
        widest_run(narrow_lane, 50, start, length);
        window_low[narrow_lane] = start;
        if (length < EYE_MIN_TAPS) fail($sformatf("lane %0d has no room for the window", narrow_lane));
        else window_low[narrow_lane] += window_draw % (length - EYE_MIN_TAPS + 1);
      end
      window_taps[narrow_lane] = EYE_MIN_TAPS;
      $display("%0t: lane %0d eye cut to taps %0d to %0d", $time, narrow_lane,
               window_low[narrow_lane], window_low[narrow_lane] + window_taps[narrow_lane] - 1);
      request_calibration();
      check_cleared("narrow_eye_pass");
      calibrate_and_check("narrow_eye_pass");
      if (tap_of(narrow_lane) != window_low[narrow_lane] + EYE_MIN_TAPS / 2)
        fail($sformatf("narrow_eye_pass: lane %0d at tap %0d, not best_start + floor(L / 2) = %0d",
                       narrow_lane, tap_of(narrow_lane), window_low[narrow_lane] + EYE_MIN_TAPS / 2));
      check_results("narrow_eye_pass");
      save_pass("narrow_eye_pass");

      // narrow_eye_fail: the same lane with one tap less
      window_taps[narrow_lane] = EYE_MIN_TAPS - 1;
      $display("%0t: lane %0d eye cut to taps %0d to %0d", $time, narrow_lane,
               window_low[narrow_lane], window_low[narrow_lane] + window_taps[narrow_lane] - 1);
      begin
        longint      cycles, first, limit;
        logic [31:0] word;

        // Every lane is swept after the failing one, so the outcome comes only
        // once the last lane has dwelt at each of its taps
        first  = longint'(LANES) * TAPS * CAL_DWELL;
        limit  = longint'(LANES) * (LANE_SWEEP + 3 * TAPS + 2) + (LANES - 1) * 16 * (CAL_DWELL + 20)
                 + 200;
        request_calibration();
        check_cleared("narrow_eye_fail");
        cycles = 5 * LANES + 4;
        while (!calibrated && !cal_error && cycles < 2 * limit) begin
          @(posedge sclk);
          cycles++;
          if (valid || words != '0) fail("narrow_eye_fail: samples during the calibration");
        end
        $display("%0t: narrow_eye_fail: cal_error %0d calibrated %0d after %0d cycles (%0d to %0d)",
                 $time, cal_error, calibrated, cycles, first, limit);
        if (cycles < first || cycles > limit)
          fail($sformatf("narrow_eye_fail: outcome after %0d cycles, expected %0d to %0d", cycles,
                         first, limit));
      end
      expect_failed("narrow_eye_fail", 2000);

      // Every lane is left at the centre of its widest run, the failing lane too
      report_lanes();
      if (tap_of(narrow_lane) != window_low[narrow_lane] + (EYE_MIN_TAPS - 1) / 2)
        fail($sformatf("narrow_eye_fail: lane %0d at tap %0d, not best_start + floor(L / 2) = %0d",
                       narrow_lane, tap_of(narrow_lane),
                       window_low[narrow_lane] + (EYE_MIN_TAPS - 1) / 2));
      check_results("narrow_eye_fail");
      window_taps[narrow_lane] = 0;
    end

    // request_after_failure: wide eye again, no reset of the domain first
    if (run_case("request_after_failure")) begin
      window_taps[narrow_lane] = 0;
      request_calibration();
      check_load("request_after_failure");
      calibrate_and_check("request_after_failure");
      save_pass("request_after_failure");
    end

    // dead lane
    if (run_case("dead_lane")) begin
      calibrate_dead_lane(5);

      // a domain reset alone keeps the failure
      rst = 1'b1;
      wait_cycles(10);
      rst = 1'b0;
      expect_failed("after rst", 200);
      check_results("dead lane 5 after rst");
    end

    // fallback_after_failure: a request after the failed one above, cut
    // during the sweep of lane 4, returns to request_after_failure
    if (run_case("fallback_after_failure")) begin
      dead_lane = -1;
      request_calibration();
      wait_lane_3("fallback_after_failure");
      cut(1'b0);
      check_return("fallback_after_failure");
    end

    // step_request: a request in each cycle of a step up and of a step down
    // while centring, on lane 0 and on one other lane
    if (run_case("step_request")) begin
      dead_lane = -1;
      cut_every_eye();
      begin
        int other;
        other = int'($urandom_range(1, LANES - 1));
        for (int down = 0; down < 2; down++)
          for (int step_cycle = 0; step_cycle < 3; step_cycle++) begin
            request_in_step(0, down[0], step_cycle);
            if (step_lanes > 1) request_in_step(other, down[0], step_cycle);
          end
      end
    end

    // no_pass_restart: a power-on calibration cut short, then a request
    // after the failed power-on calibration cut short, both with lane 0 dead
    if (run_case("no_pass_restart")) begin
      dead_lane = 0;
      data_from = 64'h7fff_ffff_ffff;
      rst_por   = 1'b1;
      rst       = 1'b1;
      wait_cycles(10);
      rst_por = 1'b0;
      rst     = 1'b0;
      cut_without_pass("no_pass_restart power-on");
      request_calibration();
      cut_without_pass("no_pass_restart request");
    end

    if (errors == 0) $display("PASS tb_capture seed %0d", seed);
    else             $display("FAIL tb_capture seed %0d: %0d errors", seed, errors);
    $finish;
  end

endmodule
