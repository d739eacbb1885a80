========================
Sweep Detector Test Plan
========================

The design is checked against the bit-exact model at three levels: the model's own tests, unit
testbenches for the blocks with their own protocol, and a self-checking top-level testbench that
drives the LVDS pins bit by bit, the radio control lines and the reference clock, and compares
every captured word, detection, record, table entry and beam-select entry with the model. Two
Murphi models check the buffer-ownership and window protocols. Flow checks, planted faults and
full-size runs complete the plan. A test that cannot run counts as failed.

The state column says whether a test exists in the repository or is planned. Where a result is
given, it names the run. The CI figures are from the run of ``make tb`` and ``make unit-test`` on
the design of commit d135aab, where every unit test passes.

``make ci`` runs lint, the model tests, the flow tests, the unit testbenches (``make unit-test``),
the top-level scenarios of the ci set (``make tb``), the planted faults (``make faults``),
synthesis and packing. ``make model`` and ``make model-rtl`` run the protocol models outside CI.
``make full`` runs place and route on four seeds with their comparison, the bitstream of the
committed seed, the full-length scenarios (``tb-full``), the whole set of CFO accuracy conditions
(``model-cfo-full``) and the release checks ``tb-coverage``, ``tb-gate``, ``tb-fourstate``,
``tb-fourstate-no-a`` and ``tb-fourstate-no-b``. It passed on a clean checkout of commit 2672630,
release 1.0 (record release-1.0-2026-12-22).

1 Model Tests
=============

The model tests run the Python model alone (``make model-test``, ``tests/model/``), and are given in
the following table. Tests marked slow run only with ``pytest -m slow``, and ``make model-cfo-full``
runs them, the whole set of test_cfo_accuracy, at a release. The last run's figures are given in
the README's status table.

===== ========================== ======================================================== ==================
ID    Test                       What it shows                                            State
===== ========================== ======================================================== ==================
T-M1  Golay pair and frame chips Ga and Gb from the stage delays and weights are          exists
      (test_format.py)           complementary, and the 129 chips are the differential
                                 encoding of Ga then Gb. The model's constants are read
                                 from sweep_pkg, and an unparsed line fails.
T-M2  Arithmetic ranges          Every intermediate fits its width at full-scale input,   exists
      (test_arithmetic.py)       \|M\|^2 <= 128 x P holds, the chain matches the
                                 reference, and the search, log2, SNR code and CORDIC
                                 behave at their corners. A peak at 387 and 388, and
                                 blocks without data inside and beside a noise window,
                                 give SNR code 0 exactly where the format says (DR-36).
T-M3  One record per frame       Frames 1 us apart at -3 to 35 dB per-sample SNR give     exists, two
      (test_requirements.py      exactly one detection each, with the peak on the last    expected failures
      test_dr1_*)                chip (DR-1), on 22 seeds. Seeds 7 and 17 each miss one
                                 -3 dB frame, at levels 12 and 16.
T-M4  SNR with strong and weak   Strong and weak sectors alternating read within 1 dB of  exists, three
      neighbours                 their set SNR, in the correct order (DR-2).              expected failures
      (test_dr2_*)                                                                        (DR-2, DR-35)
T-M5  Sampling phase             Frames at fractional offsets across one chip read the    exists
      (test_phase_*)             same SNR within 1 dB and keep their order (DR-13).
T-M6  Input level                Frames at input levels of 8 to 90 rms detect alike and   exists, expected
      (test_*_scale_free,        read the same SNR within 1 dB (DR-18).                   failure at 8 rms
      test_snr_independent                                                                and 20 dB
      _of_level)
T-M7  Detection and false-alarm  Detection rate against per-sample SNR, false alarms on   exists, figures in
      rates                      noise alone and the estimate errors, measured on the     model-rates-
      (scripts/measure_rates.py) model.                                                   2026-12-21-b
T-M8  CFO                        The CFO code has the sign and scale of the format, the   exists, whole set
      (test_cfo_code_sign        CORDIC with its gain is bit-exact and near the scaled    in make full,
      _and_scale, test_cordic_*, atan2, angles past the code range saturate, and the      test_cfo_code
      test_cfo_saturates_at_the  RTL's tables equal the model's. test_cfo_accuracy        _sign_and_scale
      _code_range, test_rtl      checks every bound of the specification, section 4.4,    an expected
      _tables_match_model,       on sets of 272 frames of the transmitter model, at       failure
      test_cfo_accuracy.py)      least 256 of them found on their last chip. CI runs
                                 level 32 at -20 and +20 MHz from 5 to 35 dB, level 8 at
                                 0 and -15 MHz at 20 and 35 dB, and level 12 at 14.5
                                 MHz and 20 dB. The whole set of levels 8 to 90, seven
                                 offsets from -20 to +20 MHz and every SNR of the bounds
                                 table runs in ``make model-cfo-full``.
T-M9  Window assignment          Peaks at -WIN_EARLY, +WIN_LATE and one sample beyond     exists
      (test_windows.py,          each are booked or counted as unassigned, the first
      test_dr4_windows)          detection wins, and a missed frame gives a miss record.
                                 Windows stamped 1 to 400 samples before the index wraps
                                 book exactly the peaks and offsets of unwrapped ones.
T-M10 Ranking (test_sweep.py)    Equal keys keep slot order, detected slots rank above    exists
                                 misses, repeated sectors are kept, and min(8, slot
                                 count) entries go out.
T-M11 Index wrap                 With the index wrapping anywhere in a stream, every      exists
      (test_index_wrap.py)       detection keeps its noise, SNR and CFO and its peak
                                 moves by the start index alone, a peak just after the
                                 wrap keeps its gap, the span without a gap follows the
                                 clk_a reset, a restart index before the wrap acts on the
                                 first peak after it, and snippets straddle the wrap.
T-M12 SNR methods                The gap estimate, the one-gap estimate and the frame's   exists, figures in
      (scripts/measure_snr.py)   own energy side by side at levels 8 to 90 and 5 to 35    model-snr-
                                 dB, against the set SNR and the SNR of the 8-bit         2026-12-21-c
                                 samples, and on the DR-2 cases (DR-35).
===== ========================== ======================================================== ==================

2 Unit Tests
============

Unit testbenches cover the crossings, the receive core and the blocks whose ordering rules can be
tried more widely alone than through the whole image. ``make unit-test`` runs them in CI, the
crossing cells with five seeds each under both an ideal and a skewed synchronizer model. Each unit
folder with a ``planted.sh`` also has ``make planted``, which copies the RTL with one fault at a
time and fails unless the unit's testbench catches every fault. The tests are given in the
following table.

===== ======================================== ======================================================== ==============
ID    Test                                     What it shows                                            State
===== ======================================== ======================================================== ==============
T-U1  Asynchronous FIFO                        Either side reset alone after an odd and an even number  exists
      (tests/unit/cdc/tb_async_fifo.sv)        of transfers, then an access in the first cycle after
                                               release: no stale pop, no lost or repeated word, and
                                               every read-side reset seen by the writer as its peer
                                               reset (DR-6, MC-10).
T-U2  Toggle handshake                         The same reset cases for the window message crossing: no exists
      (tests/unit/cdc/tb_toggle_handshake.sv)  replayed or lost message, with a watchdog (DR-6).
T-U3  Receive core against the model           Every detection, record and counter of the receive core  exists
      (tests/unit/detector/                    matches the bit-exact model on model streams, seeds 1
      run_detector_test.py,                    and 2, with the latencies of the specification's
      tb_receive_core.sv, tb_window_unit.sv,   section 4. Directed window edges of both streams,
      prove_pass_test.py)                      extra and unassigned detections, a flush with a
                                               record queued and a window open (MC-10), and CFOs of
                                               +-90 and +-114 MHz that take both half-turns of the
                                               CORDIC and both saturated codes. Cycles without data
                                               at the first and last block of a noise window and
                                               beside it, and a peak whose window starts before index
                                               0, against the model (DR-36). Yosys proves that the
                                               detector's pass test on the two squares equals the
                                               compare of the wrapped 33-bit \|M\|^2 for every square
                                               pair and energy, and that the same proof fails without
                                               the top-bit clear.
