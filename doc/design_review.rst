==============================
Sweep Detector Design Review
==============================

The architecture plan, *Sweep Detector Image Architecture*, was reviewed before design work by
reviewers who had only the requirements and the plan. They worked concrete cases through it (rates,
buffer depths, clock crossings, resources and pins), recomputed its budgets and reported only faults
they could show with a failing case. Rows DR-1 to DR-12 are their findings. Rows DR-13 to DR-18 are
later faults found in the plan the same way, which changed the sweep-detect format, the detection
test and the buffer and host-port rules. Rows DR-19 and DR-20 were found by reading the RTL against
the specification and the measured latencies. Rows DR-21 to DR-31 and DR-34 to DR-37 are faults found later in the
routed runs, the flow scripts and CI setup, the budgets, the release checks, the building of the
units and the model runs, each shown with its failing case. Row DR-32 was found at the wrap of the
sample index, which a top-level scenario reaches by loading the index in the testbench, and row
DR-33 is a register rule of the host port that left an armed error injection in place. Rows DR-38 to DR-42 are the findings of the same kind of review of the change to 140 slots, made on its plan and the RTL it relies on, each shown with its failing case. Rows DR-43 to DR-45 were found later in the release work on the 140-slot image: by a probe scenario around a clk_a release, in a routed run, and by the tests of the floorplan check. Rows DR-46 to DR-51 come from the scenarios and budgets written for the points that release 1.1 left unchecked (clock stops and holds inside a capture start-up, a reset during a calibration, a one-slot sweep after a 140-slot sweep, the stamp's input path, a calibration request inside a DELAYF step), and MC-11 from the protocol model of the ranker's two shadows. Rows CR-1 to CR-12 come from the review of the calibration result block, made on the requirements, the specification and the interface only. Rows DR-52 to DR-59 come from the findings on release 1.2: a clock stop in progress at the edge clock's restart, the device figures of the timing database, the DC removal's rounding at levels 8 and 12, the overwritten-sweep count, the untested cases of the calibration result block, a requested calibration cut short by a clock stop, stream B's first frame after a clock A return and the planted faults over the newer RTL. Rows DR-60 to DR-63 come from the findings on release 1.3: a sweep start one clk_sys cycle after the frame start that completes a sweep, the seed comparison of make full, the known failures of the DR-2 scenarios and the offsets of stream B. Rows RV-1 to RV-12 come from a review of the start-up, DC removal and calibration changes, made before their RTL on the requirements, the specification, the interface and sections 3.1 and 3.2 of the data formats only, each worked through a concrete case. The wording of rows RV-1 to RV-6 was written again from a summary of those findings, and each failing case was worked again on the specification and the RTL. Rows MC-1
to MC-11 are the counterexamples of the protocol models (*Sweep Detector Specification*, section
12.3), each given by an earlier rule of the RTL or of the specification as first written.

The table keeps each failing case, its severity, the fix or the reason for none, and the test or
run that covers it. Scenario names are the files in ``tests/cases/`` without their extension, run
by the top-level testbench. Model tests are named by their file and function in ``tests/model/``,
unit testbenches by their file in ``tests/unit/`` and, for the scheduler, by the case label they
print. Protocol model runs are named as ``make model`` and ``make model-rtl`` name them. A test
that does not exist yet is marked planned with its item in *Sweep Detector Test Plan*.

1 Findings
==========

The findings are given in the following table. Severity is high when a requirement fails in
normal operation, medium when it fails in a legal corner case, and low when only a budget figure
was wrong.

===== ============================================ ======== ======================================== ================================
ID    Failing case                                 Severity Fix, or reason for none                  Covered by
===== ============================================ ======== ======================================== ================================
DR-1  In the plan's frame the cross terms of the   high     A sample passes only when \|M\|^2 is at  dr1_levels, dr1_full (full
      pair leave sidelobes on M at -17.8 dB and             least a fixed share of its               set), test_requirements.py
      -25.9 dB. A plain noise threshold fires               Cauchy-Schwarz bound 128 x P (see        test_dr1_one_detection_per_frame,
      first on the sidelobe of a strong frame, the          DR-18). The search takes the largest     receive-core unit test
      short look-ahead reports it 18 dB low and             \|M\|^2 in the look-ahead, and a         (run_detector_test.py)
      173 samples early, and the true peak gives a          hold-off follows each peak.
      second record.
DR-2  At 1 us spacing every output of the          high     The noise is summed over 128 samples in  dr2_alternating and dr2_full,
      256-sample correlator overlaps a frame, so a          the gap before the frame, less its mean, both known failures.
      noise estimate taken from it includes                 on the filter output with two more       test_requirements.py
      sidelobes. A 41 dB sector reads 30.7 dB and           fraction bits, and its log is averaged   test_dr2_order,
      a 51 dB one 31.1 dB, and a weak sector after          over the sweep. The target is not met    test_dr2_snr_within_1db and
      a strong one is missed.                               after three methods (DR-28, DR-35): 3 of test_dr2_snr_mean_within_1db are
                                                            32 records of dr2_alternating and 57 of  expected failures. Runs
                                                            256 of dr2_full read outside 1 dB, from  model-snr-2026-12-21 and
                                                            4.75 dB low to 1.56 dB high, with RTL    model-snr-2026-12-21-c.
                                                            and model equal bit for bit.
DR-3  A divide-by-two toggle of clk_a (60 MHz)     high     Each clock is divided by eight in its    stop_a_last, stop_b_last,
      sampled at 90 MHz aliases. A 120 MHz clock            own domain and the divider is reset at   dr5_phase (stop and return),
      reads as half its edges and a 240 MHz one as          power-on only. The divided clock's       test_reset_ctrl.py,
      the same count, so a lost stream never                changes are counted in 1 us windows of   tb_clock_activity.sv (stops,
      returns or a wrong clock passes.                      clk_sys, 29 to 31 are good, and a whole  frequencies from 0 to 180 MHz,
                                                            window outside that holds the domain     planted faults short_window and
                                                            like a stop (specification, section 9).  wide_good_range)
                                                                                                     host_clock (clock A at 100 MHz,
                                                                                                     clock B at 140 MHz, stop)
DR-4  With a window opened per strobe, stream B's  high     Windows are in sample time from the      dr4_late_b, dr4_full (full
      record of frame k arrives 31 to 50 ns before          frame-start stamp, offset per stream     set), test_requirements.py
      window k+1 opens. A frame more than about 27          (T_NOM_A 277, T_NOM_B 322), accept -48   test_dr4_windows,
      samples late is booked to the next slot               to +56 samples, close by sample index    test_windows.py,
      under the wrong sector, and a missed last             and can be open two at a time.           tb_window_unit.sv
      frame pushes the result past 1 us.
DR-5  The frame-start stamp is asynchronous and    medium   The offset resolution is stated as one   dr5_phase,
      quantized to four samples, so peak minus              clk_a cycle. Records carry the stamp and test_requirements.py
      stamp differs from a sample-time model by up          the restart count, and the testbench     test_dr5_offsets_follow_stamp
      to one cycle as the clocks drift, and a               gives the RTL's stamp to the model.
      restart changes the count.
DR-6  A reset of one domain alone corrupts a       high     Every crossing is reset as a pair with a tb_async_fifo.sv,
      crossing whose other side runs on. After              request and an acknowledge, neither side tb_toggle_handshake.sv,
      five records a clk_a reset zeroes the write           moves until both have released, and a    tb_b_crossing.sv, reset_a,
      pointer and clk_sys pops 27 stale entries, a          toggle receiver takes its reference at   reset_b, reset_sys, reset_bus,
      toggle reset to 0 against a 1 replays a               release. The toggle sender also waits    pipeline_a and pipeline_sys
      window, and a clk_bus soft reset replays its          for the receiver's open flag.            (make model). clk_bus side in
      own write.                                                                                     tb_qspi_target.sv (commands
                                                                                                     during and after a clk_bus
                                                                                                     reset, planted fault
                                                                                                     replay_after_reset)
DR-7  SCK runs only during transfers, so a         high     CS_n high is the SCK domain's            tb_qspi_target.sv (reads cut
      synchronous release of the SCK-domain reset           asynchronous reset. A reset behind the   after one nibble anywhere, then
      completes on the first edges of the next              port shows as a not-ready byte.          the next access), planted
                                                                                                     fault synchronous_cs_reset
                                                                                                     host_transfers (top level)
      command and misdecodes it.
