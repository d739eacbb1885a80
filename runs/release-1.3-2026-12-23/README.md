# Release 1.3, make full on a Clean Checkout, 2026-12-23

## 1 Run

Release 1.3 is commit 374964d, the 140-slot image with ID 0x53570103. It adds the DC removal of
rounded fractions (DR-54, RV-7, RV-8), the clock monitor on the forwarded clock ahead of ECLKSYNCB
with a pause rule in every phase of the start-up (DR-52, RV-1 to RV-6), the return to the last
passing calibration (DR-57, RV-9 to RV-12), the device figures of the timing database (DR-53), the
SWEEPS_OVERWRITTEN rule of a sweep that completes during a hand-over (DR-55) and the planted faults
over the newer RTL (DR-59). It was cloned into an empty folder, `build/` was linked to a new, empty
folder under /var/cache, HOME was an empty folder, and `make full` ran with the machine's
nextpnr-ecp5 0.11.1, Yosys 0.69, Verilator 5.046, Icarus 13 and rumur 2025.02.02. The run took
5,985 s (99.8 minutes) and ended with exit status 0. It ran the CFO accuracy sets and the
full-length scenarios in the background from its start, place and route on seeds 1 to 4 side by
side, the seed comparison, the bitstream of the committed seed 1, line coverage over the CI
scenarios, the gate-level smoke test, the three four-state runs and the Murphi models.
calibration_time_full, which simulates 21 ms at `CAL_DWELL` 1024, was raised from the background's
priority to the normal one by hand once it had started, because it was the longest run by far.

An earlier candidate, commit 83b14bc, was stopped in its own `make full`: its scenario files of
host_readout, host_map_edges and host_readout_140 still expected ID 0x53570102, its
stop_a_next_frame_b failed on a noise window moved by the start-up change, and its seed 3 was
stopped by hand. A place-and-route run of the same netlist on the development checkout had
stopped seed 3 after 45 minutes, and the seed comparison of that time failed a seed stopped by the
time-out as a missing report. Commit 374964d fixes the three scenario files and
stop_a_next_frame_b, and reports a seed stopped by the time-out as a failed seed while the others
decide.

## 2 Place and route

Seeds 1, 2 and 4 passed every check of `make pnr`: timing of every clock, hold, the crossing check,
the I/O budgets, the floorplan check and the endpoint check. Seed 3 was stopped by the 45-minute
time-out while routing. Its placement estimated `clk_a` at 117.74 MHz against 120, and router2 with
timing-driven rip-up went from 1,331 overused wires at iteration 12 down to 194 at iteration 47 and
back up to 694 at iteration 90, where the time-out ended it. The seed comparison reports it as a
failed seed, and its row carries the placer's estimate, not routed figures. The committed seed 1 and
two others meet every clock with hold, so the comparison passes.

The results are given in the following table, in MHz.

| Seed | clk_a | clk_b | clk_sys | clk_bus | qspi_sck | Hold | Stage |
|---:|---:|---:|---:|---:|---:|---|---|
| 1 | 127.78 | 141.20 | 110.10 | 71.17 | 158.63 | no violation | passes (committed seed) |
| 2 | 129.20 | 130.65 | 108.39 | 71.43 | 164.80 | no violation | passes |
| 3 | 117.74 | 168.38 | 96.97 | 61.76 | 151.45 | not routed | stopped by the time-out (placer's estimate) |
| 4 | 132.82 | 145.92 | 108.03 | 70.70 | 153.82 | no violation | passes |

```
Seeds
  Run                            clk_a       clk_b     clk_bus     clk_syslvds_a_clk$TRELLIS_IO_INlvds_b_clk$TRELLIS_IO_INqspi_sck$TRELLIS_IO_IN  Result
  seed1                         127.78      141.20       71.17      110.10      714.80      707.21      158.63  PASS
  seed2                         129.20      130.65       71.43      108.39      754.15      544.37      164.80  PASS
  seed3                         117.74      168.38       61.76       96.97      768.05      591.37      151.45  FAIL, stopped by the time-out
  seed4                         132.82      145.92       70.70      108.03      711.24      506.59      153.82  PASS
Result: PASS
```

`clk_a` has 6.5, 7.7 and 10.7% margin on seeds 1, 2 and 4, and `clk_sys` 20.0 to 22.3%. The
forwarded clocks, which now clock the monitors, reach 506.6 to 754.2 MHz against 240. The worst
`clk_a` paths are the detector's lane pick into its stage-3 register on seed 1 (7.83 ns, 2 logic
levels), the B crossing's read request into its empty compare on seed 2 (7.74 ns, 8 levels) and the
capture's result read of lane words on seed 4 (7.53 ns, 5 levels).

Seed 1 used 47,705 LUT4 (57%), 43,724 flip-flops (52%), 160 DP16KD (77%), 132 MULT18X18D (85%)
and 70 I/O cells. Synthesis gave 19,133 LUT4, 10,913 CCU2C and 180 DPR16X4, and the copy check
found every group of register copies. Crossings C1 to C18 passed within their bounds on seeds 1, 2
and 4, the closest C5 at 6.23 ns against 11.111 ns (seed 4) and the new rows C7 and C9 at most 5.31
ns against 11.111 and 1.13 ns against 4.167. The I/O budgets passed with the margins of the
following table in ns.

