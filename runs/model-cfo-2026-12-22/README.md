# CFO Estimate: Gain in the CORDIC and the Specified Range, 2026-12-22

## 1 Cause

The CFO code, the CORDIC angle of M at the peak, read about 4.2% low at every level and SNR. The
channel filter's response falls across the chips' band. An offset moves that band off centre, so
the filter weakens its far side more than its near side and the phase step between chips falls
short of the offset. The error is systematic. At 20 MHz, 30 dB and level 32 the mean of 512 frames
read 222 codes (812 kHz) low, with a standard deviation of 43 codes per frame. The ratio of
reading to offset over the whole code range is given in the following table (30 dB, 512 frames
per point, mean of both signs on levels 32 and 90).

| CFO (MHz)        | 10     | 20     | 40     | 60     | 80     | 90     | 100    | 110    |
|------------------|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|
| Reading / CFO    | 0.9600 | 0.9593 | 0.9573 | 0.9573 | 0.9670 | 0.9786 | 0.9955 | 1.0181 |

The ratio stays within 0.956 to 0.961 from 10 to 60 MHz on both signs, so one gain fits there.
Beyond 60 MHz the filter cuts into the band itself and the ratio comes back to 1 and above it. The
requirements give no CFO range, so the range was derived from detection. At -3 dB at least 99.2%
of frames are found up to 20 MHz on levels 8, 32 and 90, and 95.8 to 98.6% at 40 MHz.

The CORDIC's own error at small \|M\| (184 codes at \|M\| = 128) turned out to be a small part of
the error wherever \|M\| is that small. At level 8 (median \|M\| about 90) and level 16 (about 370)
the rounding of the product d dominates, and an exact angle in place of the CORDIC takes at most
55 and 12 codes off an rms error of 1,086 to 1,648 and 134 to 250 codes.

## 2 Fix

The gain ``CFO_GAIN`` / 4096 = 4276 / 4096 (1.04395) is carried by the CORDIC's arctangent table
and half-turn constant, computed by model/gen_rtl_tables.py, so no multiplier and no stage is
added. The angle has ``CFO_FRAC`` (4) fraction bits and 21 bits in all, the start value holds the
rounding half, the half-turn takes the sign of MQ, and the output saturates at 32767 and -32768
instead of wrapping. The gain is 4096 divided by the least-squares ratio of 30,720 frames at +-5 to
+-40 MHz, 30 dB and levels 32, 64 and 90:

```
| frames | reading / CFO | correction | correction x 4096 |
| 30720 | 0.95790 | 1.04395 | 4276 |
```

The same measurement after the change gives a ratio of 1.00001. Each angle stage now uses one
adder with a constant chosen by the sign of y, where the old code had a sum and a difference under
a select. That saves more than the five extra angle bits cost. The specified CFO range of +-20 MHz,
the error bounds and the CORDIC's precision are in *Sweep Detector Specification*, section 4.4, and
the arithmetic in *Sweep Detector Data Formats and Arithmetic*, section 3.8.

## 3 Figures

The largest mean error of one offset and the largest rms error of one offset inside +-20 MHz (-20,
-10, -5, -2, 0, 2, 5, 10 and 20 MHz, 512 frames each) are given in the following table, in codes of
3.662 kHz.

| Level   | SNR dB   | Mean before | Mean after | Rms before | Rms after |
|---------|----------|------------:|-----------:|-----------:|----------:|
| 32-90   | 20 to 35 | 227.0       | 13.3       | 231.6      | 60.2      |
| 32-90   | 10       | 238.1       | 15.6       | 255.1      | 103.5     |
| 32-90   | 5        | 260.5       | 31.7       | 315.5      | 191.3     |
| 32-90   | 0        | 336.2       | 110.8      | 532.7      | 445.4     |
| 32-90   | -3       | 407.2       | 184.9      | 825.5      | 788.8     |
| 24      | 10 to 35 | 237.1       | 48.8       | 258.8      | 108.2     |
| 16      | 10 to 35 | 360.3       | 281.4      | 372.4      | 292.7     |
| 8       | 10 to 35 | 2283.0      | 2263.7     | 2295.6     | 2277.5    |

Levels 32, 48, 64 and 90 were run. At 0 and -3 dB the reading is also pulled toward zero at level
32 (+76 and -111 codes at -20 and +20 MHz and 0 dB), which the gain does not touch. Below level 32
the error follows the rounding of d and no gain corrects it.

The mean error along the code range at 30 dB and level 90 is given in the following table. At 90
MHz and above the gain makes the reading worse than the plain angle.

| CFO (MHz)    | 10     | 20     | 40     | 60     | 80     | 90     | 100    | 110    | 120    |
|--------------|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|
| Before       | -106.8 | -222.7 | -465.2 | -690.2 | -707.2 | -517.1 | -114.9 | 543.4  | 1435.8 |
| After        | 9.1    | 7.9    | -5.9   | -0.3   | 221.8  | 540.3  | 1079.9 | 1887.8 | 61.9   |

At 120 MHz the plain angle wrapped to about -114.7 MHz and the corrected code saturates. From 30 to
60 MHz at levels 32 and 90 and 10 to 30 dB the mean error of each offset is 51 codes or less after
the gain, against 337 to 733 before.

The mean error depends on the sampling phase of the chips, by -25 to +92 codes at 20 MHz, 30 dB
and level 32 after the gain (-142 to -255 before), so frames at one phase keep up to about 1.7% of
the offset. The uniform phase of the run averages it out.