DR-8  A read cut short by CS_n leaves prefetched   high     The rise of CS_n, and any new command,   tb_qspi_target.sv (read X then
      words in the readout FIFO, and the next read          flushes the readout FIFO in clk_bus      Y with one SCK period of CS_n
      returns them first, which hits every short            before the next command is taken.        high, bursts cut mid-word),
                                                                                                     planted faults
                                                                                                     no_flush_at_deselect and
                                                                                                     fifo_not_flushed
                                                                                                     host_transfers (18 cut reads,
                                                                                                     each then a read after 20 ns
                                                                                                     of CS_n high)
      register read.
DR-9  At minimum spacing the next sweep's start    medium   A sweep is complete at its last frame    dr9_sweep_start,
      arrives before the last record of the                 start and drains under its sweep tag.    tb_sweep_scheduler.sv cases
      current sweep, so a complete sweep is                 Only a start before that aborts.         b2b-coincident and b2b-ahead
      aborted and the radio gets no result.
DR-10 Clock A stops at slot 5. Stream B keeps its  medium   A stop of clock A closes every open      stop_a_last, tb_sweep_scheduler.sv
      own clock, but its detector runs on clk_a,            window at once with lost records, the    case timeout. Clock A stopped
      so slot 5 never completes and the sweep               backstop timeout closes a window whose   for 5 us in mid-sweep planned
      stalls. A monitor divider inside the reset            record is lost otherwise, and the        (T-S17).
      domain would never restart.                           divider is reset at power-on only.
DR-11 Writing the rank order back takes at least   medium   The order is copied to a shadow in one   dr11_two_sweeps, dr11_full
      128 clk_sys cycles, so the next sweep's               cycle at the sweep's end and written     (full set), tb_ranker.sv,
      first key waits up to 1.8 us and delays the           back from it, and the ranker is free at  tb_sweep_scheduler.sv cases
      following table writes.                               once.                                    b2b-coincident and b2b-ahead
DR-12 \|M\|^2 for four lanes per cycle takes two   low      The budget was corrected. Synthesis of   make synth (cell count 132
      squarers per lane, eight per detector rather          the whole design maps 132 multipliers    MULT18X18D, commit 81cc40b).
      than four, so the multiplier total is up to           (66 per stream, the product energy and   Count limit planned (T-F2).
      112.                                                  the noise mean included), 85% of the
                                                            device's 156.
DR-13 At one sample per chip the lag-one product   high     The frame runs at 240 Mchip/s with two   frac_phase,
      compares neighbouring samples whose chips             samples per chip, and the product is     test_requirements.py
      mix at a sampling phase of half a chip, and           taken at a lag of two samples, one chip, test_phase_snr_spread,
      its wanted part falls to about 0.27 of the            whatever the sampling phase.             test_phase_ranking
      signal power. The reported SNR and the
      ranking then depend on the sampling phase.
DR-14 Buffers swap only at a sweep's end. If the   medium   The hand-over also starts when the host  tb_sweep_scheduler.sv cases
      host still holds its buffer when the last             releases its buffer while a completed    waiting and after-wait,
      sweep of a burst ends, that sweep is never            sweep waits and no newer sweep has       ownership and ownership_built
      handed over and never becomes readable.               started, decided in clk_sys (built).     (make model), MC-2, MC-3.
                                                                                                     Host side in tb_host_ownership.sv
                                                                                                     (T-U7), host_handover (T-S15).
DR-15 The rise of CS_n resets the SCK domain right high     The write holding registers and the      tb_qspi_target.sv (a write
      after the last write nibble, often before             write toggle are kept out of the CS_n    with CS_n rising half a period
      clk_bus has sampled the write toggle, so the          reset, and clk_bus finishes a write      after its last edge, then at
      last write (a buffer release, for example)            before it takes the next command.        once another access, writes
      is lost or an earlier one replayed.                                                            back to back), planted fault
                                                                                                     toggle_cleared_by_cs
                                                                                                     host_transfers (top level)
DR-16 Buffer ownership of the snippet store kept   high     One ownership state for tables and       ownership (make model),
      in clk_a is cleared when clock A is lost, so          snippets is kept in clk_sys, reset at    MC-1, MC-4 to MC-7,
      the next sweep writes into the buffer the             power-on only, and each window message   tb_sweep_scheduler.sv case
      host is reading.                                      carries the buffer number to clk_a.      after-cancel,
                                                                                                     tb_host_ownership.sv,
                                                                                                     tb_snippet_store.sv (planted
                                                                                                     fault
                                                                                                     buffer_of_latest_message). Loss
                                                                                                     of clock A during a host read
                                                                                                     is host_handover (T-S15).
DR-17 Clock B stops during the last frame. The     high     Stream B then presents zero samples and  stop_b_last, stop_a_last,
      plan's timeout of one frame period plus the           its windows close on time in clk_a.      tb_sweep_scheduler.sv case
      latency closes the window about 1.5 us after          Windows of a stopped clk_a close as soon latest-record
      the frame start, and the result misses the 1          as clk_sys sees the stop. The fixed
      us limit.                                             timeout of 125 cycles is only a backstop
                                                            after the latest legal record, because a
                                                            timeout late enough for every legal
                                                            record ends the push after the limit.
DR-18 The plan's sidelobe test \|M\|^2 >= rho x    high     The test is \|M\|^2 x 2^RHO_SHIFT >=     dr1_levels,
      P^2 compares a quantity that grows with the           RHO_NUM x 128 x P, with both sides       test_requirements.py
      fourth power of the input level with one              growing with the fourth power of the     test_detection_scale_free,
      that grows with the eighth, so strong frames          level.                                   test_noise_scale_free,
      fail it and weak noise passes.                                                                 test_snr_independent_of_level
                                                                                                     (expected failure at 8 rms and
                                                                                                     20 dB)
DR-19 A frame that one stream detects early while  medium   Windows are placed per stream by the     derived margin of 13.1 ns
      the other misses it waits for the miss                measured on-time delay, and the early    (specification, section 10.1);
      record at the other window's fixed close,             limit is 48 samples, which keeps the     early_missed (931.9 to 948.6 ns).
      while the limit counts from the early                 push within 1 us.
      frame's last chip. With the early limit of
      128 samples the push missed 1 us for frames
      more than about 44 samples early.
DR-20 The capture start-up sequencer was cleared   medium   The sequencers run on the power-on reset reset_sys, test_reset_ctrl.py
      by the clk_sys reset, so a reset of clk_sys           of clk_sys only.
      alone also restarted both stream domains.
DR-21 On the landing RTL the reset term of each    medium   The board reset and the PLL lock meet    check_crossings.py on the
      stream domain was one LUT that combined the           only at the power-on synchronizer of     routed design (record
      board reset, the PLL lock and the capture             clk_sys. Every other reset synchronizer  pnr-2026-12-21-reset-requests,
      ready flag. Nothing held its placement, and           is driven by a request flop of its own   C7 into clk_b 1.06 to 1.36 ns
      the route from the board reset pin through            in clk_sys, set asynchronously by the    on four seeds),
      the LUT to the clk_b reset synchronizer               power-on reset, so the route is one flop test_check_crossings.py (a
      measured 8.84 to 11.75 ns on four seeds               output with no logic. The check accepts  reset term through a LUT and a
      against one clk_b period (8.333 ns), so the           a C7 path into a stream or clk_bus       stream reset from the pin fail)
      crossing check failed on C7.                          synchronizer only from a request flop.
DR-22 The release needs hold met on every seed,    medium   pnr_report.py fails on the hold          test_pnr_report.py
      but nextpnr reports hold only as a section            violation section, whether nextpnr       test_hold_violation_fails
      of violations, which it writes only when it           writes it as an error or a warning, and  (error and warning) and
      finds one. The report check did not read it,          on a log without the critical path       test_hold_check_without_path_reports_fails
      so a run with a hold violation passed, and a          reports, which shows that the timing
      run whose timing analysis had not run looked          analysis did not run.
      clean.
DR-23 A record lost while the clk_a domain is up   low      None needed. Neither loss happens in     tb_sweep_scheduler.sv cases
      (a window message past its send limit, a              legal operation (specification, section  timeout and latest-record. Every
      record dropped at a full record FIFO) closes          5.2). The record FIFO holds at most two  top-level scenario without a
      its slot at the backstop timeout, and the             records and shows full only while a      stop or reset compares each
      eighth strobe comes 1122.5 ns after the last          reset blocks it, and a message waits     slot's record kinds with the
      chip, after the 1 us limit.                           about 6 clk_sys cycles against the       model.
                                                            64-cycle send limit. The row is an
                                                            error case.
