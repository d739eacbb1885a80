==============================
Sweep Detector Design Review
==============================

The architecture plan, *Sweep Detector Image Architecture*, was reviewed before design work by
reviewers who had only the requirements and the plan. They worked concrete cases through it (rates,
buffer depths, clock crossings, resources and pins), recomputed its budgets and reported only faults
they could show with a failing case. Rows DR-1 to DR-12 are their findings. Rows DR-13 to DR-18 are
later faults found in the plan the same way, which changed the sweep-detect format, the detection
test and the buffer and host-port rules. Rows DR-19 and DR-20 were found by reading the RTL against
the specification and the measured latencies. Rows DR-21 to DR-28 are faults found later in the
routed runs, the flow scripts and CI setup, the budgets, the release checks, the building of the
units and the model runs, each shown with its failing case. Rows MC-1 to MC-10 are the
counterexamples of the protocol models (*Sweep Detector Specification*, section 12.3), each given by
an earlier rule of the RTL or of the specification as first written.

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
      a 51 dB one 31.1 dB, and a weak sector after          over the sweep. The target is not met:   test_dr2_snr_within_1db and
      a strong one is missed.                               strong sectors next to weak ones read up test_dr2_snr_mean_within_1db are
                                                            to 1.5 dB low in dr2_alternating         expected failures. Run
                                                            (dr2_full not rerun), with RTL and model model-snr-2026-12-21.
                                                            equal bit for bit.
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
      record of frame k arrives 31 to 50 ns before          frame-start stamp, centred per stream    set), test_requirements.py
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
DR-19 A frame that one stream detects early while  medium   Windows are centred per stream on the    derived margin of 13.1 ns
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
===== ============================================ ======== ======================================== ================================

2 Open Items
============

The following faults are known and not yet fixed, or fixed only in part. They are listed here until
they are fixed or moved into the table.

- The SNR estimate misses the 1 dB target of DR-2 for strong sectors next to weak ones (up to
  1.5 dB low in dr2_alternating; dr2_full read up to 5.3 dB low before the fine noise path and
  the sweep noise average and was not rerun). The RTL and the model agree bit for bit, so the
  estimator itself misses the target.
- The clock A stop case and the early-frame case meet the 1 us limit by derived worst-case margins
  of 15.8 ns and 13.1 ns (DR-24). The stepped full-set scenarios measure at most 934.7 ns and
  957.0 ns (runs/tb-margins-2026-12-21), and the derived figures stay the bound.
- Every clock and every I/O budget meets its target on seeds 1 to 4 with the receive chains'
  multipliers bound to their halves of the die and the quad-SPI target beside bank 4, but the
  ``clk_a`` margin is only 1.6% on seed 4, against 7.7 to 12.6% on seeds 1 to 3
  (runs/pnr-2026-12-22-clk-a-margin).
- A clock A stop of 5 us in mid-sweep (DR-10) is covered by unit tests and the protocol models,
  and at the top level only by the planned part of T-S17.
- The model's window assignment does not wrap with the 32-bit sample index while the window unit
  does (test_windows.py test_window_across_index_wrap, an expected failure).
