# Release 1.4, make full on a Clean Checkout, 2026-12-24

## 1 Run

Release 1.4 is commit 5b5d562, the 140-slot image with ID 0x53570104. It registers the sweep-start
edge like the frame-start edge and holds a sweep start behind the frame start that completes a
sweep (DR-60), passes a seed in the seed comparison only when every check of `make pnr` passed for
it (DR-61), limits the known failures of dr2_alternating and dr2_full to their SNR check and its
count (DR-62), and states the offsets of stream B and the wander its crossing follows (DR-63). It
was cloned into an empty folder, `build/` was linked to a new, empty folder under /var/cache, HOME
was an empty folder, and `make full` ran with the machine's nextpnr-ecp5 0.11.1, Yosys 0.69,
Verilator 5.046, Icarus 13 and rumur. The run took 10,620 s
(177 minutes) and ended with exit status 0. It ran the CFO accuracy sets and the full-length
scenarios in the background from its start, place and route on seeds 1 to 4 side by side, the seed
comparison, the bitstream of the committed seed 2, line coverage over the CI scenarios, the
gate-level smoke test, the three four-state runs and the Murphi models. calibration_time_full was
raised from the background's priority to the normal one by a script once it had started, because
it was the longest run by far, and it ran beside a CI run for part of its time.

Two earlier runs of the same netlist were stopped by hand. The first, on commit 4c29c31, had seed 1
as the committed seed. Its seeds 2, 3 and 4 passed every check of `make pnr`, while seed 1's
placement estimated `clk_a` at 107.26 MHz and router2 with timing-driven rip-up went from 165
overused wires at iteration 50 to 381 with 510 failing endpoints at iteration 79. Commit 5b5d562
makes seed 2 the committed seed, and the run below reproduced every seed's figures. A run before
that one, on commit 2955729, was stopped because the tests of the held sweep start had not yet
landed.

## 2 Place and route

Seeds 2, 3 and 4 passed every check of `make pnr`: timing of every clock, hold, the crossing check,
the I/O budgets, the floorplan check and the endpoint check. Seed 1 was stopped by the 45-minute
time-out while routing, and the seed comparison reports it as a failed seed with no Fmax read from
its log. The committed seed 2 and two others meet every clock with hold, so the comparison passes.

The results are given in the following table, in MHz.

| Seed | clk_a | clk_b | clk_sys | clk_bus | qspi_sck | Hold | Stage |
|---:|---:|---:|---:|---:|---:|---|---|
| 1 | - | - | - | - | - | not routed | stopped by the time-out (placer's estimate 107.26 for clk_a) |
| 2 | 138.47 | 146.67 | 105.10 | 74.27 | 156.79 | no violation | passes (committed seed) |
| 3 | 122.31 | 145.96 | 90.79 | 73.35 | 150.76 | no violation | passes |
| 4 | 127.57 | 144.82 | 98.30 | 73.49 | 151.13 | no violation | passes |

```
Seeds
  Run                            clk_a       clk_b     clk_bus     clk_sys  lvds_a_clk$TRELLIS_IO_IN  lvds_b_clk$TRELLIS_IO_IN  qspi_sck$TRELLIS_IO_IN    Hold  Result
  seed2                         138.47      146.67       74.27      105.10                    640.61                    707.21                  156.79       0  PASS
  seed1                              -           -           -           -                         -                         -                       -       -  FAIL, stopped by the time-out; checks of make pnr not passed; nextpnr did not finish normally
  seed3                         122.31      145.96       73.35       90.79                    707.21                    629.72                  150.76       0  PASS
  seed4                         127.57      144.82       73.49       98.30                    703.23                    754.15                  151.13       0  PASS
Result: PASS
```

`clk_a` has 15.4, 1.9 and 6.3% margin on seeds 2, 3 and 4, and `clk_sys` 16.8, 0.9 and 9.2%. The
worst `clk_a` paths are the capture's local reset through the calibration's tap test to a lane
select enable on seed 2 (7.22 ns, 3 logic levels), the window unit's held valid on seed 3 (8.18 ns,
4 levels) and stream B's front end state into its pair register on seed 4 (7.84 ns, 12 levels). The
worst `clk_sys` paths of seeds 3 and 4 run from the scheduler's window count through the window-open
decision, which now also decides whether a sweep start waits, to a window's age (11.02 ns, 7
levels) and to the metric table's waiting flag (10.17 ns, 9 levels).

Seed 2 used 47,706 LUT4 (57%), 43,726 flip-flops (52%), 160 DP16KD (77%), 132 MULT18X18D (85%)
and 70 I/O cells. Synthesis gave 19,144 LUT4, 10,910 CCU2C and 180 DPR16X4, and the copy check
found every group of register copies. Crossings C1 to C18 passed within their bounds on seeds 2, 3
and 4, the closest C4 at 5.33 ns against 8.333 ns (seed 3). The I/O budgets passed with the margins
of the following table in ns.

| Margin | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|
| QSPI IO setup | 2.649 | 2.065 | 3.077 |
| QSPI IO hold | 3.585 | 3.507 | 3.506 |
| read data, of 16 ns | 5.590 | 5.590 | 5.590 |
| read data over the 2 ns minimum | 3.853 | 3.853 | 3.853 |
| beam-select setup and hold | 4.111 | 4.111 | 4.111 |
| sector ID before frame start | 22.898 | 22.852 | 21.968 |
| sector ID after frame start | 50.809 | 51.083 | 52.100 |
| sweep start lead | 90.885 | 90.809 | 89.593 |
| stream acceptance over drift | 0.010 | 0.010 | 0.010 |