DR-24 The clock A stop case and the early-frame    medium   No change to the design. Full-set        stop_a_steps_full,
      case meet the 1 us limit by derived                   scenarios step the point, with clock A   stop_a_fine_full and
      worst-case margins of 15.8 ns and 13.1 ns             stopped 0 to 1300 ns after the last      early_steps_full (full set,
      only, and stop_a_latest and early_missed              frame start in steps of 100 ns and from  worst 934.7 and 957.0 ns)
      each try points that are not shown to be the          1000 to 1300 ns in steps of 20 ns, and
      worst.                                                the last frame 0 to 48 samples early in
                                                            steps of 4 on either stream.
DR-25 With a forwarded clock held low from         medium   Power-up values are given. The reset     tb-fourstate-no-a and
      power-on, the four-state run showed rst_b,            synchronizers and request flops start    tb-fourstate-no-b (four-state
      por_b and por_monitor_b unknown and the               set, the flops of async_fifo,            runs with either clock absent,
      domain never released (record                         toggle_handshake and b_crossing that     check_fourstate.py fails on any
      release-checks-2026-12-21), because the               the other side reads start at their      output port not checked)
      synchronizers and the crossing flops had no           reset values, and the QSPI target and
      value before their first clock edge.                  readout FIFO start as CS_n leaves them.
DR-26 CI installed only pytest, while the model,   low      .ci/run installs numpy with pytest.      make ci through .ci/run
      the testbench's stimulus and checker and the
      model tests import numpy, so CI passed only
      on an image that already had numpy.
DR-27 With the frequency window in the monitor,    high     The capture sequencer's eclk_stop drives tb_clock_activity.sv (the
      the capture start-up's own stop of the edge           the monitor's ignore input, which holds  start-up's stop of 24 cycles
      clock was taken as a loss. The loss held the          the stop detector off and keeps the      ignored, planted fault
      domain for about 4.8 us until a whole good            windows from deciding while the          ignore_dropped)
      window had passed, and each release ran the           sequence stops the clock (specification,
      start-up again, which raised the next loss.           section 9.4).
DR-28 The SNR of a detection came from one         high     The noise sums take the filter output    run model-snr-2026-12-21,
      128-sample gap. One gap scatters the noise            with two more fraction bits, the gap     run_detector_test.py (receive
      log by about 0.6 dB of SNR, so about one              noise is floored at the quantization     core, seeds 1 and 2),
      frame in ten fell outside 1 dB at any SNR,            noise of an 8-bit input, and the gap     run_frontend_correlator_test.py
      and rounding the filter output to whole LSB           log is averaged over the sweep with a    (fine filter output).
      read the gap 30 to 40% high and the SNR 1 to          gate (data formats, sections 3.2, 3.6    Per-frame target still missed,
      1.4 dB low at 30 to 33 dB.                            and 3.6.1). At constant noise 98.4 to    see DR-2.
                                                            99.0% of frames read within 1 dB from 5
                                                            to 20 dB, 96.6 to 98.4% at 25 dB and
                                                            63.3 to 91.8% at 30 dB.
DR-29 The calibration accepted a lane whose widest medium   The stream input budget sets the         test_io_budget.py
      error-free run was 4 DELAYF taps, about 100           acceptance (specification, section       test_lvds_four_tap_acceptance_fails
      ps of the 2.083 ns bit, and set it with one           10.9.2). The drift of 0.290 ns needs 12  and test_lvds_narrow_eye_fails.
      good tap (25 ps) on its short side. A drift           good taps on each side of the chosen     tb_capture.sv, narrow_eye_pass
      of the data path or of the radio after                tap, so EYE_MIN_TAPS in sweep_pkg is 25. and narrow_eye_fail.
      calibration larger than that gives bit                io_budget.py fails when the constant
      errors on the lane while STATUS shows the             keeps less than the drift or exceeds the
      stream calibrated.                                    expected run of 34 taps. A lane that
                                                            passes keeps its tap.
DR-30 The quad-SPI read budget left 14.58 ns of 17 low      Every figure has a value and a source in test_io_budget.py (read data
      ns to the SCK input buffer, the global tree,          the tables of the specification's        late and early, missing,
      the I/O register clock-to-out and the output          section 10.9, which io_budget.py reads   unparsed and sourceless figures,
      buffer, which had no values, so no device             by symbol. It fails on a negative        beam-select skew, slow sector
      figure could make it fail. The 17 ns counted          margin, on a figure that is missing, has route, short pulse, radio pin
      the board delay once, although SCK reaches            no source or is not a number, and on an  without a path), record
      the image and the data return to the host             untraced path. The read data leave 4.579 io-budget-2026-12-21 (four
      through it, so the limit is 16 ns. The                ns of 16 ns and 0.999 ns over the 2 ns   seeds).
      beam-select skew of 2 ns was a single                 minimum, and the radio control inputs
      estimate, and the sector ID window of 11 to           are budgeted on their routes.
      33 ns had no routes.
DR-31 A calibration that failed on a lane's run    low      A calibration clears the DELAYF          tb_capture.sv,
      left the DELAYF direction set for a                   direction as it starts, together with    request_after_failure
      decrease, and a host request without a                the load of setting 0.
      reset of the stream's domain then stepped
      the lines the wrong way.
DR-32 The 32-bit sample index wraps every 8.9 s.   medium   The detector sets gap_known once the     index_wrap (the testbench loads
      The detector took every peak in blocks 0 to           index passes block 66 after the clk_a    the index so that it wraps in a
      65 as one without a gap, also after a wrap,           reset, and the test for a peak without   sweep, stream B peak 31 after
      so a frame peaking in the 264 samples after           a gap needs it clear. The model forms    it), test_windows.py (three
      the wrap read a noise log of 0. In                    and compares every index modulo 2^32     index wrap tests),
      index_wrap stream B's record of sweep 1 slot          (data formats, section 2) and counts the test_index_wrap.py
      0 (peak 31) read SNR code 244 against the             span without a gap from the clk_a reset.
      model's 150 (set 21 dB), and the slot went
      out first on the beam-select port instead
      of third. The model compared unbounded
      integers, so its window stamped just before
      the wrap never booked a peak after it.
DR-33 A host arms ECC_INJECT and then writes it    medium   Every ECC_INJECT write reaches the       tb_metric_table_ecc.sv (disarm
      with neither enable set to cancel the                 metric table, which takes the enables of and replace, planted faults
      injection. The host bus passed only a write           the write as its armed state, so a write disarm_ignored and
      with an enable on to clk_sys, so the next             without an enable disarms and a write    replace_ignored), host_ecc
      table word of the chosen index was still              with one replaces the armed injection    (disarm and replace)
      stored with its bits flipped. With that rule          (interface, section 4.6).
      host_ecc reads two bytes of sweep 3 flipped,
      ECC_UNCORRECTABLE +1 and IRQ_STATUS bit 3.
DR-34 The CFO code read 4.2% low, because the      medium   The CORDIC's angle constants carry the   test_cfo_accuracy.py (T-M8,
      channel filter pulls the chips' phase step            gain CFO_GAIN / 4096 (1.04395), fitted   whole set in make
      toward zero. At 20 MHz, 30 dB and level 32            on the model from +-5 to +-40 MHz, with  model-cfo-full),
      the mean of 512 frames read 222 codes (812            the rounding half in the start value and test_arithmetic.py test_cordic_*
      kHz) low, and the CORDIC lost up to 184               a saturating output (data formats,       and
      codes at \|M\| = 128.                                 section 3.8). No stage or multiplier is  test_cfo_saturates_at_the_code_range,
                                                            added. At levels 32 to 90 and 10 dB and  run_detector_test.py (half-turns
                                                            up the mean error inside +-20 MHz is 16  and saturated codes), run
                                                            codes at most. Below level 32 the        model-cfo-2026-12-22,
                                                            product's rounding sets the error and no model-cfo-levels-2026-12-22
                                                            bound is given. Guard bits in the CORDIC
                                                            were not added, because they take at
                                                            most 2.1 codes off the rms error from
                                                            level 24 (specification, section 4.4).
                                                            Since release 1.2 the CFO is taken from
                                                            Mu, the frame metric of the product
                                                            before its rounding, with CFO_GAIN 4277,
                                                            and the bounds hold from level 16; below
                                                            it the DC removal sets the error (run
                                                            model-cfo-levels-2026-12-22).
