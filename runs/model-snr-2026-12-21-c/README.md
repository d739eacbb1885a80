# Per-Frame SNR: Frame Energy as Third Method, Detections without Gap Noise, 2026-12-21

## 1 Cause

DR-2 asks for every frame's SNR within 1 dB. The gap estimate of runs/model-snr-2026-12-21 (fine
noise path, gap log averaged over the sweep) meets it for most frames at constant noise, but where
the noise changes from frame to frame, as in the DR-2 cases, the gate restarts the average at
almost every frame. One 128-sample gap then sets each frame's noise, with a scatter of about
0.6 dB, and 3 of 32 records of dr2_alternating fall outside 1 dB.

The third method takes the noise from the frame itself. For the 128 products of the peak,
d_j = c_j a_j e^(j phi) + e_j with a_j the signal part and e_j the noise, the excess of the frame
energy over the signal energy is

    P - |M|^2/128 = 128 var(a) + 2 sum (a_j - a_m) Re(c_j e_j e^(-j phi))
                    + sum |e_j|^2 - |sum c_j e_j|^2 / 128

The first-order products of signal and noise cancel between P and |M|^2 only where every a_j is
equal. With the chip pulse and the channel filter they are not equal. A clean frame reaches only
0.722 to 0.866 of the bound 128 P, so the signal's own spread (first term) is 0.155 to 0.385 of
|M|^2/128, depending on the sampling phase. The noise term (third) is about 2/SNR of the same
quantity, so the spread is as large as the noise at a filter output SNR of 7 to 9 dB. At high SNR
the noise is a small difference of two large numbers. P and |M|^2 are exact integers, so the
subtraction loses nothing, but the spread and not the noise sets it.

The energy at right angles to M holds no spread, but it needs sum d^2, a second energy sum that
the correlator does not form, and a carrier offset puts energy there too. A clean frame at level
90 puts 3.8e-4 to 4.7e-4 of P there at 2 MHz, against 1.6e-4 to 1.8e-4 without an offset.

```
| CFO MHz | offset | |M|^2 / 128 P | spread share | right angle / P |
| 0 | 0.000 | 0.728 | 0.373 | 1.7e-04 |
| 0 | 0.500 | 0.866 | 0.155 | 1.6e-04 |
| 2 | 0.000 | 0.722 | 0.385 | 4.7e-04 |
| 2 | 0.375 | 0.850 | 0.177 | 3.8e-04 |
```

## 2 Decision

The third method does not gain. The excess itself reads 2.8 to 5.5 dB low at 10 dB and 26 to
30 dB low at 35 dB. Less a fixed share |M|^2/4 it turns negative wherever the spread is below the
share, with a scatter of 4.6 to 34 dB from 10 dB at levels 16 to 90. The right-angle energy, which
the RTL cannot form without a new correlator sum, reads within 0.7 dB in the mean up to 15 dB at
levels 32 to 90, but 1.1 to 2.0 dB low at 20 dB and 8.9 to 12.8 dB low at 35 dB. On the
DR-2 cases every form is worse than the gap estimate. The model and the RTL therefore keep the gap
estimate, and the measurement keeps the third method in scripts/measure_snr.py only, computed on
the model's trace at the detections of the gap estimate. DR-2 stays missed after three methods.

Above 25 dB most of the residual of the gap estimate is the 8-bit input. Rounding adds 1/6 LSB^2
per complex sample, so the SNR of the 8-bit samples is 10 log10(L^2 / (sigma^2 + 1/6)), at most
37.9 dB at level 32 and 25.8 dB at level 8. The specification, section 4.2, derives the floor. The
tables below give the error against the set SNR, which stays the pass criterion, and against the
SNR of the 8-bit samples from that formula.

## 3 Figures

The three methods at the same frames are given in the following table (noise constant over each
stream, sweeps of 16 frames, 1024 frames per point, all found on the right peak). Each cell is the
mean error against the set SNR in dB, then the percentage of frames within 1 dB of the set SNR,
then within 1 dB of the SNR of the 8-bit samples. Method 1 is one gap on the rounded filter
output, method 2 the gap estimate as built, method 3 the excess of the frame energy, calibrated to
a median error of zero at level 32 and 5 dB (+0.84 dB). The column "8-bit measured" is the SNR
measured on the 8-bit samples of each frame, which follows the formula within 0.2 dB except where
level 90 clips (2.7% of the samples of a 35 dB frame at full scale).

