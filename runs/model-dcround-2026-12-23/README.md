# DC Removal with Rounded Fractions, 2026-12-23

## 1 Cause

The CFO bounds of the specification (section 4.4) were missed at input levels 8 and 12 near 0 and
+-15 MHz. The DC removal subtracted its running mean rounded down to a whole LSB, so a mean just
below zero subtracted -1 and left one LSB of DC on the rail against chips of 8 to 12 LSB rms. Its
state step was rounded down as well. On a noisy input each step then loses half a state unit on
average, so the state settles about 2^9 units (1/8 LSB) low.

The first fix rounded the step to nearest. Its dead band is one mean step wide, and a constant
input stops the state at its edge, where the mean rounds one quarter LSB away: every y read -1
(-0.25 LSB) at x = -3. The integrating step that replaced it has no dead band.

## 2 Fix

The DC removal keeps two fraction bits of its mean in y, rounds the mean to nearest, and its state
sums the block mean of y (formats, sections 3.1 and 3.2):

```
m_b     = round_10(D_b)                      mean in quarter LSB
y       = 4 x - m_b                          11 bits signed
D_(b+1) = D_b + S_b - m_b                    first form: D_b + round_10((S_b << 10) - D_b)
f       = clamp(round_9(h * y), -128, 127)    g = clamp(round_7(h * y), -512, 511)
```

DC_Y_FRAC is in the package. DC_ROUND, DC_INTEGRATE and DC_STEP_ROUND of model/params.py select
the other forms for the measurement scripts. rx_frontend.sv builds the integrating form with a
state register that holds D + 2^9, so the rounded mean is a plain shift, and the register takes
S_b less that mean each block. y is 11 bits, the filter's pair sums 12 bits and its sums 19 bits.
No latency changes, and no multiplier is added.

## 3 Choice of the form

