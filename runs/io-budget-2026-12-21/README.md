# External Interface Budgets on the Four Routed Seeds, 2026-12-21

## 1 Cause

The quad-SPI read budget of `scripts/io_budget.py` ended in a figure it could not check: 14.58 ns
of 17 ns were left for the SCK input buffer, the global tree, the I/O register clock-to-out and the
output buffer, each marked "not modelled, data sheet, open". A budget with open terms cannot fail,
and the script passed every seed with

```
OPEN: clock-to-out of the I/O cell registers, the I/O buffers and the global clock tree are not modelled by nextpnr and must come from the data sheet
Result: PASS, with the open figures above assumed
```

The 17 ns also counted the board delay once, although SCK crosses the board to the image and the
data cross it back. The beam-select skew was one estimate of 2 ns, the radio control inputs had no
budget, and the stream calibration accepted a lane with an error-free run of 4 DELAYF taps (about
100 ps), which leaves 25 ps on its short side after centring.

## 2 Fix

Every figure that the routed design does not give now has a value and a source in the tables of
*Sweep Detector Specification*, section 10.9, and `scripts/io_budget.py` reads them by symbol. The
read data limit is 20 - 2 - 1 - 1 = 16 ns. The beam-select skew is built from the clock skew, the
routed spread of clock arrival and pad path, the register and buffer spreads and the board skew.
The radio control inputs are traced in the SDF to their `clk_sys` synchronizers. The stream input
budget sets `EYE_MIN_TAPS` to 25 in `rtl/sweep_pkg.sv`, read by `rtl/capture.sv` and by the script.
The script fails on a negative margin, on a figure that is missing, has no source or is not a number,
and on a path that it cannot trace.

## 3 Run

The script of this change was run on the log, report and SDF of each seed of set s of record
pnr-2026-12-21-chain-floorplan (nextpnr-ecp5 0.11.1, HeAP, router2 with timing-driven rip-up), with
Python 3.11.7. No place and route was run for this record. For each seed N:

```
python3 scripts/io_budget.py --log seedN/pnr.log --report seedN/report.json \
  --lpf constraints/sweep_detector.lpf --sdf seedN/top.sdf --spec doc/specification.rst \
  --package rtl/sweep_pkg.sv --out io_budget.txt
```

Seed 1 reports, among its lines,

```
  acceptance margin, kept less drift                                                      0.010  derived
  skew between any two beam-select pins at the radio                                     2.000  derived
  SCK pin to IO valid, allowed maximum                                                  16.000  derived, period less setup and board twice
  SCK pin to IO valid                                                                   11.421  derived
  read data margin, maximum                                                              4.579  derived
  sector ID margin before frame start                                   20.989  derived
Result: PASS
```

## 4 Results

The margins before and after this change are given in the following table, in ns. Before is the
`io_budget.txt` written by `make pnr` in the original run.

| Margin | Before, seeds 1 to 4 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|---------------------|-------:|-------:|-------:|-------:|
| QSPI IO setup | 0.830, 2.046, 1.525, 2.857 | 0.830 | 2.046 | 1.525 | 2.857 |
| QSPI IO hold | 3.489, 3.351, 3.756, 3.590 | 3.489 | 3.351 | 3.756 | 3.590 |
| CS_n release | 8.830, 8.646, 8.528, 8.662 | 8.830 | 8.646 | 8.528 | 8.662 |
| CS_n assertion | 4.003, 4.017, 4.017, 4.003 | 4.003 | 4.017 | 4.017 | 4.003 |
| QSPI read data valid | 14.579 of 17 left open | 4.579 | 4.579 | 4.579 | 4.579 |
| QSPI read data held | not checked | 0.999 | 0.999 | 0.999 | 0.999 |
| beam-select setup and hold | 4.111 (skew estimated) | 4.111 | 4.111 | 4.111 | 4.111 |
| beam-select register to pin, of 5 ns | not checked | 0.400 | 0.400 | 0.400 | 0.400 |
| sector ID before frame start | not checked | 20.989 | 20.701 | 20.799 | 21.002 |
| sector ID after frame start | not checked | 52.201 | 51.924 | 52.030 | 52.678 |
| sweep and frame start pulse | not checked | 18.358 | 18.358 | 18.358 | 18.358 |
| sweep start lead | not checked | 88.667 | 87.620 | 87.439 | 87.880 |
| stream acceptance over the drift | not checked (4 taps) | 0.010 | 0.010 | 0.010 | 0.010 |

The check passes on all four seeds. The routed figures did not change, so the input margins are
the same as before.

## 5 Not checked

The device figures are allowances. None was read from the *ECP5 and ECP5-5G Family Data Sheet*,
and the IDDRX2F window of 0.640 ns comes from an example in the *ECP5 and ECP5-5G High-Speed I/O
Interface* technical note, section 5.13.2, whose text refers to the data sheet for the current
figure. The radio, host and board figures are assumed. The margins of the stream acceptance
(0.010 ns) and of the read data hold (0.999 ns) are the smallest and rest most on these
allowances. The RTL of the routed runs has `EYE_MIN_TAPS` at 4, so the routed netlists are not
those of this change. The constant changes one compare of the calibration engine and was not
placed and routed. A calibration with a narrow eye was not simulated here.