| Level | Set dB | 8-bit dB | 8-bit measured | 1 one gap | 2 gap average (built) | 3 frame energy | 2 std dB |
|------:|-------:|---------:|---------------:|----------:|----------------------:|---------------:|---------:|
| 8  | 5  | 4.96  | 5.12  | -0.45 / 79.7 / 76.8 | -0.36 / 91.4 / 90.6  | -2.05 / 8.4 / 8.8  | 0.55 |
| 8  | 10 | 9.89  | 10.03 | -0.72 / 71.1 / 70.3 | -0.39 / 90.4 / 89.9  | -5.51 / 0.0 / 0.0  | 0.54 |
| 8  | 15 | 14.66 | 14.80 | -1.54 / 28.7 / 41.0 | -0.71 / 82.6 / 91.1  | -9.97 / 0.0 / 0.0  | 0.50 |
| 8  | 20 | 18.99 | 19.16 | -2.08 / 15.3 / 50.2 | -1.59 / 16.7 / 87.5  | -14.85 / 0.0 / 0.0 | 0.60 |
| 8  | 25 | 22.39 | 22.54 | 2.51 / 25.7 / 2.9   | -1.63 / 29.1 / 32.4  | -19.87 / 0.0 / 0.0 | 1.13 |
| 8  | 30 | 24.43 | 24.57 | 3.78 / 0.2 / 0.0    | -5.40 / 0.0 / 97.7   | -24.81 / 0.0 / 0.0 | 0.67 |
| 8  | 35 | 25.35 | 25.48 | -1.04 / 66.6 / 0.0  | -10.34 / 0.0 / 78.9  | -29.79 / 0.0 / 0.0 | 0.35 |
| 16 | 5  | 4.99  | 5.13  | -0.17 / 90.2 / 85.4 | -0.12 / 98.4 / 97.8  | -0.29 / 81.2 / 81.5 | 0.44 |
| 16 | 10 | 9.97  | 10.13 | -0.28 / 88.9 / 86.7 | -0.19 / 98.2 / 97.9  | -3.27 / 0.0 / 0.0  | 0.41 |
| 16 | 15 | 14.91 | 15.05 | -0.51 / 82.3 / 81.2 | -0.30 / 97.6 / 97.4  | -7.19 / 0.0 / 0.0  | 0.41 |
| 16 | 20 | 19.73 | 19.87 | -1.16 / 48.6 / 66.2 | -0.46 / 94.7 / 97.8  | -11.65 / 0.0 / 0.0 | 0.41 |
| 16 | 25 | 24.19 | 24.35 | -2.07 / 13.2 / 40.3 | -1.22 / 43.4 / 94.5  | -16.50 / 0.0 / 0.0 | 0.50 |
| 16 | 30 | 27.82 | 27.97 | 0.79 / 44.8 / 13.6  | -1.66 / 13.7 / 84.2  | -21.40 / 0.0 / 0.0 | 0.77 |
| 16 | 35 | 30.14 | 30.33 | 4.77 / 0.1 / 0.4    | -4.24 / 0.0 / 81.9   | -26.48 / 0.0 / 0.0 | 0.69 |
| 32 | 5  | 5.00  | 5.17  | -0.13 / 91.8 / 87.8 | -0.13 / 98.8 / 97.9  | -0.05 / 81.0 / 81.0 | 0.42 |
| 32 | 10 | 9.99  | 10.15 | -0.18 / 89.4 / 86.1 | -0.17 / 98.6 / 98.2  | -2.87 / 0.1 / 0.1  | 0.40 |
| 32 | 15 | 14.98 | 15.14 | -0.23 / 90.8 / 88.1 | -0.14 / 98.9 / 98.3  | -6.78 / 0.0 / 0.0  | 0.39 |
| 32 | 20 | 19.93 | 20.08 | -0.46 / 84.6 / 83.9 | -0.27 / 98.5 / 98.3  | -11.36 / 0.0 / 0.0 | 0.37 |
| 32 | 25 | 24.78 | 24.95 | -1.02 / 58.4 / 58.3 | -0.43 / 96.7 / 96.5  | -16.23 / 0.0 / 0.0 | 0.39 |
| 32 | 30 | 29.35 | 29.50 | -2.05 / 11.6 / 29.0 | -1.09 / 57.8 / 91.8  | -21.19 / 0.0 / 0.0 | 0.47 |
| 32 | 35 | 33.20 | 33.36 | -0.71 / 43.3 / 41.0 | -1.96 / 4.1 / 92.8   | -26.22 / 0.0 / 0.0 | 0.76 |
| 48 | 5  | 5.00  | 5.15  | -0.12 / 89.3 / 85.5 | -0.14 / 98.5 / 97.7  | -0.07 / 81.4 / 81.5 | 0.43 |
| 48 | 10 | 10.00 | 10.14 | -0.15 / 93.0 / 89.9 | -0.12 / 99.4 / 98.9  | -2.79 / 0.0 / 0.0  | 0.38 |
| 48 | 15 | 14.99 | 15.13 | -0.17 / 90.7 / 88.3 | -0.14 / 99.1 / 98.6  | -6.73 / 0.0 / 0.0  | 0.39 |
| 48 | 20 | 19.97 | 20.12 | -0.27 / 91.2 / 89.6 | -0.18 / 99.1 / 98.7  | -11.34 / 0.0 / 0.0 | 0.35 |
| 48 | 25 | 24.90 | 25.06 | -0.58 / 82.0 / 81.7 | -0.31 / 97.9 / 97.6  | -16.25 / 0.0 / 0.0 | 0.38 |
| 48 | 30 | 29.70 | 29.86 | -1.37 / 34.2 / 51.1 | -0.63 / 91.6 / 97.0  | -21.16 / 0.0 / 0.0 | 0.38 |
| 48 | 35 | 34.11 | 34.24 | -2.19 / 11.1 / 34.4 | -1.49 / 17.9 / 87.5  | -26.13 / 0.0 / 0.0 | 0.53 |
| 90 | 5  | 5.00  | 5.64  | -0.46 / 83.0 / 81.7 | -0.44 / 94.5 / 94.5  | 0.03 / 80.1 / 80.1 | 0.41 |
| 90 | 10 | 10.00 | 10.36 | -0.24 / 89.6 / 87.8 | -0.23 / 99.1 / 99.0  | -2.83 / 0.0 / 0.0  | 0.37 |
| 90 | 15 | 15.00 | 15.23 | -0.21 / 90.7 / 88.7 | -0.22 / 98.8 / 98.5  | -6.78 / 0.0 / 0.0  | 0.36 |
| 90 | 20 | 19.99 | 20.15 | -0.21 / 91.8 / 89.7 | -0.17 / 98.4 / 97.9  | -11.31 / 0.0 / 0.0 | 0.38 |
| 90 | 25 | 24.97 | 24.98 | -0.30 / 89.7 / 87.8 | -0.22 / 99.6 / 99.1  | -16.16 / 0.0 / 0.0 | 0.34 |
| 90 | 30 | 29.91 | 29.54 | -0.57 / 80.6 / 79.8 | -0.31 / 99.0 / 98.8  | -21.10 / 0.0 / 0.0 | 0.35 |
| 90 | 35 | 34.73 | 33.51 | -1.33 / 35.4 / 54.9 | -0.61 / 91.6 / 97.5  | -26.13 / 0.0 / 0.0 | 0.40 |

