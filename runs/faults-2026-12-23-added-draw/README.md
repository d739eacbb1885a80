# Planted Faults over the Calibration Copy, Capture and Window Unit, 2026-12-23

## 1 Cause

The fault table was last drawn before the calibration result copy (rtl/host_calibration.sv), the
capture's lane result word, its step-request handling and its return to the last passing
calibration, and the registered candidates of the window unit were written. No planted fault
reached that code. host_calibration.sv was not open to the draw and had no unit check of its own,
and a draw could not be aimed at lines of a file. The capture's check, tb_capture, also failed on
the unplanted design once the return was merged, because its reset_mid_calibration case still
expected the restart:

    ERROR 4390876514: reset_mid_calibration: outcome 435 cycles after the release
    ERROR 4390876514: reset_mid_calibration: dead lane 0 did not give cal_error

## 2 Change

`plant_faults.py draw --lines A-B,C` restricts a draw to lines of one file and writes the range
into the row's `drawn` column. host_calibration.sv joins the draw with the check
`make -C tests/unit/host run-calibration`, a new testbench (tb_host_calibration.sv) that drives
the capture's result port and compares every clk_bus read with the capture's word, within the
1.70 us change limit of *Sweep Detector Specification*, section 8.4, and with zeros during a clear
and in the first cycle after a clk_bus, stream or combined reset. It failed on seven hand-made
edits of the file before any draw.

tb_capture.sv now checks the return of *Sweep Detector Interface*, section 2.4, in the case
fallback: a request cut by rst during lane 4, calibrated exactly 418 cycles after the reset copy
falls, valid 8 cycles later, the first MOVE 3 cycles after LOADN, every DELAYF tap, whole-bit
delay and result word as saved, and cal_fallback kept through a later rst. The restart is kept in
no_pass_restart, after a power-on of the capture, and every request must clear cal_fallback. The
planted faults run a subset of cases (`+cases=rst,clock_stop,dead_lane,fallback,step_request
+step_lanes=1 +stop_on_error`) in 98 s, against 240 s for the whole testbench.

F033 passed the receive core test on the first run, because no scenario filled a window queue.
run_detector_test.py now adds a burst slot of four windows 16 cycles apart with a frame in the
oldest, and checks that both streams' detections are made with all four open and that the oldest
owns them. F033 then fails on both streams:

    FAIL: stream 0: records differ
    FAIL: stream 0: unassigned count 24 != 23

F023 moves the unused net from src_word[15] to src_word[14]. That net drives nothing, so the fault
is equivalent (F034), and F035 was drawn in its place.

## 3 Runs

The rows were drawn and committed before any run (commits 7dd8984 and f6f0204):

    plant_faults.py draw --seed 20261226 --count 3 --file rtl/host_calibration.sv --lines 1-81
    plant_faults.py draw --seed 20261226 --count 2 --file rtl/capture.sv --lines 529-567
    plant_faults.py draw --seed 20261226 --count 2 --file rtl/capture.sv --lines 477-488
    plant_faults.py draw --seed 20261226 --count 2 --file rtl/capture.sv \
        --lines 221-230,248-258,429-472,490-495
    plant_faults.py draw --seed 20261226 --count 2 --file rtl/window_unit.sv --lines 259-290
    plant_faults.py draw --seed 20261227 --count 1 --file rtl/host_calibration.sv --lines 1-81

The drawn rows and the first error of each run are given in the following table.

| ID   | Line                          | Fault                                  | Check              | First error                                      |
|------|-------------------------------|----------------------------------------|--------------------|--------------------------------------------------|
| F023 | host_calibration.sv 79        | unused = src_word[14]                  | run-calibration    | none, equivalent (F034)                          |
| F024 | host_calibration.sv 35        | lane counter held at 0 out of reset    | run-calibration    | lane 2 reads 0 after power-on                    |
| F025 | host_calibration.sv 75        | reserved bit 15 reads 1                | run-calibration    | lane 13 word has reserved bit 15 set             |
| F035 | host_calibration.sv 41        | src_valid 0                            | run-calibration    | lane 1 reads 0 after power-on                    |
| F026 | capture.sv 538, result word   | run_first test inverted                | tb_capture subset  | power-on: lane 1 run 75 from 0, expected from 32 |
| F027 | capture.sv 541, result word   | lane_run written outside NEXT_LANE     | tb_capture subset  | power-on: lane 1 run 0 from 0                    |
| F028 | capture.sv 484, step request  | a request sets return_pending          | tb_capture subset  | dead lane 5: lane 0 word 0, done 0               |
| F029 | capture.sv 479, step request  | cal_start or not in reset              | tb_capture subset  | power-on: calibration timed out                  |
| F030 | capture.sv 491, return        | cut only in FINISH                     | tb_capture subset  | fallback: cal_fallback 0 at the cut              |
| F031 | capture.sv 446, return        | step slot ends in two of its 3 cycles  | tb_capture subset  | fallback: calibrated 163 cycles after rst       |
| F032 | window_unit.sv 266            | live or not opened last                | run_detector_test  | stream 1: unassigned count 15 != 16              |
| F033 | window_unit.sv 270            | opened_last for the tail entry         | run_detector_test  | stream 1: unassigned count 17 != 16              |

