# Stream B's First Frame After a Clock A Return, 2026-12-23

## 1 Cause

After a clk_a reset stream B has data only once the B crossing has refilled, from cycle 17, so a
stream B peak from sample 388 to 455 after the reset has a noise window that lies after the reset
but holds refill cycles. The no-gap rule (Sweep Detector Specification, section 4.3, DR-36) gives
it SNR code 0. At the top level only stop_b_last showed the rule for stream B, after a clock B
return. A frame just after a clock A return was covered by the receive core's unit test only.
stop_a_first_frame carries its frame on stream A only, and since DR-43 its slot closes lost.

## 2 Scenario and check

stop_a_next_frame_b (ci set, 8 slots) stops clock A for 300 ns in each of three sweeps. The stop
is placed against frame 3 so that the frame start follows the release of the clk_a domain by
about 200, 300 and 350 ns, after the scheduler takes clk_a as up, and frames 3 to 7 are moved 1.5
us later so that the stop touches no other window. Frame 3 is set at 30 dB on both streams. In
sweep 1 stream B carries it 32 samples early, which puts stream A's peak past sample 420 and
stream B's still below 456.

The new scenario check noise_windows places the noise window of each listed detection, cycles
(p >> 2) - 97 to (p >> 2) - 66, on the data flags that the testbench logs at the receive core. It
fails unless the window has the shape that the scenario names (refill, whole or before_reset) and
the record's SNR code follows the no-gap rule for it. Every record, table entry, rank and burst is
also compared with the model as in every scenario.

## 3 Runs

Verilator 5.046 on the 8-slot model of the RTL of commit e46fe82:

    python3 tb/run.py stop_a_next_frame_b
    make tb-ci

The frames after the returns are given in the following table (frame start from the fall of
rst_a, peak in samples after the clk_a reset).

| Sweep | Frame start | Stream | Peak | Window cycles | Cycles without data | SNR code | Shape        |
|-------|-------------|--------|------|---------------|---------------------|----------|--------------|
| 0     | 207.5 ns    | B      | 422  | 8 to 39       | 9                   | 0        | refill       |
| 0     | 207.5 ns    | A      | 380  | -2 to 29      | 8                   | 0        | before_reset |
| 1     | 303.9 ns    | B      | 435  | 11 to 42      | 6                   | 0        | refill       |
| 1     | 303.9 ns    | A      | 426  | 9 to 40       | 0                   | 170      | whole        |
| 2     | 350.2 ns    | B      | 490  | 25 to 56      | 0                   | 180      | whole        |
| 2     | 350.2 ns    | A      | 449  | 15 to 46      | 0                   | 181      | whole        |

Stream A has data from cycle 8 and stream B from cycle 17 after each of the three returns, and
capture resumed 773, 784 and 776 ns after them. All 48 records, 24 table entries and 3 bursts
equal the model. The 30 dB slot of sweep 0 goes out last with bs_snr 0, and that of sweep 1 first
with stream A's code 170. The scenario passed in 34.4 s alone and in 45.3 s within `make tb-ci`,
whose 41 scenarios took 221.2 s (40 passes and dr2_alternating as expected failure).

The check was seen to fail on bad input in three ways:

| Input                                                      | stop_a_next_frame_b                        | Rest of the ci set |
|------------------------------------------------------------|--------------------------------------------|--------------------|
| scenario with sweep 0 B named whole and sweep 2 B refill   | FAIL, 4 lines of noise_windows             | not run            |
| copy of the RTL with stream B's present input tied high    | FAIL, detections, records, table, bursts and noise_windows | stop_b_last FAIL, others not run |
| copy of the RTL whose B crossing is live until it first centres | FAIL, noise_windows only (both refill frames) | host_calibrate_hold FAIL (STATUS bit 4), 39 pass |

In the third copy the B crossing marks stream B live during its refill, so the windows of sweeps
0 and 1 read 0 cycles without data and the frames read codes 170 and 174. The model is given the
same flags and agrees with the RTL, so no record comparison fails there:

    FAIL sweep 0 slot 3 stream B: noise window cycles 8 to 39 with 0 without data, not the refill window that the scenario places
    FAIL sweep 0 slot 3 stream B: SNR code 170 for a detection without gap noise, not 0

## 4 Not checked

The check takes the data flags from the testbench's probe of the receive core's inputs, and the
boundary at sample 456 was not approached closer than the peaks in the table. A slip of the B
crossing in mid-run, the other case of the specification's table, is not placed by this scenario.

## 5 After the start-up change

The clock monitor of record startup-2026-12-23-stop-at-restart releases a domain about 33 ns later
after a return, so each frame of this scenario reached the receive core about 4 cycles earlier
after the `clk_a` reset. On commit 83b14bc the stream A window of sweep 1 took cycles 7 to 38, one
before stream A's first data in cycle 8, and read code 0 where the scenario places a whole window:

    FAIL sweep 1 slot 3 stream A: noise window cycles 7 to 38 with 1 without data, not the whole window that the scenario places

The stop of sweep 1 now begins 1338 ns before its frame instead of 1305, which puts the windows back
where the scenario places them. Stream B peaks at samples 392 and 441 with 16 and 4 cycles of the
refill in their windows, stream A's sweep 1 window takes cycles 11 to 42 and reads code 179, and
the scenario passes in 42.0 s of simulation.