T-U4  Capture calibration                      PRBS-7 training with whole and fractional lane skew and  exists
      (tests/unit/capture/tb_capture.sv)       a ``CAL_DWELL`` of 16 cycles: every lane centred and
                                               aligned, a domain reset alone, a clock stop with the
                                               restart sequence, a recalibration started again by a
                                               second request while its first lane is centred (the
                                               load of setting 0 clears DIRECTION), and a dead lane
                                               flagged. The narrow eye cases invert one lane at the
                                               pins while its DELAYF setting lies outside a window of
                                               taps. In narrow_eye_pass a window of ``EYE_MIN_TAPS``
                                               taps passes with the lane at best_start + floor(L / 2)
                                               exactly. In narrow_eye_fail one tap less sets cal_error
                                               and leaves calibrated low and the sample words zero
                                               (STATUS bits 7 and 5 for stream A, 8 and 6 for stream B)
                                               only after every lane has dwelt at all 128 taps, with
                                               every lane, the failing one too, at best_start +
                                               floor(L / 2). In request_after_failure a request
                                               without a reset of the domain loads setting 0 with the
                                               direction cleared, and every lane ends at its expected
                                               tap. A domain reset alone keeps a failure and the lane
                                               results (DR-29, DR-31). After each calibration the 16
                                               words of the result port are read and compared with
                                               the eye geometry: run within one tap (exactly on a lane
                                               whose eye is cut to a window), tap equal to the DELAYF
                                               model's setting and to best_start + floor(L / 2),
                                               eye_pass, the whole-bit delay that the skew and tap
                                               give, and the flags of the Sweep Detector Interface,
                                               section 4.9. A request clears all 16 words at once. A
                                               dead lane gives
                                               a run of 0 at tap 0 while the lanes after it are swept,
                                               and a dead lane 0 leaves every lane unaligned at delay
                                               7. fallback_after_failure and no_pass_restart (T-S47)
                                               replace the case of a reset during a calibration. In
                                               step_request every lane's eye is cut to a window of its
                                               own, and a request is taken in each of the three cycles
                                               of a DELAYF step up (MOVE_UP) and of a step down while
                                               centring (MOVE_DOWN), on lane 0 and on one other lane
                                               drawn from the seed. Each of the 12 requests loads
                                               setting 0 with the direction cleared, and after the
                                               restarted calibration every lane's tap equals its
                                               DELAYF setting and best_start + floor(L / 2), with its
                                               run equal to its window. Seed 1 must fail on each
                                               planted fault (``make planted`` in the test folder).
T-U5  Ranker (tests/unit/sys/tb_ranker.sv)     Random keys with ties, clear and back-to-back sweeps     exists
                                               with the shadow copy, 60 sweeps at 128 and 140 slots
                                               (DR-11).
T-U6  Scheduler                                At 128 and 140 slots, with the ranking of 20 sweeps      exists
      (tests/unit/sys/tb_sweep_scheduler.sv)   checked against the model. Cases: full (eight strobes 22
                                               cycles after the last pop), single, timeout, aborts,
                                               b2b-coincident and b2b-ahead (DR-9), ties and extra
                                               frames, b-not-live, stalled-handshake, after-reset
                                               (sweep start in the first cycle after a clk_sys reset),
                                               latest-record (125-cycle backstop), stale-message
                                               (MC-8, MC-9), handed-over, waiting and after-wait
                                               (DR-14, MC-2, MC-3), after-cancel (MC-1, MC-6, MC-7),
                                               release-held, and the release guard at a publish
                                               (MC-7).
T-U7  Buffer ownership, host side              Sweeps with gaps of none to 20 us against a host that    exists
      (tests/unit/host/tb_host_ownership.sv)   waits for the hand-over through the quad-SPI port and    (make
                                               the register bus, reads the whole host buffer, and       unit-host)
                                               releases in every order against completions and sweep
                                               starts. Every slot read must come from one sweep and
                                               the host buffer, the release level must be low 32
                                               clk_sys cycles after a publish and rise only after a
                                               release written by the host, and a clk_bus reset may
                                               cut a release (DR-14, DR-16, MC-7). The clk_sys side is
                                               also in T-U6 and in the protocol models.
T-U8  Clock monitor                            Stop detection, domain held and the start-up sequence    exists
      (tests/flow/test_reset_ctrl.py,          rerun on return, a clk_sys reset alone leaving the       (make
      tests/flow/reset_ctrl_tb.sv,             streams running (DR-20), and in reset_ctrl_tb the        unit-monitor,
      tests/unit/monitor/                      monitors on the forwarded clocks driving the sequencer   Icarus and
      tb_clock_activity.sv)                    with stops of 10 ns to 1 us across every phase of the    Verilator)
                                               start-up and its probation, where HELD must wait for the
                                               clock's return (DR-52). Frequency check of the forwarded
                                               clock at 0, 120, 214, 228, 240, 252, 266 and 360 MHz,
                                               pauses flagged from 44.4 ns and never at 11.1 ns or
                                               less, a pause cancelling its window, the fabric clock
                                               check after the probation, the flags at power-on with
                                               the clock absent, and a clk_sys reset alone, checking
                                               the verdict of every whole window, lost and loss_event,
                                               with an ideal and a skewed synchronizer (DR-3, RV-1,
                                               RV-2, RV-4, RV-5). Nine planted faults (make -C
                                               tests/unit/monitor planted) must each make it fail.
T-U9  Quad-SPI target                          Read X then Y with one SCK period of CS_n high, a read   exists
      (tests/unit/host/tb_qspi_target.sv)      cut after one nibble anywhere, a burst cut mid-word, a   (make
                                               write followed half a period later by CS_n rise and at   unit-host)
                                               once by another access, a write cut before its eighth
                                               nibble, an unknown command, long bursts, commands
                                               during a clk_bus reset and each following access, a
                                               clk_bus reset in mid-burst, slower SCK and back-to-back
                                               writes, with the clk_bus phase drifting against SCK
                                               and an ideal and a skewed synchronizer (DR-6, DR-7,
                                               DR-8, DR-15).
T-U10 ECC                                      Every single and double error of the code on random and  exists
      (tests/unit/ecc/tb_secded.sv,            corner words (Verilator and Icarus), and errors planted  (make
      tb_metric_table_ecc.sv)                  through the injection of the metric table at every bit   unit-ecc)
                                               and every pair of bits. Only the chosen word index is
                                               hit, reads give the corrected data and the single and
                                               double flags, and stored words stay unchanged. An arm
                                               without enables while armed disarms, and a second arm
                                               with enables replaces the first, also in the cycle of a
                                               matching table write, which takes the earlier
                                               injection (DR-33, planted faults disarm_ignored,
                                               replace_ignored and arm_lost_at_hit).