DR-35 The noise of a detection taken from the      high     None built. No form of the frame energy  run model-snr-2026-12-21-c,
      frame itself, 128 P - \|M\|^2 at the peak,            gains on the gap estimate, so the gap    dr2_alternating and dr2_full
      as the third attempt at DR-2. The signal's            estimate stays (specification, section   (expected failures),
      own spread from chip to chip is 0.15 to 0.39          4.1). Above 25 dB most of the remaining  test_dr2_order (expected
      of \|M\|^2 / 128 over the sampling phase and          error is the floor of the 8-bit input,   failure).
      sets the difference above about 5 dB, so a            which no receiver can remove
      20 dB frame reads 11 to 15 dB low and 29 of           (section 4.2). The target stays missed
      32 records of dr2_alternating fall outside 1          after three methods.
      dB.
DR-36 A detection whose noise window held cycles   high     A detection has gap noise only when its  stop_b_last (first stream B
      in which its stream had no data, or samples           window lies after the clk_a reset and    frame after the return),
      from before the clk_a reset, read a quiet             its stream had data in every cycle of    run_detector_test.py (cycles
      gap. A peak below index 264 after a clk_a             it. Any other detection reports SNR      without data in and beside a
      reset took a noise of zero, and the first             code 0, a measured SNR is at least code  window, a window before index
      stream B frame after clock B returned in              1, so the slot ranks below every         0), test_arithmetic.py
      stop_b_last read 36.75 dB against 31 dB set.          measured SNR (specification, section     test_first_gap_at_index_zero and
      The first frame after a retune could be               4.3).                                    test_no_gap_where_the_stream
      ranked first and pushed as the best beam.                                                      _had_no_data, stop_a_first_frame
                                                                                                     (5 dB frame 254 samples after
                                                                                                     the clk_a reset read code 205
                                                                                                     and ranked first before, code
                                                                                                     0 after; since DR-43 its frame
                                                                                                     start falls in the guard and
                                                                                                     the slot closes lost).
DR-37 A register assigned from two always_ff       medium   make synth fails when any CHECK pass of  test_synth_report.py (a log with
      blocks passed make lint (Verilator -Wall,             the synthesis log reports a problem, or  the warning, a log without the
      Icarus and read_slang) and the detector's             when the log holds no CHECK pass         pass, and Yosys on
      unit test. Only the CHECK pass of Yosys               (scripts/synth_report.py).               tests/cases/two_drivers.sv)
      reported it, as multiple conflicting
      drivers, and nothing read that log.
DR-38 A one-slot sweep that starts right after a   medium   Two shadow arrays. The newest order      tb_sweep_scheduler.sv cases
      140-slot sweep (slot count lowered by the             streams first and an older one resumes   long-then-single and long-then-
      host, its frame 1 us after the long sweep's           after it, and a copy into the buffer of  single-held at 128 and 140 slots
      last) waits for the long order to stream out          the other order drops that order's rest, (93 and 49 cycles before the
      of the ranker's single shadow, about 153              because that sweep was overwritten       fix, at most 22 after),
      cycles, so its strobe reaches the pin about           (Sweep Detector Specification, section   tb_ranker.sv (resumed and
      1.35 to 1.43 us after its last chip. The              6.1).                                    dropped orders),
      same case waits 74 cycles at 128 slots.                                                        one_slot_after_140_full and
                                                                                                     one_slot_after_140_held_full
                                                                                                     (full set, single strobe 779 ns
                                                                                                     after its last chip, run record
                                                                                                     tb-one-slot-after-140-2026-12-22)
DR-39 The table-entry check of the top-level       low      The mask is taken from the table's       every scenario at 140 slots
      testbench masked the address with SLOTS_MAX           power-of-two slot field.                 (dr11_140_full and the other
      - 1, which at 140 is 10001011 in binary, so                                                    full-length 140-slot scenarios)
      124 of 140 slots read as never written.
DR-40 The ownership unit testbench built table     low      The slot field takes the table's address tb_host_ownership.sv at 140
      addresses with a 7-bit slot field, so at 140          width.                                   slots
      slots every write landed in buffer 0 and all
      three seeds failed.
DR-41 host_sweep_limits and host_map_edges were    low      Both scenarios rewritten for the         host_sweep_limits,
      written for 128 slots. At 140 a 129-frame             140-slot map (141 frames, reads at       host_map_edges
      sweep never completed, and the reads meant            0x01B680, slot 139).
      for the end of the map, the end of snippet B
      and the last table entry fell inside the
      map, where the unmapped-read check compared
      no byte.
DR-42 The floorplan check required at least 48     low      The minimum is the 140-slot count of 58. test_check_floorplan.py
      EBRs per snippet store, while a store takes
      58 at 140 slots, so a store that lost up to
      ten blocks to the placer would pass.
DR-43 The sweep scheduler took clk_a as up one     medium   The scheduler takes clk_a as up 12       reset_ctrl_tb.sv (up 50 to 150
      clk_sys cycle after the capture sequencer             clk_sys cycles (133 ns) after the        ns after the rst_a release),
      released it, while the window unit leaves             release request (Sweep Detector          release_frame_start
      reset up to 25 ns later. A frame start in             Specification, section 5.2).
      the last 50 ns before the window unit's
      release took a slot and got no stamp, so its
      slot waited for the backstop timeout, 1.42
      us after the frame start, and a sweep ending
      with it was pushed after the 1 us limit.
DR-44 The ranker's stream decision took the empty  medium   Empty and last flags of each order's     tb_ranker.sv,
      tests of both orders from the decremented             count are registered and the decision    tb_sweep_scheduler.sv, place and
      counts, twelve cells before the group shift           reads them.                              route of release 1.1
      enables. After the correlator's reset copies
      were split, seed 1 missed clk_sys at 88.2
      MHz on that path.
