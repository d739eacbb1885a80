# Calibration Result Block Cases, 2026-12-23

## 1 Cause

The calibration result block (*Sweep Detector Interface*, sections 2.2, 4.9 and 5) had cases
that no top-level scenario reached: tied widest runs, which the testbench's eye model refused, two
eyes in one sweep with skews at the ends of the assumed -7 to +6 bits, a request lost to a clock
stop before the loss is seen, reads of the block across a clock stop and a `clk_bus` reset, and a
calibration at the shipped `CAL_DWELL` of 1024. Lanes of drawn skews with a tap on the eye's edge
were refused too, so 15 of the 40 words read in host_calibrate_restart and 6 of the 8 in
host_map_edges were compared only where they had to be zero.

## 2 Method

The eye model (tb/calibration.py) now keeps the lowest run_start of tied widest runs, as the
interface states. A tap within 2 ps of the eye's edge, plus the slack for clock B's wander, can be
judged either way in simulation, so its lane gets every word that the verdicts of its edge taps
allow, combined with every outcome of lane 0. Settings that leave open whether a calibration
passes are refused. The same model counts the engine's cycles from the state machine of the
capture: 10 for idle, load and finish, `CAL_DWELL` + 17 per tap, 3 per DELAYF step, and 3 + n
dwells per aligned lane for n trials. At 1024 every lane at tap 0 with 16 trials gives the
2,394,103 cycles of the interface.

Three checks were added to the checker:

- calibration_time compares the stream clock cycles from the engine's load to calibrated, taken
  from the control log through the stream's bit timing, with that count and the bound.
- calibration_requests applies the host's steps of interface section 4.9 to the logged reads (STATUS
  from 2 us after the rise of CS_n until the ready bit is set, then WRITES_REFUSED) and compares
  the verdict with the scenario's and with what the stream did. For a request at a stop it also
  requires the eighth data nibble between the clock's stop and its domain's reset.
- A word of the block is judged over the window in which the register bus can fetch it: from the
  address, or 23 words ahead of its first byte at the pins, to its last byte, and for the first 16
  words of a burst no later than 8 `clk_bus` cycles plus one per word after the address.

The last change came from the first run of cal_results_eyes. Its read during the alignment
failed on six stream B words that read done 0 about 2.7 us after stream B's calibration ended,
because the checker judged each word at its pins while the back end had fetched it before the
end. The window had also been widened by 1.3 us at its start on top of each event's own latency,
so a word read in a reset could read the final value unnoticed. Neither was a fault of the RTL.

The scenarios are given in the following table.

| Scenario              | Set  | What it sets up |
|-----------------------|------|-----------------|
| cal_results_eyes      | ci   | Nine lanes with transition zones that leave two eyes of 29 to 43 taps in the sweep, tied on six. Stream A lane 0 takes its second eye, lane 1 at -6.96 bits its first (delay 15). Stream B lane 0 keeps the first of two tied eyes, lanes 1 and 4 at +5.99 and +5.95 bits take their second (delay 0), lanes 2 and 5 near -6.98 bits match at 14. Reads during the sweeps, during the alignment and at the end, an 8-frame sweep after |
| cal_results_stops     | ci   | Reads of the block 50 ns before clock A stops, during a 3 us stop, right after the release and 8 us later, during and right after a 0.5 us `clk_bus` reset and 7 us later. A second stop with a request written 40 ns into it, the host's polls, and a repeated request that is taken |
| calibration_time_full | full | One power-on calibration per stream at `CAL_DWELL` 1024 (model obj_s8_d1024) with 21 ms of training, on the first lane set of cal_results_eyes (two eyes on 18 lanes, tied on 15), reads during the alignment and after the end, an 8-frame sweep after |

Tool: Verilator 5.046. The CI model has `CAL_DWELL` 8, and the new model is built by
`make build/tb/obj_s8_d1024/Vtb`. The runs were

    make TB_BUILD_JOBS=3 build/tb/obj_s8_d1024/Vtb build/tb/obj_s8/Vtb
    python3 tb/run.py --set full --jobs 1 calibration_time_full
    make tb TB_JOBS=2 TB_BUILD_JOBS=3