T-U11 Snippet writer                           Both stores on one record bus at 128 and 140 slots, with exists
      (tests/unit/snippet/                     snippets of samples p - 156 to p + 32 in the buffer of   (make
      tb_snippet_store.sv)                     the record's tag, miss slots untouched, every slot read  unit-snippet)
                                               back at each rise of idle so that a copy still writing
                                               shows (MC-4), a clk_a reset and a flush with the last
                                               slot's copy pending (MC-5), and records closer, later
                                               and older than legal, each written or counted as cut.
T-U12 B crossing                               Drifting clk_b until a slip, recentring, restart count,  exists
      (tests/unit/cdc/tb_b_crossing.sv)        zero samples while not live, clock stops and a reset
                                               from either side.
T-U13 Filter and correlator against the model  DC removal, channel filter, lag-two product and          exists
      (tests/unit/frontend_correlator)         correlator pair bit for bit against the model. A
                                               constant x = -3 must leave g at 0 once the DC state
                                               has settled (dc_minus3).
T-U14 Sweep start against frame start          At 128 and 140 slots, the next sweep's start is seen one exists
      (tests/unit/sys/tb_sweep_scheduler.sv)   clk_sys cycle after, in the same cycle as and one cycle
                                               before a frame start. That frame start is the one that
                                               fills the slot count (cases after-last, with-last and
                                               before-last), the first of a two-slot sweep (with-first)
                                               or one 1 us after the completion (with-next and
                                               before-next), and late-start-0 to late-start-10 place
                                               the sweep start 15 ns after the completing frame start
                                               at eleven phases across the clock period, with slot
                                               counts 2 then 1, so that the synchronized edges are one
                                               cycle apart in seven of them and two in the rest. Each
                                               case checks the cycles between the synchronized edges,
                                               SWEEPS_ABORTED and FRAMES_EXTRA, the pushes, tables and
                                               ranks of both sweeps against the model, and both
                                               hand-overs with their slot counts through the read port.
                                               A sweep start seen after or with the completing frame
                                               start leaves that sweep complete, and one seen with it
                                               acts a cycle later. One seen before it aborts the sweep
                                               and the frame start takes slot 0 of the new one. One
                                               seen with any other frame start is taken alone, so that
                                               frame start counts as extra and a sweep in progress is
                                               aborted. One seen with a frame start 1 us after the
                                               completion makes that frame start extra, and the next
                                               two take slots 0 and 1 (Sweep Detector Specification,
                                               section 5.3, Sweep Detector Interface, section 5).
                                               after-last, with-last, with-next and the seven
                                               late-start cases with edges one cycle apart fail on a
                                               scheduler whose sweep start acts one cycle ahead of its
                                               frame start. with-last fails on one that takes a sweep
                                               start seen with the completing frame start alone,
                                               with-first on one that holds a sweep start seen with any
                                               frame start, and before-last and before-next on one
                                               whose sweep start acts one cycle behind it.
===== ======================================== ======================================================== ==============

3 Top-Level Scenarios
=====================

Each scenario is a file in ``tests/cases/``, named in the table without its extension. The
testbench's stimulus generator expands it, Verilator runs it, and the checker compares the log
with the model. It also times every beam-select burst from the last chip at the pins, every table
entry against the next detection, and the resume after a clock stop. The scenarios are given in
the following table. The ci set holds 47 scenarios, and dr2_alternating among them is an
expected failure (DR-2).

A scenario can set each lane's skew in whole bits and picoseconds and a transition zone around
every change of the lane's value, in which the lane changes at least every 190 ps. The zone
closes the lane's eye by its width. From these settings alone the testbench computes the word
that each lane's calibration result must read, with the DELAYF step of 25 ps and the setup and
hold window of 100 ps each of the simulation models. Of two or more widest runs of one length it
takes the one with the lowest run_start. A tap within 2 ps of the eye's edge (more where clock B
wanders) can be judged either way in simulation, so such a lane gets every word that the verdicts
of its edge taps allow, combined with every outcome of lane 0. A scenario whose lanes are all set
one by one must give a single word per lane, and settings that leave open whether the calibration
passes are refused. Every read of the calibration result block in any scenario is checked against
these words: the final word once the calibration has ended, and while one runs zero, the eye
fields with swept, or these with the alignment fields, with the lanes swept in turn and aligned
only after the last sweep, and every word zero less than 128 dwells after a clear. A word is
judged from the earliest instant at which the register bus can fetch it, up to 23 words before
its first byte reaches the pins. It may read its previous state for 1.3 us after a change, and it
reads zero while its stream's domain is in reset and for 2 us after that or after a clk_bus reset
(Sweep Detector Interface, section 4.9).

===== ============================== ======================================================== =============
ID    Test                           What it shows                                            State
===== ============================== ======================================================== =============
T-S1  basic                          Eight slots with mixed SNR, CFO, small offsets, lane     exists
                                     skew and clock drift: every record, table entry and
                                     beam-select entry matches the model.
T-S2  dr1_levels, dr2_alternating    Frames at -3 to 35 dB and input levels of 8 to 90 rms    exists,
                                     give one detection each with the peak on the last chip,  dr2_alternating
                                     and strong and weak sectors alternating read within 1 dB expected to
                                     of their set SNR in the correct order (DR-1, DR-2,       fail
                                     DR-18).
T-S3  dr4_late_b                     Frames exactly 1.000 us apart with stream B late by 0,   exists
                                     24 and up to 64 samples, beyond the late edge, and B
                                     missing the last frame: correct slots and a result
                                     within 1 us (DR-4).
T-S4  missing_last                   Stream A, then both streams, missing the last frame:     exists
                                     slots complete with miss records and the eighth strobe
                                     is within 1 us of the nominal last chip.
T-S5  stop_b_last                    Clock B stopped through the last frame of a sweep, from  exists
                                     before it and from three points within it: slots
                                     complete, result within 1 us, capture resumed (DR-17).
                                     The first stream B frame of the fourth sweep has
                                     cycles without data in its noise window and reports
                                     SNR code 0 (DR-36).
T-S6  stop_a_last, dr5_phase         Clock A stopped during the last frame: the slot closes   exists
                                     at once with lost records and capture resumes. Clock B
                                     stopped for 250 and 300 ns in mid-sweep with later
                                     slots recorded (DR-10, DR-17).
T-S7  dr9_sweep_start                Second sweep start 100 ns after the last frame start of  exists
                                     the first sweep, before its last record, third sweep
                                     start 200 ns ahead of a frame: all three pushes within
                                     1 us (DR-9).
T-S8  dr11_two_sweeps                Two sweeps 1 us apart: both rankings correct and every   exists
                                     entry in the table before the next detection (DR-11).
T-S9  dr5_phase                      Frame-start phase swept across one clk_a period with     exists
                                     drifting clocks and two stream B restarts: every record
                                     matches the model given the RTL's stamps (DR-5).
T-S10 frac_phase                     Frames at 0 to 1 sample delay in 1/8 steps, 20 dB        exists
                                     sectors against 5 dB sectors: the 20 dB sectors rank
                                     first at every phase (DR-13).
T-S11 reset_a, reset_b, reset_sys,   Each of the clk_a, clk_b, clk_sys and clk_bus domains    exists
      reset_bus                      reset alone in mid-traffic through its hold input, with
                                     a frame start or sweep start at the release (DR-6,
                                     DR-20, MC-1, MC-8, MC-10).
T-S12 host_power_on, host_resets,    Power-on reset in mid-traffic with reads staggered       exists
      host_transfers                 around its release, clk_bus reset alone by SOFT_RESET
                                     bit 3 and by its hold, soft holds of clk_sys and clk_a
                                     with writes refused and counted, reads and writes inside
                                     a reset and at its release, and the CS_n reset of the
                                     SCK domain after every cut transfer, each followed by an
                                     access.
T-S13 sweep_corners                  Frame starts beyond the slot count and outside a sweep,  exists
                                     an aborted sweep and repeated sector IDs.
T-S14 host_readout,                  A whole sweep's table and snippets read at 50 MHz SCK,   exists at 8,
      host_readout_full,             every byte equal to the model, 8 slots in CI, and 128    128 and 140
      host_readout_140_full          slots and 140 slots in the full set with the burst time  slots
                                     against 5 ms. At 140 slots the sweep is read in one
                                     112,256-byte burst from address 0, and the time from the
                                     status read to the release is checked against 5 ms as
                                     well.
T-S15 host_handover,                 Release and hand-over orders, the last sweep of a burst  exists
      host_handover_full,            released after the burst ends, and a loss of clock A
      host_handover_140_full         while the host reads its buffer (mid-read in CI, 1 ms
                                     into the 128-slot burst in the full set), the host
                                     buffer never moving (DR-14, DR-16). At 140 slots, two
                                     sweeps run back to back while the host reads the first
                                     one's table, so the second waits and is counted as
                                     overwritten, and a third sweep started before the
                                     release overwrites the waiting one. The host buffer
                                     reads equal to the first sweep while the third writes,
                                     the release during the third sweep hands nothing over,
                                     and the third sweep is handed over at its completion.
T-S16 Early frame missed on the      A frame 44 and 36 samples early on stream A and missed   exists
      other stream                   on stream B: result within 1 us of its early last chip   (early_missed,
                                     (DR-19). In the full set, early_steps_full steps the     early_steps_full)
                                     offset from 0 to 48 samples in steps of 4 on either
                                     stream, and its worst figure bounds the case (DR-24).