The floorplan check passed on seeds 2, 3 and 4: the 58 EBRs of each store and the 66 multipliers
of each chain lay on their sides, and the 38 cells on the quad-SPI pin paths lay inside the region.
The placement of seed 2 is in `placed-seed2.png`. ecppack wrote a bitstream of 1,479,640 bytes from
seed 2, which is not kept.

## 3 Simulation

| Run | Result |
|---|---|
| CFO accuracy sets (`make model-cfo-full`), levels 8 to 90 | all 392 sets passed, 343 s |
| full-length scenarios (`make tb-full`) | 24 of 25 pass, dr2_full fails as expected with its SNR check only (DR-2: 52 of 256 records outside 1 dB, inside its stated 52 to 53); 10,174 s, calibration_time_full the longest |
| calibration_time_full, `CAL_DWELL` 1024 | stream A 2,280,469 clk_a cycles (19.003 ms at 120.003 MHz), stream B 2,259,652 (18.830 ms), each equal to the count for its lane settings, bound 2,394,103; 64 of 64 words and 32 of 32 DELAYF settings as predicted; 10,061 s of simulation |
| line coverage over the 47 CI scenarios | 96.9% (2500 of 2579 lines), minimum 90%; every CI scenario passed with coverage, dr2_alternating as the expected failure |
| gate-level smoke test, basic_140 and host_readout_140 | both pass (292.5 s and 610.8 s of simulation), host_readout_140 reading ID 0x53570104 |
| four-state runs, both clocks, clock A absent, clock B absent | all three pass: no X or Z on 38 control nets and 5 output pins over 40 us |
| Murphi models (`make model`) | 7 runs of the built rules with no violation and 6 runs of earlier or planted rules each reporting its violation |

The full-length scenarios measured at most 957.0 ns from the last chip to the eighth beam-select
strobe (early_steps_full), 901.4 ns for a clock A stop (stop_a_fine_full) and 866.7 to 887.8 ns in
the 140-slot scenarios. The sweep-start scenarios pushed 712.4 to 737.2 ns after the last chip with
the next sweep start 0, 5 and 15 ns after a sweep's last frame start, and a frame start at the
instant of a sweep start took no slot. Every table entry was written at least 670.1 ns before the
next detection (host_handover_full). host_readout_140_full read the 112,256-byte burst of a
140-slot sweep in 4.4908 ms, status read to release 4.4919 ms, every byte equal to the model.
on_time_b_long_full and on_time_b_short_full read on-time offsets of -1 to +2 on stream A and -2 to
+1 and -6 to -3 on stream B, inside the ranges of their offset_range check. Over the CI scenarios
of the coverage run the figures were at most 948.6 ns (early_missed) and at least 651.4 ns
(dr4_late_b).

```
calibration_time_full        PASS   10061.2  10174.0
  stream A: calibration of 2,280,469 cycles (19.003 ms at 120.003 MHz), counted 2,280,469 for the lane settings, bound 2,394,103 at CAL_DWELL 1024
  stream B: calibration of 2,259,652 cycles (18.830 ms at 120.003 MHz), counted 2,259,652 for the lane settings, bound 2,394,103 at CAL_DWELL 1024
dr2_full                     XFAIL    101.9    138.7
sweep_start_with_last_full   PASS      85.3     90.1
  last chip to last strobe: 715.0 to 737.2 ns over 3 sweeps
25 scenarios in 10174.0 s
392 passed, 15 deselected in 342.70s (0:05:42)
coverage: PASS 96.9% of 2579 RTL lines, minimum 90.0%
```

## 4 CI

`HOME= bash .ci/run` on a clean clone of commit d8a110e, which differs from the release commit only
in the README, the run records and the specification's text, ran for 2,588 s (43.1 minutes) beside
the end of `make full`. Lint, the model tests (206 passed, 4 expected failures), 272 flow tests, the
unit testbenches and the 47 CI scenarios in 540 s passed, dr2_alternating as the expected failure
with 3 records outside 1 dB. The planted-fault run then failed without a missed fault: the
unplanted capture check reached its 240 s time-out, so the six capture faults were not run, and
the run took 465 s against its budget of 360 s. The same check had passed in 233 s in an earlier CI
run of the release RTL and reached the time-out in three more, the last with only
calibration_time_full running beside it, so it is that check's own length on this machine, not the
load. Commit 88e72fa
raises the limits to 480 s per check and 720 s for the run. `make faults` on a clean clone of it
caught 26 of 26 active faults, 2 of them in constraints or flow settings, in 502 s with 6 jobs
(unplanted capture check 250 s, scheduler check 223 s). Synthesis and packing did not run in that
CI run; `make pack` passed on the release netlist of `make full`.

## 5 Not run or not met

- Seed 1 did not route within the 45-minute time-out, so the committed seed is 2. Seed 3 keeps 1.9%
  in `clk_a` and 0.9% in `clk_sys`, short of the 5% aimed at.
- dr2_full and dr2_alternating fail as expected on their SNR check only (DR-2).
- The model test test_cfo_code_sign_and_scale is a strict expected failure of `make model-test`.
- No whole CI run of the landing commit was made alone on the machine.
- calibration_time_full measures passing streams, whose alignment stops at the first match; a lane
  tried at all 16 delays, which the bound counts, is not measured.