The full-set run and the ci set ran side by side, three simulations at a time, with other
worktrees' runs on the machine.

## 3 Results

The figures of the calibration cases are given in the following table.

| Figure                                              | cal_results_eyes (`CAL_DWELL` 8) | calibration_time_full (`CAL_DWELL` 1024) |
|-----------------------------------------------------|----------------------------------|------------------------------------------|
| Stream A, load to calibrated, measured and counted  | 63,802 and 63,802 cycles (0.532 ms) | 2,280,469 and 2,280,469 cycles (19.003 ms) |
| Stream B, load to calibrated, measured and counted  | 63,546 and 63,546 cycles (0.530 ms) | 2,259,652 and 2,259,652 cycles (18.830 ms) |
| Bound of the interface at that dwell                | 69,495 cycles                    | 2,394,103 cycles (19.95 ms at 120 MHz) |
| Result words read, equal to the expected word       | 128 of 128                       | 64 of 64, all read after the end |
| DELAYF settings equal to the model at payload start | 32 of 32                         | 32 of 32 |
| Sweep after the calibration                         | 8 detections per stream, table and beam-select equal to the model | 8 detections per stream, 16 records, table and beam-select equal to the model |
| Simulation time                                     | 133.4 s                          | 6,262.8 s |

The clock of both streams runs at 120.003 MHz in these scenarios (25 ppm). Some lines of the
check logs follow.

    cal_results_eyes: aligning: stream A read while calibrating, 16 of 16 lanes swept, 10 aligned
    cal_results_eyes: stream A: calibration of 63,802 cycles (0.532 ms at 120.003 MHz), counted 63,802 for the lane settings, bound 69,495 at CAL_DWELL 8
    cal_results_stops: calibrate lost: written 40 ns after clock A stopped and 43 ns before its domain's reset
    cal_results_stops: calibrate lost: poll lost#2 4320 ns after CS_n rose reads STATUS 0x0a7f, WRITES_REFUSED +0, so the host takes the request as lost
    cal_results_stops: calibrate again: poll again 2370 ns after CS_n rose reads STATUS 0x0a5f, WRITES_REFUSED +0, so the host takes the request as taken

calibration_time_full failed with two failures of the scenario itself, not of the RTL.

    FAIL status running: STATUS 0x87f bit 5 is 1, expected 0
    FAIL status running: STATUS 0x87f bit 6 is 1, expected 0

Its read meant for the alignment was placed 1,400 us before the end of training, 19.6 ms after
the engines loaded, while the lanes of the scenario end stream A's calibration at 19.003 ms and
stream B's at 18.830 ms, well inside the bound. Both streams had ended, so the read and the
STATUS read after it came too late, and all 64 words read were final. The read was moved to
2,600 us before the end of training, 18.4 ms after the load, where the model's count places both
streams in their alignment (from 17.85 ms). The scenario was not run again after the move,
because one run takes about 105 minutes. Every other check of the run passed, among them the
calibration time, the DELAYF settings, every word read and the sweep after the training.
Some lines of its check log follow.

    calibration_time_full: stream A: calibration of 2,280,469 cycles (19.003 ms at 120.003 MHz), counted 2,280,469 for the lane settings, bound 2,394,103 at CAL_DWELL 1024
    calibration_time_full: stream B: calibration of 2,259,652 cycles (18.830 ms at 120.003 MHz), counted 2,259,652 for the lane settings, bound 2,394,103 at CAL_DWELL 1024
    calibration_time_full: calibration results: 64 words read, 64 equal to an expected word (0 while a calibration ran, 0 zero in or after a reset, 0 of lanes with edge taps)

In cal_results_stops every stream A word fetched during the stop read zero and every stream B
word its final value. Right after the release lanes 14 and 15 still read zero, after the
`clk_bus` reset the first read was answered not ready and its repeat read lanes 0 to 3 of stream
A and lane 0 of stream B as zero, and the reads 8 us and 7 us later read every word final. The
lost request left calibrated_a, cal_error_a and the words as they were, and capture resumed 790
and 776 ns after the two returns. All 244 words read in the scenario equal an expected word, 23 of
them zero in or after a reset.