T-S17 Clock stops of 5 us in         Clock A, and separately clock B, stopped for 5 us in     part exists
      mid-sweep                      mid-sweep. In the full set, stop_140_full stops clock A  (stop_140_full,
                                     at slot 85 of one 140-frame sweep and clock B at slot    stop_a_latest,
                                     132 of the next, each while the host reads its buffer.   stop_a_steps_full,
                                     Each loss is flagged, counted and interrupts the host,   stop_a_fine_full)
                                     the host buffer reads equal to the model before and
                                     after it, the write buffer keeps the slots written
                                     before it, and capture resumes within 10 us of the
                                     clock's return. The 5 us stops at slot 5 of a CI sweep
                                     are not built, and in CI only hold_at_resume (T-S25)
                                     stops clock A for 5 us, at slot 2 with a hold inside the
                                     stop. Clock A stopped just before the last record leaves
                                     clk_a (stop_a_latest, three points). In the full set,
                                     stop_a_steps_full and stop_a_fine_full step the stop
                                     from 0 to 1300 ns after the last frame start, in steps
                                     of 100 ns and of 20 ns from 1000 ns on, and their worst
                                     figure bounds the case (DR-24).
T-S18 host_sweep_limits              Frame start one clk_sys period before a sweep start,     exists
                                     slot counts written as 0, 1 and 255 over QSPI (taken as
                                     1, 1 and SLOTS_MAX), a slot count write during a sweep.
T-S19 host_transfers, host_ecc,      DR-8 reads cut mid-word and mid-nibble followed by a     exists
      host_clock                     read after 20 ns of CS_n high, DR-15 writes with CS_n
                                     rising half an SCK period after the last edge, SCK
                                     paused mid-transfer, single and double ECC errors
                                     planted through ECC_INJECT and read back, an armed
                                     injection disarmed by a write without enables and one
                                     replaced by a second enabled write, neither planted
                                     (DR-33), clock A at 100 MHz and clock B at 140 MHz with
                                     their loss flags, counts and interrupt seen by the host.
T-S20 index_wrap                     The testbench loads the sample index so that it wraps    exists
                                     in mid-traffic, with the first window of the second
                                     sweep stamped about 290 samples before the wrap. Both
                                     streams' windows straddle it, stream A peaks just
                                     before it with its snippet across it and stream B just
                                     after it. Records, table entries, ranks, snippets read
                                     over QSPI and both beam-select bursts match the model,
                                     and the check fails unless a peak lands in the first
                                     264 samples after the wrap (DR-32).
T-S21 stop_a_first_frame             Clock A stops after slot 2 and returns so that the       exists
                                     first frame after it, 5 dB and on stream A only, would
                                     peak in the first 264 samples after the clk_a reset.
                                     Its frame start comes before the scheduler takes clk_a
                                     as up again (DR-43), so the table entry of its slot
                                     holds lost records on both streams (the check fails
                                     otherwise, or on a frame start more than 133 ns after
                                     the rst_a release), and the 20 dB sectors rank above
                                     it. On the RTL before DR-36 the frame read code 205
                                     and ranked first, and from DR-36 to DR-43 it read SNR
                                     code 0 with its peak at sample 254.
T-S22 host_map_edges                 Reads that start beyond the map (0x01B700) read zero,    exists
                                     a burst past snippet B reads the first eight stream A
                                     calibration words, a burst from 0xFFFFF0 wraps
                                     to the registers and the table, reads that start on the
                                     high word of a table entry return it and the words
                                     after it, one over a word with a double-bit error that
                                     counts once, and a calibration request for both streams
                                     is accepted during training: it is not refused, each
                                     stream calibrates again and reads zero meanwhile, and
                                     the sweep that follows matches the model.
T-S23 sweep_one_frame                An eight-slot sweep with sector IDs out of order, 255    exists
                                     and 0 among them, a repeated ID and three slots missed
                                     on both streams, whose equal keys are ranked and pushed
                                     in slot order. Then four one-frame sweeps 1 us apart,
                                     one of them missed on both streams, with SLOT_COUNT 1
                                     written during the eight-slot sweep, which keeps its
                                     eight slots. Each one-frame sweep pushes one entry
                                     within 1 us of its last chip and completes while the
                                     host holds its buffer, SWEEPS_OVERWRITTEN counts all
                                     four, and the release hands over the last one, whose
                                     HOST_SWEEP slot count of 1, table entry and snippets
                                     read equal to the model. Every record, table rank and
                                     burst matches the model.
T-S24 host_calibrate_restart         A calibration request for both streams once both are     exists
                                     calibrated clears calibrated and cal_error and takes
                                     live_b low, and no write is refused. A second request 10
                                     us later, while both calibrations run, starts both again
                                     from the first lane. STATUS still shows them running
                                     when a calibration from the first request would have
                                     ended, and each calibration then takes its whole time
                                     from the second request, within -0.5 and +2 us of the
                                     time of its power-on calibration (Sweep Detector
                                     Interface, section 2.2). The calibration result words of
                                     stream A lanes 0 to 7 read zero 8 us after the first
                                     request, and all 32 read the final words after the
                                     restarted calibrations. The sweep that follows matches
                                     the model.
T-S25 hold_at_resume                 SOFT_RESET holds of a stream domain around clock stops:  exists
                                     set in the settling cycles of the capture start-up after
                                     clock A and after clock B return, set while clock A is
                                     stopped and lifted about 0.35 us and 2.9 us after its
                                     return, and set and lifted while it is stopped. The
                                     domain is in reset within 0.2 us of each hold and stays
                                     there while held, with STATUS showing the domain not
                                     ready, its calibrated bit at 0 and the clock good once
                                     it is back. Each release falls in the bounds of its case
                                     (Sweep Detector Interface, section 4.7), through the
                                     capture start-up where the clock returned under the
                                     hold, the calibration is kept, CLOCK_LOSSES counts the
                                     stops alone and no write is refused. Lost records are
                                     accepted only in slots that a hold or a stop disturbs,
                                     and RECORDS_LOST and UNASSIGNED_A and UNASSIGNED_B are
                                     read but not checked.
T-S26 release_frame_start            Frame starts placed from 80 ns before to 150 ns after    exists
                                     the clk_a release request, 33 in all, after holds of
                                     clk_a lifted through the hold input and through
                                     SOFT_RESET bit 0 and after clock A stops. Each of the
                                     eleven sweeps ends on one, nine of these before the
                                     scheduler takes clk_a as up and four from 15 to 47 ns
                                     before the window unit leaves reset. The checker
                                     measures each offset from the logged request and prints
                                     it. A slot that the scheduler opens before it takes
                                     clk_a as up, 133 ns after the request, closes at once
                                     with lost records on both streams, and a sweep that ends
                                     in one is pushed before its last chip. Later slots are
                                     recorded and match the model, and every other push meets
                                     the 1 us limit. No slot closes at the backstop timeout,
                                     UNSTAMPED reads 0 after every release, and RECORDS_LOST
                                     and RECORDS_UNMATCHED rise by the lost records and by
                                     the records that arrive after their slot has closed
                                     (DR-43). With UP_GUARD at 1 the 13 frame starts from 54
                                     to 9 ns before the window unit's release close at the
                                     backstop, and six pushes miss the limit.
                                     The frames are placed by tb/place_release_frames.py
                                     (make tb-place-release, outside CI) from the requests of
                                     a run with every release frame at its nominal position.
                                     The flow test test_place_release_frames checks the
                                     placement on hand-written requests and fails on a
                                     missing or unparsed request. It also regenerates the
                                     committed file from the requests that its release frames
                                     imply.