The forms of method 3 are given in the following table as mean error / standard deviation in dB
against the set SNR, at two levels (the script prints all five).

| Level | Set dB | excess | excess less abs(M)^2/4 | right angle (needs sum d^2) |
|------:|-------:|-------:|-------------------:|-----------:|
| 32 | 5  | -0.05 / 0.74  | -0.00 / 1.34  | 0.01 / 0.83   |
| 32 | 10 | -2.87 / 0.89  | 3.96 / 12.09  | -0.23 / 0.82  |
| 32 | 20 | -11.36 / 1.06 | 24.77 / 24.41 | -1.99 / 1.24  |
| 32 | 35 | -26.22 / 1.15 | 10.75 / 24.29 | -12.84 / 3.05 |
| 90 | 5  | 0.03 / 0.77   | 0.17 / 1.43   | -0.08 / 0.85  |
| 90 | 10 | -2.83 / 0.89  | 5.08 / 15.78  | -0.13 / 0.81  |
| 90 | 20 | -11.31 / 1.04 | 36.47 / 32.82 | -1.09 / 1.17  |
| 90 | 35 | -26.13 / 1.06 | 23.86 / 31.91 | -8.86 / 3.26  |

The DR-2 cases are given in the following table as records outside 1 dB of the set SNR, with the
lowest and highest error. dr2_alternating and dr2_full are the model on the sample words of the
scenario, both streams, with the training words ahead. test_dr2_order is its stream of seed 31,
stream A, level 48, and "order" says whether both sweeps of eight rank in the order of their set
values.