DR-45 The quad-SPI floorplan check measured a      low      The distance is columns plus rows, and   test_qspi_floorplan.py (corner
      cell's distance from the region as the                the reader fails on any line outside the cases, stray text and a PORT
      larger of its column and row distances, so a          file's frame and the entries it reads.   delay)
      pin-path cell two tiles beyond a corner
      passed while it adds about eight tiles of
      routing. The SDF reader skipped lines it did
      not know, so a check could pass on a file it
      had not read.
DR-46 A second clock stop inside the settling      medium   A pause of 5 clk_sys cycles once the     startup_stops,
      cycles of a capture start-up released the             clock has been seen, or a stop, during   startup_stops_a_full,
      stream domain with no start-up after the              settling or in the 12 cycles after the   startup_stops_b_full,
      clock's return, because the sequencer looked          release, sends the sequencer back to     reset_ctrl_tb.sv
      at a loss only in the last settling cycle:            HELD with the start-up due, and HELD
      stops of 80 to 250 ns flagged and returned            waits for the clock to run (Sweep
      inside settling, and an 80 ns stop from the           Detector Specification, section 9.4). A
      last settling cycles, released before it was          stop still in progress at the edge
      flagged (7 of 11 cases per clock).                    clock's restart that returns within
                                                            about 90 ns of it is not seen and stays
                                                            listed.
DR-47 The stamp of a frame start was counted 25 ns low      Counted in the budget (Sweep Detector    io_budget.py on four seeds
      after the pin edge, but the input buffer and          Specification, section 10.9.6). The      (record io-budget-2026-12-22)
      the route to the first synchronizer flop              smallest legal margin of section 10.1
      (3.847 to 4.521 ns routed, up to 1.5 ns of            keeps 7.1 ns and the backstop at least
      buffer) come ahead of it, so the stamp can            33 ns. With the timing database's
      come up to 6.0 ns later than counted.                 buffer of DR-53 the path is up to 6.1
                                                            ns and the margin 7.0 ns.
DR-48 The host checker of the top-level testbench  low      The checker works out which sweep each   one_slot_after_140_full,
      took every publish as one of the newest               publish hands over from the ownership    one_slot_after_140_held_full
      completed sweep. When a sweep completes               rules (Sweep Detector Specification,
      during the hand-over of the one before, that          section 6.4).
      is wrong, and two correct reads of a
      140-slot sweep failed.
DR-49 No scenario set a soft-reset hold in the     low      None needed. The holds behave as Sweep   startup_holds, calibration_holds
      first 24 cycles of a capture start-up,                Detector Interface, section 4.7 states.
      lifted one before the end of settling, held
      a stream during its calibration or timed a
      clk_sys hold against the bounds of the
      interface. No failing case was found when
      they were written.
DR-50 No test reset a stream's domain during a     low      None needed.                             host_calibrate_hold,
      calibration. No failing case was found when                                                    host_calibrate_stop,
      it was written: the calibration restarts                                                       calibration_holds
      from lane 0 at the release, takes its whole
      time again and passes, and STATUS reads as
      the interface's table says throughout.
DR-51 A calibration request that reached the       low      A request also lowers MOVE and clears    tb_capture.sv (step_request, a
      capture in the first two cycles of a DELAYF           the step counter. The LOAD that follows  request in each cycle of a step)
      step kept MOVE and the step counter, which            every request returns every line to tap
      only a reset cleared. The restarted                   0.
      calibration counted lane 0 one tap above its
      DELAYF setting, and a lane that had been
      stepping began its own sweep at setting 1
      and was left one tap below the centre of its
      run.
DR-52 A clock stop still in progress when a        medium   The monitor counts the forwarded clock   startup_stop_restart (CI, T-S46,
      capture start-up restarts the edge clock,             ahead of ECLKSYNCB, divided by 16, and a fails on the RTL before the
      and back within about 90 ns of the restart,           gap in any phase of the start-up, or a   fix), startup_stops_a_full and
      released the stream domain with no divider            loss in settling and the probation,      startup_stops_b_full (each of
      release after the return. The monitor                 sends the sequencer back to HELD (Sweep  their 22 stops released after a
      counted clk_a behind ECLKSYNCB and was held           Detector Specification, section 9.4).    divider release that follows its
      off while the edge clock was stopped, the             Stops shorter than 44.4 ns may pass      return), startup_stops,
      stop detector needed 8 quiet cycles, and the          unseen and are assumed not to occur      reset_ctrl_tb.sv (stops of 10 ns
      gap rule waited for a first change. In                (Sweep Detector Interface, section 2.3). to 1 us in every phase), run
      startup_stops_a_full and                                                                       record
      startup_stops_b_full a 250 ns stop begins                                                      startup-2026-12-23-stop-at-restart.
      100 ns after a first stop returns and comes
      back 22 ns after settling begins. A deadline
      on the first change cannot tell it from a
      healthy restart, whose first change comes 1
      to 4 clk_a cycles after it.
DR-53 Every device figure of the external          low      The LVCMOS18 buffers and the I/O         test_io_budget.py (database
      budgets but the IDDRX2F window was an                 register arcs come from the Project      figures, a figure other than the
      assumed allowance. The clock-to-out of the            Trellis ECP5 timing database at speed    database, a missing arc, speed
      I/O output register in the Project Trellis            grade 8, the board load is a separate    grade or database), io_budget.py
      ECP5 timing database, 1.018 ns, is above              assumed 1.0 ns, and io_budget.py checks  on four seeds (record
      the 1.0 ns allowed. No budget fails with              every database figure against the        io-budget-2026-12-23-timing-
      the database figures. With the old buffer             database. The IDDRX2F keeps the wider    database)
      allowance the beam-select register to pin             technical note window (Sweep Detector
      would still keep 0.382 ns.                            Specification, sections 10.9.1 and
                                                            10.9.2).
DR-54 At input level 8, 0 MHz and 35 dB the CFO    medium   y keeps two fraction bits of the mean,   test_cfo_accuracy.py (CI sets at
      read 155.2 codes rms against the bound of             the mean is rounded to nearest, and the  levels 8 and 12, whole sets in
      80, and 101 of 810 sets of the 0.5 MHz grid           state sums the block mean of y (data     make model-cfo-full),
      at levels 8 and 12 missed an rms bound. The           formats, sections 3.1 and 3.2, RV-7).    test_arithmetic.py
      DC removal subtracted its mean rounded down,          The grid at levels 8 and 12 has no set   test_chain_matches_reference,
      so a mean just below zero left one LSB of DC          outside a bound, the closest being 66.1  make unit-frontend, make
      on the rail against chips of 8 LSB rms. With          codes at level 8, 0 MHz and 35 dB. The   unit-detector, make tb, run
      the mean and the state step rounded to                front end (rx_frontend) follows it bit   model-dcround-2026-12-23
      nearest in whole LSB it read 75.2 codes               for bit.
      there, and up to 83.5 on 3 of 16 other
      seeds.
DR-55 A sweep that completes during the hand-over  low      The interface states the case (Sweep     one_slot_after_140_full
      of the sweep before it, with the host                 Detector Interface, sections 4.6, 4.8    (counting only a sweep that
      holding no buffer, waits and is counted in            and 5). The host checker predicts the    finds the host holding fails two
      SWEEPS_OVERWRITTEN, but the interface named           counter from the ownership rules and     reads),
      only a sweep that finds the host holding its          checks it at every read.                 one_slot_after_140_held_full,
      buffer. one_slot_after_140_full read the                                                       host_handover_140_full, every ci
      counter 1 above that wording and did not                                                       scenario that reads the counter
      check it.                                                                                      (run record
                                                                                                     tb-2026-12-23-sweeps-overwritten)
DR-56 The calibration result block left cases      low      None needed in the RTL. Each case reads  cal_results_eyes,
      untested. The testbench refused tied widest           as Sweep Detector Interface, sections    cal_results_stops,
      runs and lanes with taps on the eye's edge,           2.2, 4.9 and 5, states. The eye model    calibration_time_full (full
      so 17 of the 48 words of drawn lanes read in          keeps the lowest run_start of tied runs  set), host_calibrate_restart,
      two scenarios were not compared, and no               and gives an edge-tap lane every word    host_map_edges
      scenario had two eyes in one sweep, skews at          its edge taps allow. The checker judges
      -7 and +6 bits, a request lost to a clock             a word from the earliest instant the
      stop before the loss is seen, reads across a          register bus can fetch it, up to 23
      clock stop or a clk_bus reset, or CAL_DWELL           words ahead of the pins.
      1024. The checker also judged a word at its
      pins, so a word fetched before stream B's
      calibration ended and read 2.7 us after it
      failed.
DR-57 Clock A stops for 3 us about 5 ms into a     medium   Each capture keeps a copy of its last    T-S47:
      calibration that the host requested on a              passing calibration apart from the       host_calibrate_fallback_a and
      calibrated stream. The calibration restarts           settings in use. A reset that cuts a     host_calibrate_fallback_b (CI,
      from lane 0 at the clock's return, and                calibration short while the copy holds a CAL_DWELL 8, words after the
      capture resumes up to 19.95 ms later, not             result drops the request, loads setting  return bit for bit against the
      within 10 us, or never if the radio sends             0 and steps all lanes together to their  model),
      frames instead of training. A SOFT_RESET              saved taps in 418 clk_a cycles, so       host_calibrate_fallback_hold,
      hold of the stream does the same.                     capture resumes within 4.7 us of the     and the tb_capture.sv cases
                                                            return. STATUS bits 16 and 17            fallback_taps, fallback_cut,
                                                            (cal_fallback) show the cut, and the     fallback_request,
                                                            block shows the copy's result (Sweep     fallback_after_failure and
                                                            Detector Specification, section 9.5, and no_pass_restart.
                                                            Sweep Detector Interface, section 2.4).
                                                            The power-on calibration keeps CR-3.
DR-58 No top-level scenario had stream B's copy of low      None needed. stop_a_next_frame_b places  stop_a_next_frame_b (that B
      the first frame after a clock A return,               stream B windows after the clk_a reset   crossing, in a copy of the RTL,
      whose noise window can hold the cycles in             with 16 and 4 refill cycles and one      fails both refill frames, and of
      which the B crossing refills (DR-36). A B             whole window, and checks each against    the other ci scenarios only
      crossing that marks stream B live during              the logged data flags and the no-gap     host_calibrate_hold, on STATUS
      that refill gives the frame a quiet gap and           rule.                                    bit 4; run record
      a high SNR, and the model agrees with it,                                                      tb-2026-12-23-stop-a-next-frame-b)
      because it takes the same logged flags.
DR-59 The fault table had no row over the code     low      A draw can be restricted to lines        make faults, 26 faults caught,
      written after its last draw: the calibration          (plant_faults.py draw --lines), and F023 the 16 new active ones among
      result copy (host_calibration.sv was not              to F041 were drawn over that code.       them (run record
      open to the draw and had no unit check), the          tb_host_calibration.sv checks the copy   faults-2026-12-23-added-draw)
      capture's lane result word, step requests             against the capture's port.
      and return, the window unit's registered              tb_capture.sv checks the return of Sweep
      candidates and the start-up pause rule.               Detector Interface, section 2.4
      tb_capture, the capture's check, also failed          (fallback) and keeps the restart after a
      unplanted since the return, in                        power-on (no_pass_restart).
      reset_mid_calibration, so no capture fault            run_detector_test.py opens four windows
      could be judged. Of the rows then drawn,              with a frame in the oldest, and
      F033 (opened_last set for the tail entry)             reset_ctrl_tb.sv stops clock A inside a
      passed the receive core test, which never             hold. F023 and F020 are shown equivalent
      filled the window queue, and F036 (resync             (F034, F040) and F035 and F041 drawn in
      not set by a stop in HELD) passed the                 their place.
      reset_ctrl testbench, which had no stop
      inside a SOFT_RESET hold.