T-S27 one_slot_after_140_full        A 140-frame sweep and a one-frame sweep whose frame      exists, full
                                     starts 1 us after the long sweep's last, with SLOT_COUNT set
                                     lowered to 1 by the host during the long sweep (DR-38).
                                     The short sweep completes while the long one is handed
                                     over, so SWEEPS_OVERWRITTEN counts it (Sweep Detector
                                     Interface, section 4.8), and is handed over at the
                                     release. The host checker predicts the counter from the
                                     ownership rules at every read, and counting only a sweep
                                     that finds the host holding fails two reads. Both bursts
                                     match the model, every rank of both sweeps is written
                                     back, and the host reads both sweeps equal to the model.
                                     The checker prints the time from the last chip to the
                                     last strobe of every sweep, a one-entry push included,
                                     and fails above 1 us. With the limit lowered to 750 ns
                                     it fails on both sweeps.
T-S28 one_slot_after_140_held_full   As T-S27, with the host holding the buffer of an earlier exists, full
                                     eight-frame sweep, so the 140-frame and the one-frame    set
                                     sweep both complete while it is held and write the same
                                     buffer. The one-frame sweep overwrites the long one
                                     while the long order streams out, and the rest of that
                                     order is dropped. The long sweep's ranks must be written
                                     for a leading part of the model's order only and none
                                     after the first rank write of the newer sweep. Slot 0 of
                                     the long sweep is missed on both streams and ranks last,
                                     so a late write-back would reach the slot that the host
                                     reads. SWEEPS_OVERWRITTEN counts both sweeps, and the
                                     release hands over the one-frame sweep, whose entry and
                                     snippets read equal to the model. The check of the
                                     dropped order fails on a sweep whose order was written
                                     in full.
T-S29 host_calibrate_hold,           A calibration request for both streams after their       exists
      host_calibrate_stop            power-on calibrations pass, then a SOFT_RESET hold
                                     (host_calibrate_hold) or a clock stop
                                     (host_calibrate_stop) of 3 us of each stream's domain,
                                     32 us into the calibration for stream A and 42 us for
                                     stream B. Each stream must return to its power-on pass,
                                     with calibrated set 419 logged cycles after the domain's
                                     release (the 418 cycles of the return and the capture's
                                     reset register), STATUS bits 16 and 17 (cal_fallback) 0
                                     before the cut and 1 after it (Sweep Detector Interface,
                                     section 2.4, T-S47). In host_calibrate_stop capture
                                     resumes 4,261 and 4,336 ns after the return. cal_error
                                     stays 0, and the sweep after the training matches the
                                     model (record tb-2026-12-23-calibration-fallback).
T-S30 startup_stops,                 A second stop of clock A or B placed by the testbench a  exists,
      startup_stops_a_full,          given number of clk_sys cycles after the capture         all three
      startup_stops_b_full           sequencer enters settling in the start-up that a first   pass (run
                                     stop of 1.5 us began: 80, 150 and 250 ns from settling   record
                                     cycles 1, 16 and 31, and stops of 150 and 250 ns after   startup-
                                     the clock ran 40 and 100 ns past the first stop (all     2026-12-23-
                                     eleven per clock in the full-length pair, five cases in  stop-at-
                                     CI). The checker prints for every stop whether the       restart)
                                     monitor flagged it, the divider release and edge clock
                                     restart after the return, the release and the resume
                                     time. Unless the domain ran through a stop that was not
                                     flagged, the domain's release must follow a divider
                                     release that comes after the clock's return, with the
                                     edge clock restarted after it and no stop of the clock
                                     from that restart to the release, and no release may
                                     come sooner than 40 clk_sys cycles after a return (Sweep
                                     Detector Specification, section 9.4). Words and records
                                     are compared with the model and the resume must fall
                                     within 10 us. The 250 ns stop 100 ns past the first is
                                     still in progress at the edge clock's restart and
                                     returns about 20 ns after it. The monitor on the
                                     forwarded clock sees it, and before that change (DR-52)
                                     startup_stops_a_full and startup_stops_b_full failed on
                                     it. The shortest such case is in CI as T-S46.
T-S31 startup_holds                  SOFT_RESET holds of clk_a and of clk_b that reach the    exists
                                     sequencer in the first 24 cycles of the start-up after a
                                     clock return, lifted after the settling end and, for
                                     clk_a, lifted again before it. The start-up runs on and
                                     settles for 32 cycles, the domain stays held at the
                                     settling end while the hold is set and is then released
                                     by the stream path, a hold lifted before the settling
                                     end has no effect, and no second start-up runs. A
                                     clk_sys hold and a clk_a hold with both clocks running
                                     are timed from the SCK edge of the eighth data nibble
                                     against the bounds of the reset table (Sweep Detector
                                     Interface, section 4.7).
T-S32 calibration_holds              SOFT_RESET holds of clk_a and clk_b during their         exists
                                     power-on calibrations, on lanes 2 and 3. STATUS shows
                                     calibrated and cal_error at 0 through the hold and after
                                     it, the calibration loads again from lane 0 within 1 us
                                     of the release, lane 0 takes its power-on time and every
                                     lane is swept before calibrated rises (Sweep Detector
                                     Interface, section 2.2).
T-S33 cal_results_pass               A passing power-on calibration of both streams with      exists
                                     lanes at skews of -3 to +3 whole bits plus fractions
                                     and eight lanes with transition zones, which leave eyes
                                     of 25 to 76 taps. All 32 calibration result words are
                                     read during the tap sweeps, during the alignment and
                                     after the calibration, and each equals the word that
                                     the lane settings give or fits the calibration running.
                                     The DELAYF settings at the end of training equal the
                                     settings' centres, STATUS shows both streams
                                     calibrated only at the end, and the sweep that follows
                                     matches the model (Sweep Detector Interface, sections
                                     2.2 and 4.9).
T-S34 cal_results_lane_fail          Stream A lane 6 with an eye of 23 taps and lane 10 with  exists
                                     one of exactly 25. Every stream A lane is still swept
                                     and left at the centre of its widest run, lane 6 reads
                                     eye_pass 0, align_done 0 and delay 7, and STATUS sets
                                     cal_error and leaves calibrated low for stream A only
                                     once its calibration has ended. Stream B lane 12 lags
                                     lane 0 by ten bits and matches at no delay, so it reads
                                     align_done 1, aligned 0 and delay 7, and stream B ends
                                     with cal_error too. A 10 us reset of the stream A domain
                                     during the sweep of lane 4 reads zero in every stream A
                                     word, clears the words again at its release and
                                     restarts the calibration from lane 0, while stream B
                                     goes on. Sample, record, table and beam-select checks
                                     are not run, because neither stream has samples.
T-S35 stop_a_next_frame_b            Clock A stops for 300 ns in each of three sweeps, and    exists
                                     the next frame arrives on both streams 149, 316 and 317
                                     ns after rst_a falls, once the scheduler takes clk_a as
                                     up again. The checker places each noise window from the
                                     data flags logged at the receive core. Stream B peaks at
                                     samples 392 and 441 after the clk_a reset have windows
                                     after the reset that hold 16 and 4 cycles of the B
                                     crossing's refill, and must read SNR code 0, as must the
                                     first frame's stream A peak at sample 352, whose window
                                     starts before the reset. That 30 dB slot ranks last. In
                                     the second sweep stream B runs 32 samples early, so
                                     stream A measures its SNR. The third frame's windows are
                                     whole on both streams and must read a measured SNR.
                                     Every record, table entry and burst matches the model.
                                     The check fails on a window swapped in the scenario, and
                                     on both refill frames of a copy of the RTL whose B
                                     crossing marks stream B live during its refill. Of the
                                     other ci scenarios only host_calibrate_hold fails on
                                     that copy, on STATUS bit 4 (DR-58, record
                                     tb-2026-12-23-stop-a-next-frame-b).
T-S38 cal_results_eyes               Tied widest runs: on six lanes with transition zones     exists
                                     two eyes one bit apart are of one length, and every
                                     such lane reads the run with the lowest run_start and
                                     its tap, also stream B lane 0, whose choice sets the
                                     delays of every other lane (Sweep Detector Interface,
                                     section 2.2, design review CR-7).
T-S39 cal_results_eyes               Two eyes in one sweep and skews at the ends of the       exists
                                     assumed range. Stream A lane 0 takes its second eye, one
                                     tap longer, and lane 1, 6.96 bits early, its first, so
                                     lane 1 matches at delay 15. Stream B lanes 1 and 4, 5.99
                                     and 5.95 bits late, take their second eye against lane
                                     0's first and match at delay 0. Every word read during
                                     and after the calibration equals the lane settings'
                                     word, and the sweep that follows matches the model on
                                     both streams (design review CR-1).