| Case | Records | 1 one gap | 2 gap average (built) | 3 excess | 3 less abs(M)^2/4 | 3 right angle |
|------|--------:|----------:|----------------------:|---------:|--------------:|-------------:|
| dr2_alternating | 32  | 8, -2.25 to +1.00  | 3, -1.50 to +1.00  | 29, -25.15 to +0.22  | 30 | 19, -9.30 to +0.70  |
| dr2_full        | 256 | 94, -5.25 to +1.56 | 57, -4.75 to +1.56 | 214, -26.42 to +1.63 | 237 | 160, -13.94 to +2.14 |
| test_dr2_order  | 16  | 6, order kept      | 3, order broken    | 14, order broken     | 15, order broken | 9, order broken |

The RTL gives the same records as the model for the built method in both scenarios:

```
dr2_alternating   XFAIL  SNR error -1.50 to +1.00 dB over 32 records
dr2_full          XFAIL  256 records equal the model, SNR error -4.75 to +1.56 dB over 256 records
```

dr2_full had last been run with one gap per frame (94 of 256 outside, up to 5.3 dB low), and its
expected-failure reason now gives the figures of the built method. Method 1 keeps the order of
test_dr2_order on seed 31 only through a tie. Its 33 dB and 30 dB frames both read 28.75 dB, and
equal keys go by slot.

## 4 Detections without gap noise

A detection whose gap had no data read a quiet gap. After a `clk_a` reset a peak below index 264
took a noise of zero and a peak up to 391 a partial window, and the cycles in which a stream
presents zeros without data (stream A for 8 cycles after the reset, stream B for 17, stream B
from an underrun of its crossing until it has refilled) counted as gap. In stop_b_last the first
stream B frame after clock B returned in the fourth sweep, set at 31 dB, read 36.75 dB.

A detection now has gap noise only when its window lies after the `clk_a` reset and its stream had
data in every cycle of it (*Sweep Detector Data Formats and Arithmetic*, section 3.6). The data
flags are the capture's valid (A) and the B crossing's live (B), which now enter the receive core.
The detector writes them into a ring of 16 entries by the input index, reads them by the filter
output's index, counts the cycles without data over the 32 blocks of the window beside the noise
sums, and keeps the complete flag in the noise ring with the gap log. Any other detection reports
SNR code 0 and keeps the sweep's noise average, and a measured SNR is clamped to at least code 1,
so code 0 ranks below every measured SNR and above every slot without a detection. With it the
stop_b_last frame above reads code 0 and its slot takes stream A's 29.75 dB, ranked first as
before. The specification, section 4.3, gives the rule and the cases, and the interface gives
what the radio and the host see.

The top-level testbench logs both flags at the receive core, and the checker passes them to the
model. The CI scenario stop_a_first_frame, added after this run, puts the first peak after a clock A
return at sample 254 after the `clk_a` reset: it reads code 0 and ranks below the 20 dB sectors.

## 5 RTL

The change stays in the noise and SNR path of frame_detector. The search is not touched. det_valid
still comes 45 cycles after the look-ahead end enters the receive core (unit test, both seeds), so
no cycle is added between the last chip and the record. The no-gap decision is taken four cycles
after the report, from the complete flag read with the gap log.

Out of context at 160 MHz (`make ooc UNIT=frame_detector FREQ=160`, seed 1, and the same netlist on
seeds 2 and 3) the detector reaches the figures in the following table, against the record before
on the same tools.

| Seed | Before (MHz) | After (MHz) | Worst path after |
|-----:|-------------:|------------:|------------------|
| 1    | 169.46       | 173.97      | noise average update, a2_weight to average |
| 2    | 172.09       | 175.81      | search compare, s3_mag2 to s4_above_prior |
| 3    | 179.05       | 181.79      | noise ring EBR to gap_held |