The words compared before and after the change are given in the following table.

| Scenario               | Words read | Compared before | Compared now | Of lanes with edge taps | Simulation time |
|------------------------|-----------:|----------------:|-------------:|------------------------:|----------------:|
| host_calibrate_restart | 40         | 25              | 40           | 13                      | 87.6 s          |
| host_map_edges         | 8          | 6               | 8            | 2                       | 92.4 s          |
| cal_results_eyes       | 128        | not run         | 128          | 0                       | 133.4 s         |
| cal_results_stops      | 244        | not run         | 244          | 0                       | 112.2 s         |

In host_calibrate_restart 5 lanes of stream A and 8 of stream B have an edge tap, each with two
possible words, and stream B lane 12 has tied runs, which are now predicted. The whole ci set of
42 scenarios passed in 1,545.0 s with 2 processes, dr2_alternating an expected failure. The
simulation times were taken beside calibration_time_full and other worktrees' runs. There
cal_results_eyes took 133.4 s against 110.8 s for cal_results_pass, and cal_results_stops
112.2 s. Its first form, with zones on 24 lanes, took 135.1 s in an earlier run with 8 processes
against 101 s for the present form, and was cut back to 10 lanes with zones.

## 4 Checks failing on bad inputs

Each new check was run once on a wrong expectation or a changed log, in a copy of a run with
tb/check.py, and failed. The first two rows were run again on the runs of this record, with
the same failures. The results are given in the following table.

| Wrong expectation or input                                  | Result |
|-------------------------------------------------------------|--------|
| tied runs expected to keep the highest run_start            | cal_results_eyes: 6 DELAYF settings and the words of lanes A1, A4, B0, B2, B3 and B5 fail (`CAL_A_LANE 1 0x20210292 does not fit the calibration running`) |
| one cycle more in the count of a calibration                | `stream A: calibration took 63,802 cycles, the lane settings give 63,803`, and the same for B |
| fates of the two requests swapped                           | 4 failures, `the host's check finds the request lost, the scenario expects it taken` |
| clock A's second stop moved 100 ns later                    | `the eighth data nibble at 610.1400 us does not fall between a stop of clock A and the reset of its domain` |
| a stream A word read during the stop set to 0x00004000      | `CAL_A_LANE 2 0x00004000 does not fit the calibration reset or ended` |
| stream A lane 0 read during the stop as its final word      | `CAL_A_LANE 0 0xf74c04aa does not fit the calibration reset (equal to the final word)` |
| stream A lane 0 read as clock A stops as zero               | `CAL_A_LANE 0 0x00000000 does not fit the calibration ended` |
| a word read after the `clk_bus` reset with tap + 1          | `CAL_A_LANE 10 0xf8191ca9 does not fit the calibration reset or ended` |
| every word of an edge-tap lane one higher                   | host_calibrate_restart: `CAL_A_LANE 1 0xf74b05aa does not fit the calibration ended` and more |

## 5 Not checked

No case showed the RTL disagreeing with the interface, so no scenario is an expected failure. The
eye model rests on the simulation models' 25 ps DELAYF step and 100 ps IDDRX2F window, not on the
device. A lane with edge taps is compared against up to two words, so which verdict the
simulation took there is not checked, and a word of one calibration is not required to agree
with the words of an earlier one. The count of cycles was compared only for passing streams, whose
alignment stops at the first match; a lane tried at all 16 delays adds 15 dwells more, which is
what the bound counts and no scenario measures. The request at a stop was written 40 ns after
the clock stopped, before the domain's reset, and not in the few `clk_bus` cycles between that
reset and its refusal. A request lost while a calibration runs, which the host's check cannot
tell from a taken one, and a request lost with cal_error set were not run. At `CAL_DWELL` 1024 no
word was read while a calibration ran, and the moved read is not yet run. The read window of a
word after the 16th of a burst stays as wide as the FIFO allows, so those words are judged less
closely in time. cal_results_stops stops clock A only outside a calibration, so the rule for a
stop during a requested calibration plays no part in it. The gate-level, four-state and coverage
runs were not repeated.