T-S40 cal_results_eyes               The engine cycles from the load of a calibration to      exists
                                     calibrated, in each stream's own clock, equal the count
                                     of its steps for the lane settings (63,802 and 63,546 at
                                     the testbench's CAL_DWELL of 8) and stay within the
                                     bound of 69,495 for that dwell.
T-S41 cal_results_stops              A request for stream A written 40 ns after clock A       exists
                                     stops, before the loss is seen, is performed without a
                                     count and dropped. The host's check of Sweep Detector
                                     Interface, section 4.9, finds calibrated_a still set
                                     once ready_a is back and WRITES_REFUSED unchanged, so
                                     the request is lost, and the repeated request is found
                                     taken. The words and calibrated_a are kept through the
                                     lost request (design review CR-2).
T-S42 cal_results_stops              Reads of the result block as clock A stops (the last     exists
                                     values), during the stop (stream A zero, stream B
                                     kept), right after the release (stream A zero until
                                     rewritten) and 8 us later (the words kept through the
                                     reset outside a calibration).
T-S43 cal_results_stops              Reads of the result block during a 0.5 us clk_bus reset  exists
                                     (answered not ready and repeated), right after it
                                     (words zero until rewritten) and 7 us later (every
                                     word final again).
T-S44 host_calibrate_restart,        Lanes of drawn skews with taps on the eye's edge are     exists
      host_map_edges                 compared with each word that the verdicts of those taps
                                     allow, with every outcome of lane 0, so all 40 and 8
                                     words read are compared.
T-S45 calibration_time_full          One power-on calibration of each stream at the shipped   exists, full
                                     CAL_DWELL of 1024, on lanes with two eyes in one sweep   set, failed
                                     and skews near -7 and +6 bits: the cycles from load to   on a read too
                                     calibrated equal the count for those lanes and stay      late, moved,
                                     within the 2,394,103 cycles of Sweep Detector            not run again
                                     Interface, section 2.2, the words read during the
                                     alignment and after the end equal the lane settings'
                                     words, and a sweep then matches the model.
T-S46 startup_stop_restart,          A 250 ns stop of clock A, then of clock B, that begins   exists
      tb_clock_activity.sv           100 ns after a 1.5 us stop returns and is still in
      (make unit-monitor),           progress when the start-up restarts the edge clock (CI).
      reset_ctrl_tb.sv               Each release must follow a divider release and an edge
      (test_reset_ctrl.py)           clock restart after the last return, words and records
                                     match the model and the resume falls within 10 us. The
                                     monitor testbench runs pauses of 1 to 300 ns at 240 MHz
                                     before and after the probation. One of 44.4 ns or more,
                                     or 33.4 ns with the ideal synchronizer, must raise gap
                                     and the stop flag, one of 11.1 ns or less neither. The
                                     flag rises 49 to 89 ns after the last edge, one cycle
                                     later when the synchronizer is late, and falls 55.6 to
                                     100 ns after the first edge back. A pause of 60 to 80 ns
                                     must not leave a frequency loss after it. A fabric clock
                                     that stops after the probation is a loss within 134 ns,
                                     which ends once settled falls, and before the probation
                                     it is none. With the clock absent at power-on the stop
                                     flag and lost are high, gap is low and no loss event
                                     comes. The reset_ctrl testbench places stops of 10 ns to
                                     1 us every 17.3 ns from the first step of a start-up to
                                     three cycles after its release, across the edge clock's
                                     restart and late in the probation. Every stop of 45 ns
                                     or more sends the sequencer to HELD within 100 ns of the
                                     last edge plus one cycle, HELD starts no start-up before
                                     the return, a given release is withdrawn within three
                                     cycles, a whole start-up follows the return, and
                                     CLOCK_LOSSES and RESTARTS count two losses and one
                                     restart, or two when a release came before the pause.
                                     Stops of 10 ns are never seen.
T-S47 host_calibrate_fallback_a,     With CAL_DWELL 8 each stream passes its power-on         exists
      host_calibrate_fallback_b,     calibration, and the host then requests a calibration,
      host_calibrate_fallback_hold,  which a 3 us clock stop cuts short about 32 us later
      host_calibrate_stop,           (stream A in host_calibrate_fallback_a, stream B in
      host_calibrate_hold,           host_calibrate_fallback_b). calibrated must rise exactly
      tb_capture.sv (T-U4 cases)     418 cycles after the capture's reset copy falls, 419
                                     after the logged release, cal_fallback must rise before
                                     the release and stay set, and capture must resume within
                                     10 us of the clock's return and not before the return
                                     has ended. The DELAYF settings at payload start, the
                                     result words read after the return, the samples after
                                     the resume and the records, table and beam-select of the
                                     sweep that follows must equal the power-on result and
                                     the model bit for bit. In host_calibrate_fallback_b a
                                     second stop comes about 1 us into the return, so the
                                     return runs again from the last release, and the 16
                                     words of stream B must read zero 2.4 us into it. After
                                     the sweep a second request is cut short 0.3 us later by
                                     a 0.5 us stop, the host's read at 2.4 us shows
                                     cal_fallback without calibrated, and step 3 of Sweep
                                     Detector Interface, section 4.9, takes it as taken. A
                                     third request during that return wins, clears
                                     cal_fallback and leaves calibrated low.
                                     host_calibrate_fallback_hold cuts the requests short
                                     with 3 us SOFT_RESET holds, with a 1 us stop of clock A
                                     inside the hold of A, and capture must resume within 4.4
                                     us (A) and 3.8 us (B) of the write that lifts each hold.
                                     Every scenario ends with a request that the host's check
                                     must find taken. host_calibrate_stop and
                                     host_calibrate_hold now expect the same return, which
                                     replaces the restart rule of T-S29 after an earlier
                                     pass. The unit cases must take exactly 418 cycles for
                                     every return, resume 8 cycles after it, leave every lane
                                     at the tap and delay of the last pass with its words,
                                     pass the pins' samples bit for bit, and never raise MOVE
                                     within 3 cycles of LOADN: fallback_taps (the first
                                     return after power-on, from a stop that cuts a MOVE
                                     pulse), fallback_cut (a hold 2 cycles after the request,
                                     a stop once lane 2 is aligned, a second cut 100 cycles
                                     into a return), fallback_request (a request after a
                                     return passes and clears cal_fallback, a request during
                                     a return wins), fallback_after_failure (a request after
                                     a failed one, cut short, returns to the pass before it,
                                     in place of reset_mid_calibration) and no_pass_restart
                                     (a power-on calibration and a request after a failed
                                     power-on calibration, each cut short, start again from
                                     lane 0 with cal_fallback 0). The checks fail on a return
                                     expected one cycle shorter, on a resume before the
                                     return has ended, on a hold resume limit of 4.3 us for
                                     A, on a host rule that repeats a request showing
                                     cal_fallback, on STATUS bit 17 expected 0 after the
                                     return, on a result word one tap off and on the pass's
                                     words expected from the release of a return. The planted
                                     faults return_short_slot and request_keeps_fallback must
                                     fail the unit testbench.
T-S48 on_time_b_long_full,           Frames on time at the pins with the frame start stepped  exists, full
      on_time_b_short_full           across one clk_a cycle in 32 steps, clock B's edges just
                                     after and just before clock A's, and pair 0 of each
                                     stream 0.2 ns early or late against its clock. Every
                                     detection of an on-time frame must read an offset of -1
                                     to +2 on stream A and -6 to +1 on stream B
                                     (offset_range, Sweep Detector Specification, section
                                     10.2). The check fails on a range one sample narrower at
                                     either end.
T-S49 wander_b_full                  Clock B wanders 45 ns either way against clock A over    exists, full
                                     500 us. The B crossing follows the wander, slips and
                                     recentres, and every record, table entry and beam-select
                                     entry must equal the model. The checker does not test
                                     where the slips come, which were compared with Sweep
                                     Detector Specification, section 4.5, from the run's
                                     logs.
T-S50 sweep_start_after_last_full    The next sweep's start rises 15 ns after the frame start exists, full
                                     that fills a slot count of 2 and is seen one clk_sys     set
                                     cycle after it. SLOT_COUNT 1 is written for the next
                                     sweep during the first. Both sweeps complete with their
                                     records, table entries, ranks and pushes equal to the
                                     model and within 1 us, are handed over in turn and read
                                     equal to the model, HOST_SWEEP gives slot counts 2 and
                                     1, and SWEEPS_ABORTED and FRAMES_EXTRA do not change
                                     (Sweep Detector Data Formats and Arithmetic, section 5,
                                     Sweep Detector Interface, section 5). The one-cycle
                                     spacing holds for the testbench's clk_sys phase, and
                                     T-U14 steps the phase across the period. A scheduler
                                     whose sweep start acts one cycle ahead of its frame
                                     start aborts the first sweep and fails the run.
T-S51 sweep_start_with_frame_full    A sweep start and a frame start (sector 0x67) at the     exists, full
                                     same instant 1 us after a complete two-slot sweep, then  set
                                     frame starts 1 and 2 us later. The frame start with the
                                     sweep start takes no slot, entries 0 and 1 hold the
                                     later two sectors, the push is ranked from them,
                                     FRAMES_EXTRA rises by one and SWEEPS_ABORTED does not
                                     change (Sweep Detector Specification, section 5.3). The
                                     checker gives no slot to a frame start within 1 ns of a
                                     sweep start at the pins unless it completes the active
                                     sweep. A scheduler whose sweep start acts one cycle
                                     ahead of its frame start puts sector 0x67 in entry 0 and
                                     fails the run.
T-S52 sweep_start_with_last_full     Three sweeps with slot counts 2, 2 and 1. The second     exists, full
                                     sweep's start rises at the same instant as the frame     set
                                     start that completes the first, and the third sweep's
                                     start 5 ns after the one that completes the second, with
                                     SLOT_COUNT 1 written during the second sweep. Both pairs
                                     of edges are seen in the same clk_sys cycle at the
                                     testbench's clk_sys phase, about 3 ns from either clock
                                     edge. Every sweep completes with its records, table
                                     entries, ranks and pushes equal to the model and within
                                     1 us, is handed over in turn and read equal to the
                                     model, HOST_SWEEP gives slot counts 2, 2 and 1, and
                                     SWEEPS_ABORTED and FRAMES_EXTRA do not change (Sweep
                                     Detector Data Formats and Arithmetic, sections 5 and 6).
                                     The checker lets a frame start within 1 ns of a sweep
                                     start fill the last slot of the active sweep ahead of
                                     it. A scheduler that takes a sweep start seen with the
                                     completing frame start alone aborts the first two sweeps
                                     and fails the run.
===== ============================== ======================================================== =============

4 Resets
========

Each reset is tested alone, in mid-traffic, and with an access in the first cycle after it ends,
at every port behind it. The tests that cover each case are given in the following table.

========== ======================== ================= =======================================
Reset      Alone                    In mid-traffic    Access in the first cycle after release
========== ======================== ================= =======================================
power-on   T-S1 (every run)         host_power_on     host_power_on, T-R5 (no X after reset)
clk_a      T-U1, T-U2, T-U4         reset_a (T-S11)   T-U1, T-U2, reset_a (T-S11),
                                                      release_frame_start (T-S26)
clk_b      T-U4, T-U12              reset_b (T-S11)   T-U12
clk_sys    T-U1, T-U2, T-U6, T-U8   reset_sys (T-S11) T-U1, T-U2, T-U6 after-reset, reset_sys
                                                      (T-S11)
clk_bus    T-U7, T-U9, host_resets  reset_bus (T-S11) T-U9, host_resets
                                    T-U7, T-U9,
                                    host_resets
SCK (CS_n) T-U9                     T-U9,             T-U9, host_transfers
                                    host_transfers
========== ======================== ================= =======================================

reset_bus shows that a ``clk_bus`` reset leaves records, tables and beam-select alone, and
host_resets that the host port refuses transfers while ``clk_bus`` is in reset. Registers owned by
``clk_sys`` and ``clk_a`` read zero for up to about 550 ns after a ``clk_bus`` reset ends, until
their snapshots are fresh again, and a read whose address completes just before the release is
answered, because the target decides at the last dummy cycle.

5 Protocol Models
=================

The Murphi models of *Sweep Detector Specification*, section 12, are given in the following table.
They run outside CI, and each run is limited to five minutes.

===== ================================ ====================================================== ==============
ID    Test                             What it shows                                          State
===== ================================ ====================================================== ==============
T-X1  make model                       Ownership with and without the snippet store, and the  exists, no
                                       window pipeline with a clk_a and a clk_sys reset, find error (commit
                                       no error, and two planted bugs are reported (about     81cc40b)
                                       3 minutes in all).
T-X2  make model-rtl                   Each of the 10 earlier rules (MC-1 to MC-10) still     exists, all
                                       fails with its violation.                              reported
===== ================================ ====================================================== ==============

6 Flow Checks
=============

The flow checks run on the synthesized and routed design. They are given in the following table.

===== ================================ ======================================================== ==============
ID    Test                             What it shows                                            State
===== ================================ ======================================================== ==============
T-F1  Lint (make lint)                 Every RTL module lints in Verilator with -Wall, and the  exists
                                       whole design elaborates in Icarus (-g2012) and Yosys
                                       read_slang.
T-F2  Synthesis (make synth,           synth_ecp5 of the whole design and its cell counts, to   exists, count
      scripts/synth_report.py)         be held against the LUT, EBR and MULT18X18D figures of   limits planned
                                       the specification's section 10.6 (DR-12).
T-F3  Place and route (make pnr,       nextpnr on the committed seed and three others, every    exists
      make full,                       clock and hold met on the committed seed and at least
      scripts/pnr_report.py)           one other, all four reported, no allow-fail or
                                       allow-unconstrained option. nextpnr writes a hold
                                       section only when it finds a violation, so the report
                                       fails on that section and also on a log without the
                                       critical path reports that show the check ran.
T-F4  Pins (scripts/pinout.py,         The committed constraint file matches the pin plan from  exists
      tests/flow/test_pinout.py)       the device database, broken copies fail, and every
                                       netlist port must be placed.
T-F5  Clock crossings                  Every path between two clock domains in the routed       exists
      (scripts/check_crossings.py,     timing report belongs to a row of the specification's
      tests/flow/                      crossing table and meets its bound. A missing report
      test_check_crossings.py)         section, an unknown crossing and a built row without a
                                       path fail. A reset synchronizer of clk_a, clk_b or
                                       clk_bus must be driven by its request flop, so a LUT on
                                       a C7 route fails as an unknown crossing.
T-F6  I/O timing                       Every budget of the specification's section 10.9, with   exists
      (scripts/io_budget.py,           its figures read by symbol from the specification's
      tests/flow/test_io_budget.py,    tables and EYE_MIN_TAPS from sweep_pkg. The beam-select
      tests/flow/test_qspi_pads.py)    registers must be in their I/O cells. Every QSPI,
                                       beam-select and radio control pin path is traced in the
                                       routed SDF. A negative margin, a missing, sourceless or
                                       unparsed figure, a missing SDF, a path it cannot trace
                                       and a worst pin path of the report that it does not
                                       match fail, and so does an acceptance of 4 taps (DR-29,
                                       DR-30). Every timing database figure is compared with
                                       the installed Project Trellis database, and a figure
                                       that differs, a missing arc or database and another
                                       speed grade fail (DR-53).
T-F7  Pack (make pack, make bit)       The design packs for the device and ecppack writes a     exists
                                       bitstream, which is not committed.
T-F8  I/O primitive models             The project's behavioural models of the ECP5 I/O         exists
      (tests/flow/test_ecp5_models.py, primitives behave as the testbench assumes.
      ecp5_models_tb.sv)
T-F9  Flow scripts                     The report script passes a good run and fails on a       exists
      (tests/flow/test_pnr_report.py)  truncated report or log, a report without Fmax, an
                                       ignored constraint, a clock without paths, a missing
                                       picture, a hold violation reported as an error or a
                                       warning, and a log without the critical path reports.
T-F10 Store, chain and quad-SPI        Every DP16KD of u_snip_a lies in columns 0 to 37 and     exists
      floorplan (scripts/floorplan.py, every one of u_snip_b in columns 87 to 125, with at
      scripts/placement_dump.py,       least 58 each, and every MULT18X18D of receive chain A
      scripts/check_floorplan.py,      lies in columns 63 or less and of chain B in 69 or more,
      scripts/io_budget.py,            with 66 each, or the place-and-route stage fails. The
      tests/flow/                      check passes both sides and fails on a store in the
      test_check_floorplan.py,         middle or on the wrong side, a chain multiplier on the
      tests/flow/                      wrong side, too few blocks or multipliers, a missing
      test_qspi_floorplan.py,          store, an old three-field line, an unparsed line and a
      tests/cases/qspi_routed.sdf)     missing file. Every logic cell on a path of the routed
                                       SDF from CS_n or IO[3:0] to an SCK register input, in
                                       u_qspi or not, lies in the quad-SPI region beside bank 4
                                       or within two tiles of it, the allowance of the
                                       specification's section 10.10.1, or the stage fails. On
                                       the routed case, the LUT outside u_qspi and the CS_n
                                       register pass two tiles left of or above the region and
                                       fail three tiles out. Beyond a corner the columns and
                                       rows add: the LUT passes one tile left and one above
                                       and fails two left and one above, one left and two
                                       above, and three left and above. A distributed RAM
                                       cell, a register behind a global buffer and a cell
                                       whose SDF name is escaped fail three tiles out, and the
                                       escaped
                                       cell is found in the placement dump. Cells of u_qspi
                                       behind an SCK register or on the path to a clk_bus
                                       register are not held. They pass ten tiles out, counted
                                       with the farthest one's distance. I/O cells and global
                                       buffers on the pin paths are not held. The check fails
                                       without the SDF, the log or the constraint file, on a
                                       malformed SDF delay line, a pin missing from the
                                       constraint file or the log, a path into a cell input
                                       without an arc, a pin that reaches no SCK register, a
                                       trace with no cell on it and a traced cell missing from
                                       the placement dump, and on an SDF line that is neither
                                       a delay entry it reads nor part of the file's frame
                                       (stray text or a PORT delay).
T-F11 Synthesis checks                 make synth fails when a CHECK pass of the synthesis log  exists
      (scripts/synth_report.py,        reports a problem, such as a register assigned from two
      tests/flow/                      processes, and when the log has no CHECK pass or a pass
      test_synth_report.py)            without its count (DR-37).
T-F12 Worst endpoints                  Every register-to-register path of the routed SDF is     exists
      (scripts/endpoint_report.py,     timed, and the worst endpoints of each clock are listed
      tests/flow/                      with their start, route and logic delay. The stage fails
      test_endpoint_report.py)         unless the worst path of each clock equals nextpnr's
                                       critical path and Fmax and every endpoint arrival equals
                                       the report's net timings. The test fails a changed
                                       critical path, Fmax or arrival, missing net timings, an
                                       unknown clock, an unparsed SDF line, a missing SDF, a
                                       combinational loop and a clock from the fabric, and
                                       agrees with nextpnr on the routed flow probe.
T-F13 Register copies                  make synth counts the distinct flops behind every group  exists
      (scripts/check_copies.py,        of kept register copies in scripts/register_copies.txt
      tests/flow/                      and fails before packing on a group with no register,
      test_check_copies.py)            fewer or more flops than listed, or a flop shared by
                                       two groups. On a case synthesized in the test it passes
                                       two kept copies and fails on two copies without keep
                                       and on two kept bits of one process, which synthesis
                                       merges, and on unparsed lines, an empty list and a
                                       missing or broken netlist.
===== ================================ ======================================================== ==============

7 Planted Faults
================

CI must show that its checks catch real faults. The checks are given in the following table.

==== ================================ ====================================================== =======
ID   Test                             What it shows                                          State
==== ================================ ====================================================== =======
T-P1 Planted faults (make faults,     CI draws faults from a fixed list of operators into    exists
     scripts/plant_faults.py,         copies of the design and flow, from a table committed
     tests/faults/table.csv)          before the run, and fails unless its checks catch each
                                      one. A draw can be restricted to lines of one file. A
                                      run on commit 76e6ca1 caught all 26 active faults, two
                                      of them in the constraints and flow settings, in 463 s
                                      with 3 jobs. F024 to F033, F035 to F039 and F041 cover
                                      the calibration result copy, the capture's lane result
                                      word, step requests and return, the window unit's
                                      registered candidates and the start-up pause rule.
                                      F002 is shown equivalent (F007), F008 retired (F009),
                                      and F015, F016, F023 and F020 equivalent (F017, F018,
                                      F034, F040).
T-P2 Planted protocol bugs            A hand-over that keeps the write buffer and a          exists
     (make model)                     receiver that stops copying its toggle while blocked
                                      are each reported by the models.
==== ================================ ====================================================== =======

The fault table lists each fault's file, line and operator. A row leaves it only when the fault
does not build or its line is deleted, and a fault shown to be equivalent stays listed while
another is drawn.

8 Full-Size Runs
================

The full-size runs are needed for a release from a clean checkout. They are given in the
following table.

==== ============================= ======================================================== ============
ID   Test                          What it shows                                            State
==== ============================= ======================================================== ============
T-R1 dr1_full, dr2_full, dr4_full, Sweeps of 128 frames 1 us apart through the whole image  exists,
     dr11_full (make tb-full)      in Verilator, with B late and missing the last frame and dr2_full
                                   two sweeps back to back: per-frame records in the table  expected to
                                   before the next detection and the eighth strobe within 1 fail
                                   us of the last chip.
T-R2 140-slot build                The image with SLOTS_MAX = 140 placed and routed on      exists, pass
                                   seeds 1 to 4, and the full-length 140-slot scenarios     (release
                                   dr11_140_full, host_readout_140_full,                    1.2)
                                   host_handover_140_full, stop_140_full,
                                   sweep_lengths_full, one_slot_after_140_full and
                                   one_slot_after_140_held_full in the full set.
T-R3 Coverage                      The testbench covers at least 90% of the RTL's lines.    exists,
                                                                                            96.8%
T-R4 Gate-level smoke              basic_140 and host_readout_140 run on the synthesized    exists, pass
                                   netlist, which is synthesized with the shipped
                                   slot-count reset of 140. Each reads SLOT_COUNT at 140
                                   and writes 8 before its first sweep, and
                                   host_readout_140 reads the registers, the table and both
                                   snippet stores over the quad-SPI port, every byte
                                   checked against the model (make tb-gate). At release
                                   1.0, basic and host_readout took 3.0 min for both runs
                                   after a 1.5 min synthesis and a 16 min Verilator build.
T-R5 Four-state run                A short Icarus run shows no unknown control output after exists, pass
                                   reset, with both forwarded clocks (tb-fourstate) and     (all three,
                                   with clock A or clock B absent from power-on             commit ee43084)
                                   (tb-fourstate-no-a, tb-fourstate-no-b, DR-25). The
                                   check also fails on an output port of the top level
                                   that the run does not check.
T-R6 Place and route, four seeds   make full places and routes seeds 1 to 4 side by side    exists, every
                                   and compares them (T-F3).                                clock met on
                                                                                            all four
==== ============================= ======================================================== ============

The last full-length run (record release-1.2-2026-12-22, commit ee43084) passed every scenario
of the full set but dr2_full, which failed as expected (DR-2), and startup_stops_a_full and
startup_stops_b_full, which failed as expected on the one stop of section 9.4 of the
specification, and the 40 scenarios of the ci set passed in its coverage run but dr2_alternating,
also an expected failure. Since the clock monitor counts the forwarded clock (DR-52), startup_stops_a_full and
startup_stops_b_full pass (record startup-2026-12-23-stop-at-restart).
