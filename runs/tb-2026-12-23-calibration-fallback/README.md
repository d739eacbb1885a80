# Calibration Fallback Tests, 2026-12-23

## 1 Cause

The capture now returns every lane to its last passing calibration when a reset of the stream's
domain cuts short a calibration that the host requested (*Sweep Detector Interface*, section 2.4,
*Sweep Detector Specification*, section 9.5). The RTL had been built and synthesized without a
test of the return. Three tests still expected the old restart from lane 0 after an earlier pass:
host_calibrate_stop, host_calibrate_hold and the unit case reset_mid_calibration. On the merged
RTL the unit case failed as follows, with lane 0 dead for the cut calibration.

    ERROR 4390876514: reset_mid_calibration: outcome 435 cycles after the release
    ERROR 4390876514: reset_mid_calibration: dead lane 0 did not give cal_error
    ERROR 4390947336: reset_mid_calibration: lane 1 align_done 1 aligned 1 delay 7, expected 0 0 7

The two scenarios were not run in their old form on the merged RTL.

## 2 Method

The tests were written from the interface and the specification. rtl/ was not changed.

In the capture's unit testbench every return is checked against the pass saved before the
request. calibrated must rise exactly 418 cycles after the capture's reset copy falls and valid 8
cycles after that, cal_fallback must be set at the release, the words must read zero during the
return, and every lane must end at the tap, whole-bit delay and word of the saved pass. The pins
carry sample words from the release on, since the return needs no training, and the output must
follow them bit for bit. A monitor fails any MOVE rise within 3 cycles of the rise of LOADN. The
cases are given in the following table.

| Case                   | What it does |
|------------------------|--------------|
| fallback_taps          | The first return after power-on. The request is cut by a clock stop on a MOVE rise in the sweep of lane 3, so a MOVE pulse is cut |
| fallback_cut           | A hold two cycles after the request, a stop once lane 2 is aligned, and a second cut 100 cycles into a return |
| fallback_request       | A request after a return passes and clears cal_fallback. A request 200 cycles into a return loads setting 0 and passes |
| fallback_after_failure | A pass, a failed request (dead lane 5), then a request cut during the sweep of lane 4, which returns to the first pass. It replaces reset_mid_calibration |
| no_pass_restart        | A power-on calibration and a request after the failed power-on calibration, each cut in the sweep of lane 4 with lane 0 dead, start again from lane 0 and end in cal_error after their whole time, with cal_fallback 0 |

The top-level checker predicts the return wherever a calibration has passed since the last board
reset. The changes are the following:

- calibration_resets takes calibrated 419 logged cycles after the last release of the domain (the
  418 of the return and the capture's reset register), cal_fallback rising before the release
  and held until a request, and for a request that overtakes a return, the fall of cal_fallback
  within 1 us with calibrated kept low.
- check_resume applies the 10 us limit to a stop during a requested calibration after a pass and
  fails a resume before the 418 cycles after the release. hold_resume times the resume from the
  eighth data nibble of the write that lifts a hold.
- The result words read zero from the release to the end of a return and then the pass's words,
  judged with the 1.70 us of interface section 2.4.
- STATUS bits 16 and 17 are compared on every read with the logged cal_fallback, and bits 18 to
  31 must read zero.
- The host's request check follows step 3 of interface section 4.9, so a read that shows
  cal_fallback finds the request taken.
- The training before a request may sit at another sample offset after a reset of stream B's
  domain, and is searched for within 256 samples.

The scenarios are given in the following table. Each uses the lanes of cal_results_pass, so every
result word is compared.

| Scenario                     | What it sets up |
|------------------------------|-----------------|
| host_calibrate_fallback_a    | A request for stream A cut by a 3 us stop of clock A 32 us later, 12 us before the training ends. A sweep of 8 frames after the return, then a request that the host's check must find taken |
| host_calibrate_fallback_b    | The same for stream B, with a second stop 1 us into the return and a read of stream B's 16 words 2.4 us into the return after it. After the sweep a request cut 0.3 us later by a 0.5 us stop, read at 2.4 us, and a third request during the return that follows |
| host_calibrate_fallback_hold | Requests for both streams cut by 3 us SOFT_RESET holds, with a 1 us stop of clock A inside the hold of A, and a request of both after the sweep |
| host_calibrate_stop          | Rewritten for the return, with STATUS bits 16 and 17 expected 0 before and 1 after |
| host_calibrate_hold          | Rewritten for the return in the same way |

Tool: Verilator 5.046, `CAL_DWELL` 16 in the unit testbench and 8 in the top-level model. The
runs were

    make -C tests/unit/capture SEEDS=3
    the two new rows of tests/unit/capture/planted.sh, seed 1 each
    make TB_BUILD_JOBS=1 build/tb/obj_s8/Vtb
    python3 tb/run.py --jobs 1 host_calibrate_fallback_a host_calibrate_fallback_b host_calibrate_fallback_hold
    python3 tb/run.py --jobs 1 host_calibrate_fallback_b host_calibrate_stop host_calibrate_hold
    python3 tb/run.py --set ci --jobs 1 <first 22 ci scenarios>
    python3 tb/run.py --set ci --jobs 1 <last 23 ci scenarios>

with calibration_time_full running beside them.

## 3 Results

The resume and return figures of the scenarios are given in the following table, with the
simulation times of the ci run. Both clocks run near 120 MHz.

| Scenario                     | Stream | Cut           | Release to calibrated | Resume                          | Words compared | Simulation time |
|------------------------------|--------|---------------|-----------------------|---------------------------------|---------------:|----------------:|
| host_calibrate_fallback_a    | A      | 3 us stop     | 419.0 cycles          | 4,262 ns after the return       | 32 of 32       | 121.3 s         |
| host_calibrate_fallback_b    | B      | two stops     | 419.0 cycles          | 4,341 ns after the last return  | 48 of 48       | 133.3 s         |
| host_calibrate_fallback_hold | A      | hold and stop | 419.0 cycles          | 4,308 ns after the lift (4.4 us)| 32 of 32       | 121.5 s         |
| host_calibrate_fallback_hold | B      | hold          | 419.0 cycles          | 3,767 ns after the lift (3.8 us)|                |                 |
| host_calibrate_stop          | A, B   | stops         | 419.0 and 418.9       | 4,261 and 4,336 ns              | not read       | 100.6 s         |
| host_calibrate_hold          | A, B   | holds         | 419.0 and 419.1       | not timed                       | not read       | 97.3 s          |

The tests before and after the change are given in the following table.

| Test                          | On the merged RTL before | After |
|-------------------------------|--------------------------|-------|
| reset_mid_calibration         | fails (outcome 435 cycles after the release) | replaced by fallback_after_failure, passes |
| host_calibrate_stop           | not run                  | passes |
| host_calibrate_hold           | not run                  | passes |
| tb_capture.sv, seeds 1 to 3   | fails in reset_mid_calibration | 3 of 3 pass (876 s in all) |
| ci set, 45 scenarios          | not run                  | 44 pass, dr2_alternating an expected failure (1,681.0 and 1,538.3 s for the two halves, one process each) |

Some lines of the check logs follow.

    host_calibrate_fallback_a: stream A calibration with a stop: requested at 656.180 us, stop at 688.100 us after 31.808 us of calibration, last release at 691.7952 us, calibrated 419.0 cycles later, returned to the earlier pass
    host_calibrate_fallback_a: stream A: capture resumed to the last pass 4262 ns after the clock returned at 691.100 us
    host_calibrate_fallback_b: calibrate again: again poll 2430 ns after CS_n rose reads STATUS 0x2142f, WRITES_REFUSED +0, so the host takes the request as taken
    host_calibrate_fallback_b: stream B calibration with a stop: the request at 764.7000 us won over the return, cal_fallback fell at 764.7983 us and calibrated stays 0
    tb_capture seed 1: fallback_taps: calibrated 418 cycles after the release, valid 8 after that

The first runs failed on the testbench, not on the RTL. host_calibrate_fallback_a first stopped
clock A 2 us before the end of training, so the payload started during the return and the DELAYF
settings logged at payload start were those of the return in progress. The stop was moved 10 us
earlier. The same run showed that the checker still took STATUS bits 16 and 17 as bits that read
zero, and its mask now covers bits 18 to 31 only. The first host_calibrate_fallback_b ran its clocks at -20 ppm with 150 ppm of
wander, which left 7 lanes of stream B with taps on the eye's edge, and the checker found no
calibration started by the third request, because calibrated was already low during the return.
The clocks of cal_results_pass were taken, and a request during a return is now seen in the fall
of cal_fallback.

host_calibrate_fallback_b was run once more after the read during its return was added, and
passed with 48 of 48 words compared, 16 of them zero. Its first form of that read came 0.5 us
after the release, inside the 2 us in which a released stream may read zero anyway, and passed
also with a checker that expected the pass's words from the release on. The read was moved to
2.4 us after the release, where that checker fails.

In host_calibrate_fallback_a the 31,336 samples of stream A from the resume to the last request
and all 16 records of the sweep equal the sent stream and the model. In
host_calibrate_fallback_b the training before the first request follows the sent one 11 samples
away from the offset after the returns, since stream B's crossing fills again after each reset
of its domain.

## 4 Checks failing on bad inputs

Each check was run once on a wrong expectation, and failed. The unit cases were run together in
one copy of the testbench with one wrong expectation each. The top-level rows were run with
tb/check.py on copies of the runs above. The results are given in the following table.

| Wrong expectation                                         | Result |
|-----------------------------------------------------------|--------|
| fallback_taps: lane 15 one tap higher than the pass       | `fallback_taps: lane 15 at tap 94 delay 3, the pass left 94 and 3` |
| fallback_cut: the return after a second cut in 417 cycles | `fallback_cut return: return took 418 cycles, not 418` (the message prints the constant, the compare used 417) |
| fallback_request: cal_fallback kept by a request          | `fallback_request after: cal_fallback cleared` |
| fallback_after_failure: cal_error kept by the return      | `fallback_after_failure: cal_error cleared by the return` |
| no_pass_restart: cal_fallback set without a pass          | `no_pass_restart power-on: cal_error 1 calibrated 0 cal_fallback 0 with lane 0 dead`, and the same for the request |
| a return of 417 cycles                                    | host_calibrate_fallback_a: `calibrated 419.0 cycles after the last release, the return takes 417 after the capture's reset copy falls` |
| a return of 600 cycles                                    | `stream A: capture resumed 3567 ns after the release, before the 600-cycle return had ended` and a STATUS read of calibrated 1 |
| a hold resume limit of 4.3 us for stream A                | `stream A lift a: capture resumed 4308 ns after the lift, limit 4300 ns` |
| a host rule that repeats a request showing cal_fallback   | host_calibrate_fallback_b: `calibrate again: the host's check finds the request lost, the scenario expects it taken` |
| STATUS bit 17 expected 0 after the return                 | `returned: STATUS 0x20c7f bit 17 is 1, expected 0` |
| every word of stream A lane 3 one higher                  | `words: CAL_A_LANE 3 0xf62314a5 does not fit the calibration ended (read/final: tap 37/38)` |
| the pass's words from the release of a return on          | host_calibrate_fallback_b: `returning: CAL_B_LANE 0 0x00000000 does not fit the calibration ended`, and the same for every lane |

The two planted faults added to tests/unit/capture/planted.sh were run with seed 1 on a copy
of rtl/capture.sv each, and the testbench caught both, as the following lines show.

    return_short_slot: caught (ERROR 823264090: fallback_taps: return took 415 cycles, not 418)
    request_keeps_fallback: caught (ERROR 848876658: cal_start left valid, calibrated, cal_error or cal_fallback set)

The same short return was built into a top-level model outside the repository
(`TB_BUILD=/tmp/tp`, rtl/capture.sv replaced by the copy) and host_calibrate_fallback_a failed
on it with one failure.

    FAIL stream A calibration with a stop: calibrated 416.0 cycles after the last release, the return takes 418 after the capture's reset copy falls

The resume check did not fail on it, because the shortened return still resumes more than 418
cycles after the release once the 8 cycles of the refill are added. Only the cycle count of the
return catches a return one slot short at the top level.

## 5 Not checked

No case showed the RTL disagreeing with the interface or the specification, so no test is an
expected failure. Only host_calibrate_fallback_b reads result words during a return, 16 words once,
and no hold falls inside a return at the top level. The last request of each scenario runs without training, so at the top level a request
after a return is seen taken but not passed, which fallback_request covers in the unit
testbench. A reset in the cycle a return ends, a request in that cycle, a reset in FINISH and a
`clk_sys` or `clk_bus` reset during a return were not run. The lead slot of 3 cycles is checked
against the project's DELAYF model only, and whether the device needs longer between LOADN and
MOVE is still open. The return at 112 MHz, a clock that ran off its frequency during a requested
calibration and the power-on calibration cut by a clock stop at the top level were not run. The
planted-fault run of CI (`make faults`), the gate-level, four-state and coverage runs were not
repeated on the merged RTL.