```
Info:   clk-to-q  0.40  0.40 Source a2_weight_TRELLIS_FF_Q.Q
Info:      setup  0.00  5.75 Source average_TRELLIS_FF_Q_11.DI
Info: 2.10 ns logic, 3.65 ns routing
Info: Max frequency for clock 'clk': 173.97 MHz (PASS at 160.00 MHz)
```

The resources of Yosys, for the detector alone and for the whole image, before (commit 81320f8)
and after, are given in the following table.

| Cell       | Detector before | Detector after | Image before | Image after |
|------------|----------------:|---------------:|-------------:|------------:|
| LUT4       | 2482            | 2525           | 14936        | 15060       |
| CCU2C      | 1962            | 1972           | 9226         | 9209        |
| TRELLIS_FF | 6017            | 6065           | 33890        | 33987       |
| DPR16X4    | 24              | 24             | 140          | 140         |
| DP16KD     | 1               | 1              | 129          | 129         |
| MULT18X18D | 10              | 10             | 132          | 132         |

The unit test of the receive core now drives both data flags. It starts with stream A and B
without data for 9 and 20 cycles, puts one frame per stream ahead of slot 0 (a window before
index 0 on A, a window just after the first cycles without data on B), and adds three slots with
cycles without data at the first and the last block of a window and beside it. Its coverage check
fails unless each of the four cases is reached. It was seen to fail with the complete flag left
out of the no-gap decision, with the present ring written as always present, and with the count of
cycles without data never decremented. The model tests test_first_gap_at_index_zero and
test_no_gap_where_the_stream_had_no_data were seen to fail with the model's complete test left
out.

## 6 Commands

The figures come from the commands below, run from the repository root, with the default seed
20261221 and 2 worker processes for measure_snr.py.

| Figures | Command | Time |
|---------|---------|-----:|
| sections 3, methods and DR-2 cases | `python3 scripts/measure_snr.py --only methods --only dr2` | 1 min 11 s |
| section 1, spread and right-angle energy, clipping | `python3 scripts/measure_snr.py --only spread` | 1 s |
| section 3, the RTL on the DR-2 scenarios | `make tb` (dr2_alternating), `python3 tb/run.py --set full dr2_full` | 4 min 11 s, 42 s |
| section 4, stop_b_last | `make tb` | |
| section 5, out of context | `make ooc UNIT=frame_detector FREQ=160`, then nextpnr with `--seed 2` and `--seed 3` on its unit.json | 1 min 18 s for seed 1 |
| section 5, resources | `make synth`, and the same script on the RTL of commit 81320f8 | 1 min 46 s |

`make lint`, `make model-test` (135 passed, 5 expected failures), `make flow-test`,
`make unit-detector`, `make tb` (25 passed, dr2_alternating an expected failure), the planted
faults (`python3 scripts/plant_faults.py run --jobs 4`, 11 caught) and `make synth` passed on this
change.

## 7 Open

DR-2 is not met after three methods. The best figures remain those of the gap estimate, with the
noise set per frame 3 of 32 records of dr2_alternating and 57 of 256 of dr2_full outside 1 dB, and
at constant noise 94.5 to 99.4% of frames within 1 dB from 5 to 20 dB at levels 16 to 90 and 96.7 to
99.6% at 25 dB at levels 32 to 90. The causes are the scatter of one 128-sample gap where the noise
changes per frame, and above 25 dB the 8-bit input, against whose own SNR the estimate is within 1
dB for 81.9 to 99.1% of frames at levels 16 to 90.

Not run were the full-length scenarios other than dr2_full, place and route of the whole image, and
the gate-level and four-state runs. The image grows by 124 LUT4 and 97 flip-flops in synthesis. The
change is in the detectors, whose paths are the worst of `clk_a`, and the routed `clk_a` margin was
0.3 to 5.3%, so the four seeds must be run again before a release. The clock A return scenario
(stop_a_first_frame) was added after this run. make lint did not flag
the first version of the present flags, which assigned one register from two always_ff blocks. Only
the Yosys log of the first out-of-context run showed it ("multiple conflicting drivers"), and the
unit test passed with it.