DR-60 A sweep of SLOT_COUNT 2 completes at its     medium   The sweep-start edge is registered like  tb_sweep_scheduler.sv cases
      second frame start, and the next sweep's              the frame-start edge, so both act one    after-last, with-last,
      start rises 15 ns later, which section 6 of           cycle after their synchronized edges are before-last, with-next,
      the data formats allows. The scheduler                seen, and a sweep start seen with the    before-next and late-start
      formed the sweep-start edge in the cycle its          frame start that completes the sweep in  (T-U14),
      synchronized edge was seen and registered             progress waits one cycle (Sweep Detector sweep_start_after_last_full,
      the frame-start edge a cycle later, so it             Specification, section 5.3). At the pins sweep_start_with_frame_full,
      paired the completing frame start with the            the checker gives a frame start at the   sweep_start_with_last_full (full
      sweep start of the next cycle: the frame              instant of a sweep start only a          set), dr9_sweep_start;
      took no slot and counted in FRAMES_EXTRA,             completing slot, and dr9_sweep_start     after-last, with-last,
      and the complete sweep was aborted and never          starts its second sweep 100 ns after the with-next, late-start at one
      pushed. A sweep start and a frame start at            first sweep's last frame start.          cycle and both scenarios fail on
      the same instant gave the frame slot 0, and                                                    the RTL before the fix (run
      dr9_sweep_start's checker expected that.                                                       record
      With the sweep-start edge registered, a                                                        tb-2026-12-24-sweep-start-pairing)
      sweep start 2 to 5 ns after the completing
      frame start, seen in the same cycle, still
      aborted the sweep.
DR-61 Seed 2 of make full stops in the router with low      A seed passes the comparison only with   test_pnr_report.py (an unrouted
      "Failed to route design" after a placement            the done file that make writes after     seed, a seed with hold
      estimate of 121 MHz for clk_a, and seed 3             every check of make pnr, no time-out     violations and a seed without
      routes at 125 MHz with 3 hold violations.             note, nextpnr's normal finish, no hold   its done file each fail as the
      The seed comparison read only the last block          violation and every clock passing. No    committed seed and as the only
      of Fmax lines of each log, which is the               Fmax is read from a log that did not     other seed)
      placer's estimate in a log cut short, and             finish.
      read no hold count, so it passed either seed
      as the one other seed that meets every
      clock.
DR-62 dr2_alternating and dr2_full carried a known low      A known failure names each check it      test_known_failures.py,
      failure without the checks it may fail, so a          fails with the range of failures its     dr2_alternating, dr2_full (full
      failure of any check was booked as the known          reason states (expect_fail_checks).      set)
      SNR miss. A run of dr2_alternating with a             tb/check.py refuses a known failure
      beam-select entry changed and its last                without it and fails a run with another
      strobe 1077.6 ns after the last chip was              check failed or a count outside the
      still booked XFAIL.                                   range. The two scenarios name the SNR
                                                            check only, with 2 or 3 of 32 and 52 or
                                                            53 of 256 records.
DR-63 Frames on time at the pins read offsets of   low      None needed in the RTL. The ranges an    on_time_b_long_full,
      -6 to -3 on stream B when clock B's edges             on-time frame reads on each stream, the  on_time_b_short_full
      fall just before clock A's at the centring,           ranges booked at the pins and the wander (offset_range), wander_b_full
      while the documents gave the lateness at the          the crossing follows before it slips are (full set)
      pins within one clk_a cycle on either stream          derived in Sweep Detector Specification,
      and comparable offsets within one restart             sections 4.5 and 10.2, and Sweep
      count. The B crossing's latency is set by             Detector Interface, section 3.1.
      the phase of clock B at each centring and
      follows its wander until the crossing slips.

CR-1  Two eyes 83 taps apart both fit the sweep of medium   The assumed skew at the pins is narrowed Not covered. cal_results_pass
      1.52 bit periods, and each lane takes its             to -7 to +6 bit periods, which keeps one has skews of -3 to +3 bits and
      own widest run. Lane 0 takes the eye at tap           bit in hand on each side (Sweep Detector cal_results_lane_fail one of 10.
      24, lane 15 at +7 bits takes the one at tap           Interface, section 2.2). Taking the run  No scenario has two eyes in one
      107, so it reaches the alignment 8 bits late          nearest lane 0's tap is not built.       sweep.
      and fails all 16 delay settings.
CR-2  A calibration request written 50 ns after    medium   A request clears calibrated and          Not covered for a lost request.
      clock A stops, before the loss is flagged,            cal_error at once, and STATUS shows it   host_calibrate_restart shows a
      is performed without a refusal and dropped            within 0.31 us. 2 us after the rise of   taken request clearing both bits
      by the pair reset. The old words are                  CS_n, with the stream ready, the host    without a refusal.
      rewritten with done set, and a host that              repeats a request that left either bit
      waits 2 us takes them for the new result. A           set or raised WRITES_REFUSED. The rows
      refused request ends the same way.                    of Sweep Detector Interface, section 5,
                                                            now give a request at a stop and a
                                                            request or reset in the last cycle of a
                                                            calibration.
CR-3  The radio retunes 5 ms into a calibration.   medium   Assumed radio figures: no clock stop     host_calibrate_stop (restart
      The calibration restarts from lane 0 at the           during training, and training again from after a 3 us stop), and the
      clock's return and the stream resumes about           the clock's return (Sweep Detector       assumption itself by none.
      20 ms later, not within 10 us, or never if            Interface, section 2.2). Listed in Sweep
      the radio sends frames instead of training.           Detector Specification, section 13.
CR-4  The transfer of the copy was given as 4      low      Recounted from the RTL: 3 clk_bus and 3  Counted. The checker of
      clk_bus and 3 stream cycles (75 ns), which            stream cycles, 75 ns, a change in the    cal_results_pass and
      is 91.7 ns, and the refresh bound as about            copy within 1.28 us, 100 ns and 1.70 us  cal_results_lane_fail allows
      1.3 us. The time from a lane's judgement to           with late synchronizers, a lane's word   1.3 us.
      its word and the instant that the 2 us are            within 385 stream cycles of its last
      counted from were not given.                          dwell, the 2 us from the rise of CS_n
                                                            (Sweep Detector Specification,
                                                            section 8.4).
CR-5  Row C18 had no routed check in the           low      Row C18 and the routed figures of record pnr-2026-12-22-calibration-results,
      documents, and the image was said not to              pnr-2026-12-22-calibration-results       seeds 1 to 4
      have been routed with the block.                      (Sweep Detector Specification, sections
                                                            2.2 and 10.6).
CR-6  The table of resets of one domain kept the   low      The table tells a calibration kept       calibration_holds,
      calibration and lane results through every            outside a calibration from one           cal_results_lane_fail, reset_a,
      clk_a and clk_b reset, also during a                  restarted, and adds the block and C18    reset_b
      calibration, left out the block reading 0             (Sweep Detector Specification,
      during and after a reset and the clk_bus end          section 3.2).
      of C18, and read "ends ends".
CR-7  No rule was given for equal widest runs. Two low      The run with the lowest run_start is     Not covered. The testbench's eye
      whole 34-tap eyes fit when the first starts           kept, because a later run replaces the   model refuses tied runs.
      at tap 9 or lower, and tap, run_start and             best only when it is longer (Sweep
      the delay depend on the choice.                       Detector Interface, section 2.2).
CR-8  After a completed calibration and a new      low      The eye fields are read only while swept host_calibrate_restart (stream A
      request, lane 3's RAM entry keeps the old             is set and are written on the same edge  lanes 0 to 7 read 0 8 us after a
      run and tap while lane 0 is swept, and                as swept, and the port forms the whole   request), cal_results_pass
      nothing said that these fields read 0 or              word from one lane number in one cycle
      that the port reads a lane's fields and               (Sweep Detector Specification,
      flags together.                                       section 4).