The CORDIC's largest error against the exact angle of the integer M times the gain (4096 angles
per magnitude) is given in the following table, in codes.

| \|M\|       | 32  | 64  | 128 | 256 | 512 | 1024 | 2048 | 4096 | 65536 |
|-------------|----:|----:|----:|----:|----:|-----:|-----:|-----:|------:|
| Before      | 770 | 359 | 184 | 112 | 49  | 34   | 15   | 8    | 3     |
| After       | 805 | 376 | 194 | 117 | 52  | 37   | 15   | 8    | 2     |

Detection does not depend on the CFO path. The table of frames found at -3 dB is the same before
and after, line for line.

## 4 Commands

The after figures come from the working tree, the before figures from the same script on a copy of
the model and package of commit 81320f8, with `--gain 1` for the CORDIC table. Both used the default
seed 20261222 and 4 worker processes.

| Figures                   | Command                                                             | Time     |
|---------------------------|---------------------------------------------------------------------|---------:|
| after, all tables         | `python3 scripts/measure_cfo.py --json build/cfo/after.json`        | 6 min 27 s |
| before, all but magnitude | `cd build/cfo/base && python3 scripts/measure_cfo.py --gain 1`      | 5 min 3 s |
| before, magnitude         | `cd build/cfo/base && python3 scripts/measure_cfo.py --gain 1 --only magnitude` | 9 s |

The copy was made with `git show 81320f8:<file>` for model/*.py and rtl/sweep_pkg.sv into
build/cfo/base, with scripts/measure_cfo.py and scripts/measure_rates.py beside them. The magnitude
table was added to the script after the before run, which otherwise used the same code.

## 5 RTL

The receive core's unit test (`make unit-detector`, seeds 1 and 2) passes bit for bit with the
model. Its stimulus now ends with frames at +-90 and +-114 MHz on both streams, which take the
CORDIC through both half-turns and both saturated codes, and the test fails unless each of those
four cases occurs. Two faults planted by hand in a copy of the RTL (half-turn constants swapped,
saturation removed) each failed both streams' detections and records. In the model tests, a
wrapping output failed four tests and a table package left at another gain failed
test_rtl_tables_match_model. Look-ahead end to det_valid stays 25 cycles, so the path from the
last chip to the record is unchanged.

`make tb TB_JOBS=4 TB_BUILD_JOBS=4` passed the 26 CI scenarios in 4 min 58 s, with dr2_alternating
as its expected failure and early_missed at 948.6 ns as before. Those scenarios keep the CFO within
+-3 MHz, so they compare the new codes but not the half-turns or the saturation. `make faults`
caught 11 of 11 active faults. `make lint`, `make model-test` (129 passed, 5 expected failures),
`make synth` and `make pack` passed.

Out of context at 160 MHz the frame detector and the unchanged commit 81320f8 reach the figures of
the following table. Seed 1 is `make ooc UNIT=frame_detector FREQ=160` (static placer), and seeds 2
to 5 reran its nextpnr command on the same netlist with `--seed n`. The netlist of commit 81320f8
came from scripts/synth_ooc.tcl on a copy of its RTL in build/cfo/base_rtl. The worst path of every
seed lies in the noise average or the noise ring read, which did not change.

| Seed  | Before (MHz) | After (MHz) |
|-------|-------------:|------------:|
| 1     | 178.99       | 174.52      |
| 2     | 181.23       | 162.18      |
| 3     | 180.80       | 175.32      |
| 4     | 182.32       | 183.05      |
| 5     | 185.80       | 183.39      |

```
Info:      setup  0.00  6.17 Source average_TRELLIS_FF_Q_13.DI
Info: Max frequency for clock 'clk': 162.18 MHz (PASS at 160.00 MHz)
  posedge clk -> posedge clk: 6.17 ns, 17 logic levels
      a2_weight_TRELLIS_FF_Q -> average_TRELLIS_FF_Q_13
```

The cell counts before and after are given in the following table, from `make synth`, `make pack`
and the out-of-context run of seed 1. The before column ran scripts/synth.ys and the same nextpnr
packing command on the copy of the RTL of commit 81320f8.

| Cells                       | Before  | After   |
|-----------------------------|--------:|--------:|
| Whole image, LUT4 (synth)   | 14,936  | 14,698  |
| Whole image, CCU2C (synth)  | 9,226   | 9,098   |
| Whole image, FF (synth)     | 33,890  | 34,056  |
| Whole image, LUT4 packed    | 38,866  | 38,272  |
| Whole image, MULT18X18D     | 132     | 132     |
| Frame detector, LUT4 packed | 7,444   | 7,189   |
| Frame detector, TRELLIS_FF  | 6,017   | 6,100   |

## 6 Open

No bound is given below level 32 or for the mean at 0 and -3 dB, and the figures hold for the
transmitter model's raised-cosine chips only. A different pulse or analog filter at the radio
changes the tilt and so the gain. From 90 MHz the gain does worse than the plain angle. Not run:
place and route of the whole image, the full-length scenarios, the release checks and the slow model
tests. The out-of-context Fmax fell by 4.5 to 19 MHz on seeds 1 to 3 and by 2.4 MHz on seed 5, and
rose by 0.7 MHz on seed 4, always on a path the change did not touch. Seed 2 keeps only 1.4% over
160 MHz.