Six forms were run on the 0.5 MHz grid from -20 to 20 MHz at 5, 10, 20, 30 and 35 dB, levels 8
and 12 (810 sets of 272 frames each), with `measure_cfo_levels.py --set`. The worst level-8 set
was at 0 MHz and 35 dB in every form, so that point was also run on other seeds
(`measure_cfo_levels.py --levels 8 --snrs 35 --offsets=0 --draws 48`, which appends the draw
number to the set's seed).

| DC removal                                | Sets out | Worst rms, level 8, 20-35 dB | Worst rms, level 12, 20-35 dB | Level 8, 0 MHz, 35 dB, other seeds |
|-------------------------------------------|---------:|-----------------------------:|------------------------------:|------------------------------------|
| mean and step rounded down (release 1.2)  | 101      | 155.2                        | 103.5                         | not run                            |
| mean rounded to nearest, step down        | 1        | 84.0                         | 62.6                          | not run                            |
| mean and step rounded to nearest          | 0        | 75.2                         | 58.1                          | max 83.5 of 16, 3 above 80         |
| two fraction bits, step rounded down      | 0        | 77.6                         | 63.0                          | max 80.7 of 48, 1 above 80         |
| two fraction bits, mean and step rounded  | 0        | 66.1                         | 62.4                          | max 76.3 of 48 (69.7 at 30 dB)     |
| two fraction bits, integrating step       | 0        | 66.1                         | 62.4                          | max 76.4 of 48 (69.8 at 30 dB)     |
| four fraction bits, mean and step rounded | grid not run | 66.0 (-1 to 1 MHz only)  | not run                       | max 71.9 of 48 (67.8 at 30 dB)     |

The third form passes the grid by chance of the seed. The fifth and sixth read alike on the grid
and on the other seeds, because the chips dither the state during frames. They differ on a still
input, where the rounded step stops at the edge of its dead band. `measure_dc_residue.py` gives the
DC left in y over the second half of 60,000 blocks (I rail, LSB):

```
| input DC | noise rms | rounded down, whole LSB | two fraction bits, step rounded | two fraction bits, integrating |
| -3       | 0         | +0.0000                 | -0.2500                         | +0.0000                        |
| 0.1      | 0.3       | +0.2730                 | -0.1301                         | +0.0000                        |
| -0.2     | 0.3       | +0.8509                 | -0.0878                         | +0.0000                        |
| 0.1      | 2         | +0.6700                 | -0.0069                         | -0.0004                        |
```

Frames after an idle stretch were run to see whether that residue matters. Each set's first 16
frames follow 40,960 samples (85 us) of a constant -3 LSB, or of 0.1 or -0.2 LSB with 0.3 LSB rms
of noise, with the same DC on the frames, at level 8, 0 and -15 MHz, 20 and 35 dB, on 48 seeds.
Pooled over the seeds (768 frames), the two forms read within 0.4 codes rms of each other in all
12 cases, from 46.8 to 59.1 codes with the integrating step and 47.0 to 59.1 with the rounded
one. The script marks every such set as outside its bounds because 16 frames are fewer than the
256 that a set must count. The largest rms of one draw of 16 frames is 116.4 codes with the
integrating step and 115.3 with the rounded one. The integrating step is therefore at least as good on frames and removes the residue, and
it is the form built.

```
| 8 | 35 | +0 | 48 | 13056 | 0.7 | 65.1 | 76.4 |        (integrating, other seeds)
| 8 | 30 | +0 | 48 | 13056 | 0.7 | 58.8 | 69.8 |
| 8 | 35 | +0 | 48 | 768 | -4.2 | 56.9 | 90.1 |          (idle 0.1 LSB, integrating)
| 8 | 35 | +0 | 48 | 768 | -4.5 | 57.3 | 89.7 |          (idle 0.1 LSB, rounded step)
```

Four fraction bits gain 2 to 3 codes at 0 MHz at two more bits of filter width, which was not
taken. Across -1 to +1 MHz in steps of 0.1 MHz the mean of the set rms at 35 dB is 37.7 codes with
whole-LSB rounding and 42.7 with two fraction bits. The fraction bits lower the peak at 0 MHz and
raise the sets beside it, all inside the bound.

## 4 Before and after

Before is commit e46fe82 (`git archive`, the arithmetic of main and of release 1.2), measured
earlier on the same seeds. After is commit 4bf1902 of this branch, with the model of d44ca63 and
the RTL of f799b3f. The out-of-context rows were run on both trees here, while the before-figures
of `make pack` and `make pnr` are those of release 1.2. The first draft of this record
gave after-figures of commit 3b324ff (step rounded to nearest). On the final form the CFO sets,
the grid, the detection rates and the DR-2 cases read the same, the share within 1 dB at level 8
and 20 dB reads 11.3% against 11.1%, and the CFO rms at +-2 MHz and level 8 reads 0.2 kHz lower.

| Figure                                                       | Before                 | After                  |
|--------------------------------------------------------------|-----------------------:|-----------------------:|
| CFO sets of the test, levels 8 to 90 (392), outside bounds   | 4                      | 0                      |
| CFO sets, worst rms at 20 to 35 dB, level 8 / level 12       | 102.7 / 61.7           | 53.9 / 52.8            |
| CFO sets, worst rms at 20 to 35 dB, levels 32 to 90          | 45.5                   | 46.3                   |
| CFO sets, fewest frames found of 272                         | 269                    | 270                    |
| 0.5 MHz grid, 5 to 35 dB, levels 8 to 90 (3,240), outside bounds | 101                | 0                      |
| grid, level 8 / 12, outside bounds of 405                    | 77 / 24                | 0 / 0                  |
| grid, worst rms at 20 to 35 dB, level 8 / 12 / 16            | 155.2 / 103.5 / 78.2   | 66.1 / 62.4 / 52.5     |
| grid, worst rms at 20 to 35 dB, levels 24 / 32 to 90         | 67.4 / 55.4            | 50.1 / 54.9            |
| grid, closest to a bound at 5 dB (224)                       | 241.4 (level 8, -15 MHz) | 204.4 (level 8, +17 MHz) |
| grid, closest to a bound at 10 dB (128), levels 8 and 12     | not kept               | 103.4 (level 8, -19 MHz) |
| Right peak at -3 dB, levels 8 to 90 (8 x 1,024 frames)       | 8,186                  | 8,184                  |
| Pd at -6 / -5 / -4 dB, level 32                              | 0.6455 / 0.8789 / 0.9902 | 0.6396 / 0.8809 / 0.9912 |
| Pd from -3 dB, level 32                                      | 1.0000                 | 1.0000                 |
| Noise-only detections per window, noise rms 2 to 8 / 32 / 90 | 0 / 5.0e-4 / 3.3e-4    | 0 / 5.0e-4 / 3.3e-4    |
| Threshold test: -3 dB frames missed of 6,144, noise detections in 30,000 windows | 1, 11 | 1, 8   |
| CFO rms at +-2 MHz, level 8, 20 / 35 dB (kHz)                | 323.1 / 313.2          | 153.9 / 121.8          |
| SNR within 1 dB of set, level 8, 5 / 10 dB (%)               | 91.4 / 90.4            | 95.5 / 93.8            |
| SNR within 1 dB of set, level 32, 30 dB (%)                  | 57.8                   | 66.6                   |
| SNR within 1 dB of set, level 8, 20 dB (%)                   | 16.7                   | 11.3                   |
| SNR within 1 dB of set, levels 16 to 90, 5 to 20 dB (%)      | 94.5 to 99.4           | 94.3 to 99.4           |
| DR-2: dr2_alternating outside 1 dB, of 32                    | 3                      | 2                      |
| DR-2: dr2_full outside 1 dB, of 256 (range dB)               | 57 (-4.75 to +1.56)    | 51 (-3.00 to +1.78)    |
| DR-2: test_dr2_order (average)                               | broken                 | kept                   |
| DR-2 on the RTL: dr2_alternating / dr2_full outside 1 dB (`tb/run.py`) | 3 of 32 / 57 of 256 (-4.75 to +1.56) | 2 of 32 / 53 of 256 (-3.00 to +1.78) |
| rx_frontend out of context at 160 MHz, seed 1 (MHz)          | 225.07                 | 232.23                 |
| rx_frontend packed LUT4 / flip-flops / MULT18X18D            | 1,641 / 1,108 / 32     | 1,783 / 1,216 / 32     |
| Whole image, `make pack`: LUT4 / FF / DP16KD / MULT18X18D    | 46,671 / 43,053 / 160 / 132 (release 1.2, seed 1) | 46,935 / 43,269 / 160 / 132 |
| Whole image, `make pnr`, clk_a on seeds 1 / 2 / 3 / 4 (MHz) | 126.57 / 126.36 / 121.40 / 129.55 (release 1.2) | 122.01 / 137.31 / 127.00 / 120.77 |
| Whole image, `make pnr`, clk_sys on seeds 1 to 4 (MHz)       | 107.15 to 110.36 (release 1.2) | 98.32 to 117.91 |

The front end keeps 45.1% over 160 MHz, 93.5% over its 120 MHz clock (87.6% before). Its worst path moved from
the state's carry chain (4.44 ns, 32 levels, state to state) to the mean and y into a pair register
(4.31 ns, 12 levels), because the state register now holds the rounding half and no shift-and-add
of the old step remains.

`make pnr` on seeds 1 to 4 meets every clock on each, with no hold violation and the crossing, I/O
budget, floorplan and endpoint checks passing (16 to 20 min each, seeds 2 to 4 side by side).
clk_a keeps 1.7, 14.4, 5.8 and 0.6%, so seeds 1 and 4 fall below the 5% aimed at (README known
issue 3). No worst clk_a path lies in the front end: seeds 1, 3 and 4 end on routes of one level
in stream B's frame detector (the reset register to its s5 stage, and its lane pick to s3), and
seed 2 on a multiplier of stream A's detector. The seeds of one netlist spread by up to 14%, as in
release 1.2, so these runs do not show that the front end moved the margin.

Lines from the reports:

```
392 sets, 4 outside their bounds, path built, 61 s                       (before)
392 sets, 0 outside their bounds, path built, 71 s                       (after)
3240 sets, 0 outside their bounds, path built, 564 s                     (after)
| dr2_full | average | 57 of 256 | -4.75 | 1.56 | -0.36 | 0.76 | - |      (before)
| dr2_full | average | 51 of 256 | -3.00 | 1.78 | -0.33 | 0.73 | - |      (after)
  clk                     225.07     160.00     40.7  PASS                  (before, make ooc)
  posedge clk -> posedge clk: 4.44 ns, 32 logic levels
  clk                     232.23     160.00     45.1  PASS                  (after, make ooc)
  posedge clk -> posedge clk: 4.31 ns, 12 logic levels
dr2_alternating              XFAIL     69.1     71.6                      (make tb)
    FAIL slot 0 stream A: SNR 31.75 dB, set 33.00 dB
    FAIL slot 3 stream B: SNR 24.75 dB, set 26.00 dB
40 scenarios in 907.0 s
  Run                            clk_a       clk_b     clk_bus     clk_sysqspi_sck$TRELLIS_IO_IN  Result
  seed1                         122.01      147.89       72.98      103.73      151.70  PASS
  seed2                         137.31      161.19       72.66       98.32      165.23  PASS
  seed3                         127.00      140.17       75.69      112.25      153.82  PASS
  seed4                         120.77      153.78       76.13      117.91      154.51  PASS
  posedge clk_a -> posedge clk_a: 8.20 ns, 1 logic levels                (seed 1)
      u_receive.rst_detector_b_TRELLIS_FF_Q -> u_receive.u_dsp_b.u_detector.s5_take_TRELLIS_FF_Q
  posedge clk_a -> posedge clk_a: 8.28 ns, 1 logic levels                (seed 4)
      u_receive.u_dsp_b.u_detector.pick_lane_TRELLIS_FF_Q_1 -> u_receive.u_dsp_b.u_detector.s3_ui_TRELLIS_FF_Q_3
```

## 5 Tests

On commit 4bf1902: `make lint` is clean on the 34 files. `make unit-frontend` passes its 7 cases
bit for bit, among them dc_minus3, a constant -3 whose g must read 0 over the second half of
32,768 samples. On a segment of 8,192 samples, too short to settle, that check fails with 4,096
of 4,096 samples nonzero. `make unit-detector` passes the window unit and the receive core on
seeds 1 and 2. `make tb` runs the 40 CI scenarios in 907 s with 39 passing and dr2_alternating
as its expected failure, where the RTL reads the same 2 of 32 records outside 1 dB as the model.
dr2_full of the full-length set (`python3 tb/run.py --set full dr2_full`) is an expected failure
with 53 of 256 records outside 1 dB, and on `git archive main` with 57, which matches the 57 of the
model measurement before. The measurement reads 51 after. It builds its windows and noise
restarts from the frame positions instead of taking those of the run, which is the likely cause
of the two records, and that was not traced further. The expected-failure reasons of
dr2_alternating and dr2_full give the new counts, and both scenarios were run again with them.
`make synth` and `make pack` pass. `python3 scripts/plant_faults.py run --jobs 3` (`make faults`
with 3 jobs) catches all 11 active faults, 2 of them in constraints or flow settings, in 207 s.
None of the drawn faults lies in rx_frontend, so that run says nothing about the front end.

`make model-test` passes (206 passed, 4 expected failures, 26 s), and `make model-cfo-full`
passes all 392 sets (4 min 34 s). test_dc_removal_long[minus3] needs every y of the second half of
32,768 samples of x = -3 to be 0. With DC_INTEGRATE 0 (the rounded step) every one of them reads
-1. The model tests test_dr1_one_detection_per_frame_long seeds 7 and 17 and test_dr2_order,
strict expected failures before, pass and are plain tests. test_cfo_code_sign_and_scale fails:
its frame at 0.2 MHz, level 48 and 20 dB reads 14 codes against 54.6 (40.6 off, tolerance 37.5),
while the set at that point has an rms of 49.8 codes (52.2 before), so it stays in as a strict
expected failure. test_dr2_snr_mean_within_1db reads 1.07 dB low at 33 dB (1.08 before) and
test_snr_independent_of_level[20.0] 18.70 dB at level 8, both strict expected failures. The CI
sets of test_cfo_accuracy gained level 8 at 0 and -15 MHz (20 and 35 dB) and level 12 at 14.5
MHz (20 dB). With the DC removal rounded down these 5 sets failed, and the 20 chain cases of
test_chain_matches_reference failed against the per-sample reference, which follows the formats
text. Those failing runs were made during the work on commit 3b324ff and not repeated.

The testbench vectors are made by the model at run time (tb/check.py), so no stored vector
changed. `python3 -m model.gen_rtl_tables --check` reports that rtl/sweep_tables_pkg.sv matches,
and release_frame_start, whose frame positions are generated from the clk_a release requests of
a run, passes unchanged.

## 6 Commands

| Figures | Command | Time |
|---------|---------|-----:|
| other seeds, section 3 | `measure_cfo_levels.py --levels 8 --snrs 35,30 --offsets=0 --draws 48`, 3 workers | 19 s |
| idle lead-ins, section 3 | `measure_cfo_levels.py --levels 8 --snrs 20,35 --offsets=0,-15 --draws 48 --idle=40960,DC,SIGMA --first 16`, with and without `--set DC_INTEGRATE=0`, 3 workers | 4 to 6 s each |
| residue, section 3 | `measure_dc_residue.py` | 3 s |
| grids of the first five forms, section 3 | `measure_cfo_levels.py --levels 8,12 --snrs 35,30,20,10,5 --offsets=-20,...,20 --set DC_ROUND=r --set DC_STEP_ROUND=s --set DC_Y_FRAC=f` with the values of each form, 8 workers | 45 s each |
| CFO sets, section 4 | `WORKERS=3 measure_cfo_levels.py` | 71 s |
| grid, section 4 | the same with `--snrs 35,30,20,10,5 --offsets=-20,...,20` | 564 s |
| rates | `measure_rates.py` (3 workers) | 2 min 39 s |
| SNR and DR-2 | `measure_snr.py --only methods --only dr2` (2 workers) | 1 min 42 s |
| timing | `make ooc UNIT=rx_frontend FREQ=160` in this tree and in `git archive main` | 38 s, 40 s |
| RTL | `make lint unit-frontend unit-detector`, `make tb TB_JOBS=3 TB_BUILD_JOBS=3`, `make synth pack` | tb 15 min |
| planted faults | `python3 scripts/plant_faults.py run --jobs 3` | 207 s |
| DR-2 on the RTL | `python3 tb/run.py --set full dr2_full` in this tree and in `git archive main` | 59 s, 56 s |
| place and route | `make pnr SEED=1`, then `make pnr-seed-2 pnr-seed-3 pnr-seed-4` side by side and `pnr_report.py --compare` | 16 min 43 s, about 20 min |

## 7 Not run

The before-figures of place and route are those of release 1.2, not of main. The full-length scenarios other than dr2_full, coverage, the gate-level and four-state runs, `make flow-test` and the unit tests other
than those of the front end and the receive core were not run on this change. The before-figures of section 4, apart from timing, were not measured again, and the
before-figure of `make pack` is that of release 1.2, not of main. The grid was run from 5 to 35 dB
only, and the 0 and -3 dB sets only at the test's offsets. The other seeds were run at level 8,
0 MHz only, apart from a first look at level 12, 0 MHz, 20 and 35 dB on 16 seeds with a script
outside the repository that seeds the sets as `--draws` does (at most 73.9 codes with whole-LSB
rounding and 66.5 with two fraction bits).