CR-9  A hold lands while lane 5 is at tap 60 after low      Every start passes the idle state, which calibration_holds (holds on
      lanes 0 to 4 were set, and nothing said how           holds the shared LOADN low for 8 cycles  lanes 2 and 3), tb_capture.sv
      the restart returns every DELAYF to                   with DIRECTION low (Sweep Detector       (request_while_centring)
      setting 0.                                            Specification, section 4). A request
                                                            during a DELAYF step is DR-51.
CR-10 ID still reads 0x53570101 as release 1.1     low      The ID changes to 0x53570102 with the    ID read in the host scenarios
      does, which has no block, so a host that              release. Images before that ID read zero (host_map.py)
      polls the block on a 1.1 image sees done 0            at the block's addresses (Sweep Detector
      for ever.                                             Interface, section 4.3).
CR-11 The training time was given as about 20 ms.  low      At most 2,394,103 clk_a cycles, 19.95 ms Counted. Run once at CAL_DWELL
      A calibration takes up to 19.91 ms at                 at 120 MHz, counted from the RTL. The    1024: 19.003 and 18.830 ms for
      120 MHz and 20.6 ms at 116 MHz, so the radio          radio sends the pattern for at least     the lanes of
      had no figure to meet.                                21 ms from the request or the release    calibration_time_full.
                                                            (Sweep Detector Interface, section 2.2).
CR-12 No scenario was named for a reset during a   low      The scenarios are named in Sweep         host_calibrate_hold,
      calibration or for the rows of the tables of          Detector Interface, sections 2.2, 4.7    host_calibrate_stop,
      the block, and the specification listed no            and 4.9, with the cases that none reads. calibration_holds,
      gap.                                                                                           cal_results_pass,
                                                                                                     cal_results_lane_fail,
                                                                                                     host_calibrate_restart,
                                                                                                     host_map_edges
RV-1  After the probation the stop detector still  medium   The stop detector flags 5 quiet cycles,  tb_clock_activity.sv (pauses
      needed 8 quiet clk_sys cycles, while the              so a stop of 44.4 ns or more is flagged  after the probation flagged from
      pause rule of the start-up took 5. A 50 ns            whenever it comes, 49 to 89 ns after the 44.4 ns and never at 11.1 ns or
      stop in a running domain was flagged only             clock's last edge. A stop ends only at a less, planted fault
      when a synchronizer resolved late, because            change within 4 cycles of the one        slow_stop_flag),
      the 8-cycle rule sees every stop only from            before, so a slow clock reads as one     reset_ctrl_tb.sv.
      78 ns. The domain then ran through it with            long stop (Sweep Detector Specification,
      no loss and no start-up, while the same stop          section 9.1).
      inside a start-up ran the start-up again.
RV-2  A pause of 5 to 7 quiet cycles inside a      low      The stop flag and the pause rule are one tb_clock_activity.sv (a pause
      start-up ran the start-up again, but only             5-cycle rule, and a window in which the  cancels its window, planted
      the 8-cycle stop flag cancelled the                   stop flag rose decides nothing (Sweep    fault window_kept_after_stop).
      frequency window in progress. A 50 ns stop            Detector Specification, section 9.2).
      takes one or two changes from a window that
      counts 29 to 31, so the window can count 28
      and raise a frequency loss after the
      release, a second loss that holds the domain
      for one or two more windows.
RV-3  The interface gave the stop and restart rule low      Section 2.3 of the interface gives the   reset_ctrl_tb.sv (T-S46) checks
      for stops inside a start-up, but still                rule once for every stop, the loss times the loss and restart counts at
      flagged a loss only 78 to 122 ns after the            49 to 89 ns and 55.6 to 100 ns, and how  the unit, stream A restarts
      last edge and did not say how such a stop             RESTARTS and CLOCK_LOSSES count stops    only. No scenario reads RESTARTS
      counts. For a first stop and a 250 ns stop            inside a start-up and a release          and CLOCK_LOSSES through the
      100 ns after its return the host could                withdrawn in its probation.              host port around a stop inside
      expect one loss or two, and one restart or                                                     a start-up.
      two. The RTL gives two losses and one
      restart.
