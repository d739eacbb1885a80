# Stepped Margins of the Clock A Stop and Early-Frame Cases, 2026-12-21

## 1 Cause

Two cases of the 1 us result limit had thin derived margins and were measured only at the points
that their CI scenarios try: a frame early on one stream and missed on the other (derived worst
986.9 ns after the early last chip) and clock A stopping just before the last record leaves
``clk_a`` (derived worst 984.2 ns). The CI scenarios early_missed and stop_a_latest measure 948.6
and 912.5 ns at two and three points.

## 2 Runs

Three full-set scenarios step the point across the frame, one point per sweep:

| Scenario          | Points                                                              |
|-------------------|---------------------------------------------------------------------|
| early_steps_full  | last frame early by 0 to 48 samples in steps of 4, on stream A with B missing and on stream B with A missing (26 sweeps) |
| stop_a_steps_full | clock A stopped 0 to 1300 ns after the last frame start, steps of 100 ns (14 sweeps) |
| stop_a_fine_full  | clock A stopped 1000 to 1300 ns after the last frame start, steps of 20 ns (16 sweeps) |

Each was run with `python3 tb/run.py <scenario>` on the Verilator model of the top level, once on
the landing RTL (commit 8ed2617) and once on the RTL with every unit built (the RTL of the commit
that adds this record). The first run of stop_a_fine_full failed its deadline check, because the
check matched the next frame's detection by its stamp value alone and stamps repeat after a
``clk_a`` restart. The check now takes only detections after the stamp's own time, and both runs
below are with that check.

## 3 Results

| Scenario          | Landing RTL, last chip to eighth strobe (ns) | Whole image (ns) | Derived worst (ns) |
|-------------------|---------------------------------------------:|-----------------:|-------------------:|
| early_steps_full  | 845.8 to 957.0                               | 845.8 to 957.0   | 986.9              |
| stop_a_steps_full | -132.0 to 923.6                              | -154.2 to 923.6  | 984.2              |
| stop_a_fine_full  | 812.5 to 934.7                               | 790.2 to 934.7   | 984.2              |

The worst measured times are 957.0 ns for the early frame (43.0 ns under the limit) and 934.7 ns
for the clock A stop (65.3 ns under it). A negative figure is a sweep whose slot closed at the stop
before the halted frame's last chip reached the pins. The snippet store and the host port add no
step to either push, because the record is not held back for its snippet and the beam-select
burst does not wait for the host, so both derivations of the specification, section 10.1, stand
unchanged.

## 4 Not checked

The stepped runs use one clock phase and drift setting each. The derived worst cases take every
step at its longest and remain the bound.
