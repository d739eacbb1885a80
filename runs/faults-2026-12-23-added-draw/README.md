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

## 4 Not Run

The whole tb_capture passed on seeds 1 to 3 (3.5 to 4.0 min each). The host unit test passed its three seeds,
and run_detector_test.py seeds 1 to 3 and --stress. No row was drawn over the lines of the return
in the IDLE state (248 to 258) or its tap shift (221 to 230), which the draw did not pick.