RV-4  The specification gave neither the stop      low      The stop flag is high from power-on      tb_clock_activity.sv (flags at
      flag's state at power-on nor whether the              until the clock is first seen, and gap   power-on with the clock absent,
      pause rule can throw back the first                   stays low until then, so the first       planted faults
      start-up, which begins in cycle 1, and the            start-up keeps its timing. A clock not   stopped_low_at_power_on and
      order of section 3.1 left out the monitor's           seen when settling begins sends the      gap_before_first_clock),
      divider reset on the forwarded clock. For             sequencer back to HELD, which waits for  reset_ctrl_tb.sv (power-on
      clock A starting 0.3 us after por_sys falls,          it (Sweep Detector Specification,        order), tb-fourstate,
      in settling, a reader could not tell whether          sections 3.1 and 9.4, Sweep Detector     tb-fourstate-no-a and
      the domain is released in cycle 58 or after           Interface, sections 4.7 and 5).          tb-fourstate-no-b. A clock that
      a start-up that follows the clock's first                                                      starts late is not covered at
      edges.                                                                                         the top level.
RV-5  With the monitor ahead of ECLKSYNCB, an edge medium   A divide-by-8 counter on the fabric      tb_clock_activity.sv (fabric
      clock or CLKDIVF that fails to start again            clock is checked once the domain is      clock stopped after the
      after a start-up leaves clk_a still while             released and its probation has passed. A probation, planted faults
      the forwarded clock runs. lost stays low,             bit that has not changed for 6 clk_sys   fabric_check_off and
      the domain stays released with no samples,            cycles is a loss, held until the         fabric_check_early). Not covered
      the stream's slots close at the backstop              forwarded clock has changed twice, so    at the top level, because the
      timeout, and the start-up never runs again.           one stop gives one loss (Sweep Detector  ECP5 simulation models always
                                                            Specification, section 9.1).             start again.
RV-6  Crossing rows C7 and C9 named neither the    low      Rows C7 and C9 name them and             make pnr crossing check,
      monitor's power-on synchronizers on                   scripts/check_crossings.py has their     test_check_crossings.py, make
      lvds_a_clk, lvds_b_clk, clk_a and clk_b nor           rules, with C9 bounded at 4.167 ns. The  ooc for clock_activity and
      the fabric divider's bit into clk_sys, so             LPF's port constraints time the          reset_ctrl at 320 MHz (run
      the crossing check of make pnr would report           forwarded clock logic at 240 MHz (Sweep  record
      those routed paths as unknown crossings. No           Detector Specification, sections 2.1 and startup-2026-12-23-stop-at-restart).
      timing target was given for the logic on the          2.2).
      forwarded clock.
RV-7  With the state step rounded to nearest, a    low      The state sums the block mean of y,      test_arithmetic.py
      constant input stopped the state at the edge          D_(b+1) = D_b + S_b - m_b (Sweep         test_chain_matches_reference and
      of its dead band, where the mean rounds one           Detector Data Formats and Arithmetic,    test_dc_removal_long, make
      quarter LSB away. At x = -3 every y read -1,          section 3.1), and leaves at most 0.0004  unit-frontend, make
      a DC of -0.25 LSB, and with 0.3 LSB rms of            LSB. The 0.5 MHz grid at levels 8 and 12 unit-detector, run
      noise per rail -0.09 to -0.13 LSB stayed,             and the first 16 frames after an idle    model-dcround-2026-12-23. The
      which the first frames after an idle stretch          lead-in read as before (Sweep Detector   case minus3 of
      start with.                                           Specification, section 4.4).             test_dc_removal_long and
                                                                                                     dc_minus3 of make unit-frontend
                                                                                                     hold x = -3 and need y and g to
                                                                                                     read 0 once settled.
RV-8  Sections 4.1 and 4.2 kept the figures of the low      Both sections give the figures of the    measure_snr.py --only methods
      DC removal rounded down while section 4 has           arithmetic built, from run               (run model-dcround-2026-12-23)
      the receive path follow the formats document          model-dcround-2026-12-23, and section
      bit for bit. A verifier got 95.5 against              4.1 names the earlier figure of every
      91.4% within 1 dB at level 8 and 5 dB, and            cell that moved by more than 5 points.
      66.6 against 57.8% at level 32 and 30 dB.

RV-9  The host requests a calibration, clock A     medium   cal_fallback now means that the request  T-S47:
      stops at 0.3 us and returns at 0.8 us, and            was taken and cut short. The host does   host_calibrate_fallback_b, whose
      the return runs from about 1.5 to 5 us. The           not repeat it, waits for calibrated and  second request is cut short 0.3
      read at 2 us shows cal_fallback without               requests again only when the radio       us later and read at 2.4 us with
      calibrated, which the host procedure took as          trains again (Sweep Detector Interface,  cal_fallback and without
      a request cut short before it was taken. The          sections 2.4 and 4.9).                   calibrated, which step 3 takes
      repeat wins over the return and starts a                                                       as taken.
      whole calibration, so capture resumes up to
      19.95 ms later, or never without training.
RV-10 Step 4 ended the wait on cal_fallback, while low      Step 4 waits for calibrated or cal_error T-S47:

      the words still read 0 and the stream has no          and then for done in all 16 words, 5.18  host_calibrate_fallback_a and
      samples. The words hold the copy only 5.16            us after the release at 120 MHz and 5.43 host_calibrate_fallback_b, words
      us after the release at 120 MHz. The                  us at 112 MHz. The text now gives what   with done read after the wait.
      procedure also said that a lost request               the check shows during a calibration and
      cannot be seen during a return, though                during a return, where every case ends
      cal_fallback reads 1 then.                            on the copy.
RV-11 RETURN_LOAD wrote the tap of lane 15 in its  medium   A lead slot of 3 cycles with LOADN high  T-S47: fallback_taps on
      last cycle and MOVE rose in the next, so the          comes before the first MOVE, and its     the first return after power-on,
      slot 0 compare of lanes 13 to 15 read the             compare reads the whole of return_tap.   lanes 13 to 15 at their saved
      old return_tap, 0 after power-on. Those               The first MOVE rises 3 cycles after      taps and MOVE at least 3 cycles
      lanes end one tap low, and the 12 passing             LOADN. The return takes 418 cycles, 3.48 after LOADN. T-S47 times the 418
      taps on the short side of the eye become 11           us at 120 MHz and 3.73 us at 112 MHz,    cycles.
      (0.275 ns against the 0.290 ns drift                  and capture resumes within 4.27, 4.52
      budget). No time was given from LOADN to the          and about 4.62 us (Sweep Detector
      first MOVE.                                           Specification, sections 9.5 and 10.5).
                                                            Whether the DELAYF needs longer after
                                                            LOADN is not checked.
RV-12 Clock A stops and returns during a           low      The event table gives 3.8 us when the    T-S47:
      SOFT_RESET hold that cut a requested                  clock ran through the hold, and about    host_calibrate_fallback_hold
      calibration short. A start-up is then due at          4.4 us when it stopped and returned      with a stop of clock A inside a
      the lift, so capture resumes 4.31 us (772,            during the hold (4.33 us for stream A    hold.
      8, 3458 and 67 ns) after the write that               and about 4.44 us for stream B with the
      lifts the hold for stream A and about 4.41            418-cycle return, Sweep Detector
      us for stream B, against the 3.8 us given.            Interface, section 2.4).

MC-1  A clk_sys reset clears the ownership state   medium   Ownership is cleared at power-on only.   rtl_owner_reset (make
      and moves the host buffer while the host                                                       model-rtl), ownership,
      reads it.                                                                                      tb_sweep_scheduler.sv case
                                                                                                     after-cancel, reset_sys
MC-2  With hand-overs only at a sweep's            medium   Hand-over also at the release of a       rtl_no_release_swap,
      completion, the newest completed sweep is             waiting sweep (DR-14).                   tb_sweep_scheduler.sv cases
      not readable after the release.                                                                waiting and after-wait
MC-3  A publish on the end pulse of the rank       high     The ranked flag is latched per sweep.    rtl_pulse_publish,
      write-back misses a waiting sweep that was                                                     tb_sweep_scheduler.sv case
      ranked before its hand-over started, so the                                                    waiting
      hand-over is never published.
MC-4  A publish that ignores the snippet writes    high     The publish waits for every window's     rtl_no_snippet_report,
      lets a late snippet write into the buffer             snippet report, which the writers give   tb_snippet_store.sv (every slot
      the host holds.                                       as one idle level (specification,        read at each rise of idle,
                                                            section 7.3).                            planted fault idle_during_copy)
MC-5  With one snippet report at the sweep's last  medium   A report per window, and a clk_a reset   spec_last_slot_report,
      slot, a clk_a reset that clears that window           reports every window it clears. In the   tb_snippet_store.sv (clk_a
      leaves the hand-over never published.                 RTL the reset clears the pending copies  reset and flush with the last
                                                            and sets the idle level.                 slot's copy pending, planted
                                                                                                     fault reset_keeps_copy)
MC-6  A clk_sys reset during a hand-over loses the medium   A clk_sys reset cancels a hand-over not  spec_keep_handover,
      ranker's state, so a kept hand-over is never          yet published, and the host stays        tb_sweep_scheduler.sv case
      published.                                            released.                                after-cancel
MC-7  A release sent as a toggle is lost when      medium   The release is a level, ignored for 32   spec_release_toggle,
      clk_sys is reset, so the newest completed             clk_sys cycles after a publish.          tb_sweep_scheduler.sv cases
      sweep is not readable after the release.                                                       after-cancel and release-held
                                                                                                     and the release-guard case
MC-8  A window message held through a clk_a reset  medium   A message is never sent once its window  rtl_stale_message,
      is sent after the next frame's stamp and              is 64 clk_sys cycles old.                tb_sweep_scheduler.sv cases
      opens its window on that stamp.                                                                stale-message and
                                                                                                     stalled-handshake, reset_a
MC-9  Dropping a waiting message once the          medium   The same send limit, which does not      spec_drop_on_newer_start, and
      scheduler has taken a newer frame start is            depend on that order.                    the tests of MC-8
      too late, because the newer stamp reaches
      clk_a first.
MC-10 After a clk_sys reset the scheduler restarts medium   The record FIFO's peer reset flushes the rtl_tag_restart, pipeline_sys,
      its tags, and a record of an old clk_a                window unit's windows, holds and record  tb_window_unit.sv (flush),
      window is booked to a new window of another           queue.                                   tb_async_fifo.sv (peer reset),
      frame.                                                                                         reset_sys
MC-11 A beam entry of another order that takes the low      The publish also waits until no slot     shadows_rtl (make model),
      table port in the first cycle of a sweep's            write is pending. Only frame starts      shadows, tb_publish_writes.sv
      last slot writes lets that sweep's rank 0             under 1 us apart were shown to reach it.
      reach the port ahead of word 3, and a
      running hand-over is published one cycle
      before word 3 is written into the buffer the
      host then holds.
===== ============================================ ======== ======================================== ================================

2 Open Items
============

The following faults are known and not yet fixed, or fixed only in part. They are listed here until
they are fixed or moved into the table.

- The SNR estimate misses the 1 dB target of DR-2 for strong sectors next to weak ones after three
  methods (DR-28, DR-35). With the DC removal of DR-54, dr2_alternating has 2 of 32 records and
  dr2_full 53 of 256 outside 1 dB, from 3.00 dB low to 1.78 dB high. The RTL and the model agree
  bit for bit, so the estimator itself misses the target.
- The clock A stop case and the early-frame case meet the 1 us limit by derived worst-case margins
  of 15.8 ns and 13.1 ns (DR-24). The stepped full-set scenarios measure at most 934.7 ns and
  957.0 ns (runs/tb-margins-2026-12-21), and the derived figures stay the bound.
- Every clock and every I/O budget meets its target on the routed seeds with the receive chains'
  multipliers bound to their halves of the die and the quad-SPI target beside bank 4, but on some
  seed of every netlist the ``clk_a`` margin stays below the 5% aimed at or the seed does not route
  within the 45-minute time-out, after three attempts with register copies per group of loads and
  register stages. In release 1.3 seeds 1, 2 and 4 keep 6.5 to 10.7% and seed 3 did not route (run
  record release-1.3-2026-12-23).
- A clock A stop of 5 us in mid-sweep (DR-10) is covered by unit tests and the protocol models,
  and at the top level only by the planned part of T-S17.
- The timing database gives the LVCMOS18 buffers and the OREG and TSREG clock-to-out (DR-53), but
  no DELAYF, clock-tree, jitter or board figure, so those stay allowances (specification, section
  10.9.1). The stream acceptance keeps 0.010 ns over its drift allowance.
- A forwarded clock stop shorter than 44.4 ns can pass unseen by the clock monitor (DR-52), and
  the radio is assumed not to make one.
- At 0 and -3 dB SNR the CFO mean is not bounded.