The whole run, `plant_faults.py run --jobs 3 --budget 1200` on commit f6f0204, ended as follows.
CI runs `make faults` with 6 jobs and the 360 s budget, and that was not run here, because a run
is held to 3 jobs on this machine.

    22 caught, 2 of them in constraints or flow settings, 351 s with 3 jobs

| Run             | Active faults | Checks | Time, 3 jobs |
|-----------------|---------------|--------|--------------|
| before, 224e924 | 11            | 9      | 265 s        |
| after, f6f0204  | 22            | 12     | 351 s        |

## 4 Start-Up Pause Rule

The rewritten start-up of reset_ctrl.sv and clock_activity.sv was merged at 3057e25 and drawn
over at 649abea, two rows over the pause rule and one each over the monitor's stop detector and
fabric clock check:

    plant_faults.py draw --seed 20261228 --count 2 --file rtl/reset_ctrl.sv \
        --lines 138-143,152-170,183-195
    plant_faults.py draw --seed 20261228 --count 1 --file rtl/clock_activity.sv --lines 73-99
    plant_faults.py draw --seed 20261228 --count 1 --file rtl/clock_activity.sv --lines 117-137

F036 (resync not set by a stop while the sequencer is in HELD) passed the reset_ctrl testbench,
which had no stop inside a SOFT_RESET hold. A stop of clock A inside a hold, back before the lift,
must give a whole start-up at the lift (*Sweep Detector Interface*, section 4.7), and the
testbench now checks it:

    FAIL: start-up at the lift after a stop inside a soft reset (0 steps)

The earlier row F020 (QUIET_BITS from $clog2(LIMIT) in place of $clog2(LIMIT + 1)) passed the
monitor test on the new RTL. LIMIT is now 5 and no instance overrides it, so both give 3 bits, and
the fault is equivalent (F040). F041 was drawn over the whole file in its place (seed 20261229).

| ID   | Line                     | Fault                                   | Check            | First error                                        |
|------|--------------------------|-----------------------------------------|------------------|----------------------------------------------------|
| F036 | reset_ctrl.sv 186        | resync not set by a stop in HELD        | test_reset_ctrl  | start-up at the lift after a stop inside a hold    |
| F037 | reset_ctrl.sv 187        | a stop or pause clears resync           | test_reset_ctrl  | restart steps in order after a stop                |
| F038 | clock_activity.sv 83     | quiet cleared while the clock is still  | monitor          | source still 157 ns, lost low                      |
| F039 | clock_activity.sv 127    | fabric quiet count runs only at LIMIT   | monitor          | stopped fabric clock not flagged after probation   |
| F041 | clock_activity.sv 182    | loss event registers held out of reset  | monitor          | rise of lost without loss_event                    |

The whole run on commit 76e6ca1, again with 3 jobs, ended as follows.

    26 caught, 2 of them in constraints or flow settings, 463 s with 3 jobs

| Run              | Active faults | Checks | Time, 3 jobs |
|------------------|---------------|--------|--------------|
| after, 76e6ca1   | 26            | 14     | 463 s        |

## 5 Not Run

The run with 6 jobs that CI makes was not run, so whether `make faults` stays inside its 360 s
budget is not known. With 3 jobs the last run took 463 s, over that budget, on a machine shared
with other runs, so the budget may need raising or the checks shortening. Its longest chains are the sys test (111 s unplanted, 106 s planted) and the
capture subset (117 s unplanted, up to 77 s planted).

The whole tb_capture passed on seeds 1 to 3 (3.5 to 4.0 min each). The host unit test passed its
three seeds, and run_detector_test.py seeds 1 to 3 and --stress. No row was drawn over the lines of the return
in the IDLE state (248 to 258) or its tap shift (221 to 230), which the draw did not pick.