| Margin | Seed 1 | Seed 2 | Seed 4 |
|---|---:|---:|---:|
| QSPI IO setup | 1.240 | 1.711 | 2.157 |
| QSPI IO hold | 3.528 | 3.542 | 3.582 |
| read data, of 16 ns | 5.590 | 5.590 | 5.590 |
| read data over the 2 ns minimum | 3.853 | 3.853 | 3.853 |
| beam-select setup and hold | 4.111 | 4.111 | 4.111 |
| beam-select register to pin, of 5 ns | 1.148 | 1.148 | 1.148 |
| sector ID before frame start | 23.004 | 22.569 | 23.523 |
| sector ID after frame start | 50.759 | 51.279 | 50.138 |
| stream acceptance over drift | 0.010 | 0.010 | 0.010 |

Each budget lists its sources as technical note 1, timing database 7, assumed 30, design 2 and
budget 1. The floorplan check passed on seeds 1, 2 and 4: the 58 EBRs of each store and the 66
multipliers of each chain lay on their sides, and the 39 cells on the quad-SPI pin paths lay inside
the region. The placement of seed 1 is in `placed-seed1.png`. ecppack wrote a bitstream of 1,473,052
bytes from seed 1, which is not kept.

## 3 Simulation

| Run | Result |
|---|---|
| CFO accuracy sets (`make model-cfo-full`), levels 8 to 90 | all 392 sets passed, 184 s; none is an expected failure any more |
| full-length scenarios (`make tb-full`) | 18 of 19 pass, dr2_full fails as expected (DR-2: 53 of 256 records outside 1 dB, 3.00 dB low to 1.78 dB high); 5,748 s, calibration_time_full the longest |
| calibration_time_full, `CAL_DWELL` 1024 | stream A 2,280,469 clk_a cycles (19.003 ms at 120.003 MHz), stream B 2,259,652 (18.830 ms), each equal to the count for its lane settings, bound 2,394,103; 64 of 64 words and 32 of 32 DELAYF settings as predicted |
| line coverage over the 47 CI scenarios | 96.9% (2496 of 2575 lines), minimum 90%; every CI scenario passed with coverage, dr2_alternating as the expected failure |
| gate-level smoke test, basic_140 and host_readout_140 | both pass (153.8 s and 289.1 s of simulation), host_readout_140 reading ID 0x53570103 |
| four-state runs, both clocks, clock A absent, clock B absent | all three pass: no X or Z on 38 control nets and 5 output pins over 40 us |
| Murphi models (`make model`) | 7 runs of the built rules with no violation and 6 runs of earlier or planted rules each reporting its violation |

startup_stops_a_full and startup_stops_b_full, expected failures in release 1.2, pass on all 22
stops each. The full-length scenarios measured at most 957.0 ns from the last chip to the eighth
beam-select strobe (early_steps_full), 901.4 ns for a clock A stop (stop_a_fine_full) and 866.7 to
887.8 ns in the 140-slot scenarios; the one-slot sweep after a 140-slot sweep pushed its single
strobe 779.1 ns after its last chip (779.2 ns with the host holding a buffer). Every table entry was
written at least 670.1 ns before the next detection (host_handover_full). host_readout_140_full read
the 112,256-byte burst of a 140-slot sweep in 4.4908 ms, status read to release 4.4919 ms, every
byte equal to the model. Over the CI scenarios of the coverage run the figures were at most 948.6 ns
(early_missed) and at least 651.4 ns (dr4_late_b).

```
calibration_time_full        PASS    5683.2   5748.5
  stream A: calibration of 2,280,469 cycles (19.003 ms at 120.003 MHz), counted 2,280,469 for the lane settings, bound 2,394,103 at CAL_DWELL 1024
  stream B: calibration of 2,259,652 cycles (18.830 ms at 120.003 MHz), counted 2,259,652 for the lane settings, bound 2,394,103 at CAL_DWELL 1024
startup_stops_a_full         PASS      66.4     70.5
startup_stops_b_full         PASS      62.9     65.8
dr2_full                     XFAIL     70.5     94.3
19 scenarios in 5748.5 s
392 passed, 15 deselected in 184.09s (0:03:04)
coverage: PASS 96.9% of 2575 RTL lines, minimum 90.0%
```

## 4 CI on a clean clone

`HOME= CI=true bash .ci/run` on a clean clone of commit 374964d passed in 1,585 s (26.4 minutes)
while the last part of `make full` ran on the same machine (the gate-level smoke test, the Murphi
models and calibration_time_full): lint, the model tests (206 passed, 4 expected failures), 216 flow
tests, the unit testbenches, the 47 CI scenarios in 279 s with dr2_alternating the listed expected
failure, 26 of 26 planted faults caught in 215 s with 6 jobs, synthesis with 29 groups of register
copies, and packing. Run again alone on the machine after `make full` had ended, on another clean
clone of the same commit, it passed in 1,544 s (25.7 minutes), the 47 CI scenarios in 276 s. The
CI run of the candidate 83b14bc, at the lowest priority beside that
candidate's `make full`, failed host_readout and host_map_edges on the stale ID, stop_a_next_frame_b
on its noise window, and seven host scenarios on their 300 s time-out, which they reached only
because the run got little of the machine.

## 5 Not run or not met

- Seed 3 did not route within the 45-minute time-out, so the 5% `clk_a` margin aimed at is shown
  on seeds 1, 2 and 4 only (6.5, 7.7 and 10.7%).
- dr2_full and dr2_alternating fail as expected (DR-2).
- The model test test_cfo_code_sign_and_scale is a strict expected failure of `make model-test`
  (one frame 40.6 codes off against a per-frame tolerance of 37.5).
- calibration_time_full measures passing streams, whose alignment stops at the first match; a lane
  tried at all 16 delays, which the bound counts, is not measured.
- calibration_time_full was raised to the normal priority by hand during the run, which changes
  its run time and not its result.
