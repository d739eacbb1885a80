# Sweep Start Against Frame Start, 2026-12-24

## 1 Cause and fix

A sweep of SLOT_COUNT 2 whose next sweep start rose 15 ns after its completing frame start was
aborted and never pushed, and SWEEPS_ABORTED and FRAMES_EXTRA each rose by one. The scheduler
formed the sweep-start edge combinationally in the cycle in which the synchronized edge was seen,
while the frame-start edge was registered one cycle later so that the sector ID is taken then. A
frame start seen one cycle ahead of a sweep start therefore met it in the same cycle, took no slot
and left the sweep one frame short. A sweep start and a frame start at the same instant showed the
opposite fault: the frame start took slot 0 of the new sweep.

The sweep-start edge is now registered like the frame-start edge (commit edbe738), so both events
act one `clk_sys` cycle after their synchronized edges are seen. A probe of that RTL still lost a
complete sweep when the next sweep start came 2 or 5 ns after its last frame start, because both
edges were then synchronized in one cycle and the rule of that time gave the cycle to the sweep
start. The data formats give no least time from a sweep's last frame start to the next sweep
start, so a sweep start seen with the frame start that completes the sweep in progress now waits
one cycle (commit 9ea548d), and only other frame starts seen with a sweep start take no slot. At
the pins the checker gives a frame start at the instant of a sweep start a slot only when it
completes the active sweep. dr9_sweep_start, which had its second sweep start at the instant of
that sweep's first frame, starts it 100 ns after the first sweep's last frame start and 900 ns
ahead of its own first frame.

## 2 Tests

The unit cases and scenarios below were run on both steps of the fix. The figures of the second
step are given after the table.

The scheduler's unit testbench has two new cases. Case 16 places the sweep start one cycle after
(after-last), in the same cycle as (with-last) or one cycle before (before-last) the completing frame
start, and in the same cycle as (with-next) or one cycle before (before-next) the next sweep's first
frame start. Case 17 (late-start-0 to late-start-10) is the 15 ns case with SLOT_COUNT 2 then 1 at
11 phases of `clk_sys`, with the synchronized edges one cycle apart at 7 phases and two at 4. Each
case checks the cycles of the synchronized edges, both counters, both pushes, the table entries and
ranks against the model and both hand-overs. The scenarios sweep_start_after_last_full and
sweep_start_with_frame_full (full set) do the same at the pins.

The results before and after the fix are given in the following table.

| Test | RTL before the fix (83cb1a2) | First step of the fix (edbe738) |
|---|---|---|
| tb_sweep_scheduler, 128 slots | 221 errors | pass, 53 sweeps equal to the model |
| tb_sweep_scheduler, 140 slots | 211 errors | pass, 53 sweeps equal to the model |
| sweep_start_after_last_full | fail | pass (71.3 s of simulation) |
| sweep_start_with_frame_full | fail | pass (70.9 s of simulation) |
| dr9_sweep_start (second sweep 100 ns after the last frame start) | not run | pass, 879.1 to 879.2 ns from the last chip to the last strobe over 3 sweeps |

On the RTL of commit 9ea548d, case 16 with-last expects the completing frame start to fill its
slot with the sweep start in the same cycle, and the new sub-case with-first expects a frame start
in slot 0 of a two-slot sweep, seen with a sweep start, to take no slot, count in FRAMES_EXTRA and
abort the sweep. The scheduler testbench passes at 128 and 140 slots with 55 sweeps equal to the
model, and with-last fails on the first step of the fix with 23 errors at each slot count. The
full-set scenario sweep_start_with_last_full starts the next sweep 0 ns and 5 ns after a completing
frame start, each pair seen in one `clk_sys` cycle, and passes (last chip to last strobe 715.0 to
737.2 ns), while the first step of the fix fails it with 14 failures.

```
ERROR with-last: aborted sweeps is 1, expected 0
ERROR with-last-2: 0 beam entries, expected 2
FAIL no record for stream A slot 1 of sweep 0 (frame start 606.100 us)
FAIL sweep 0: no beam-select burst within 3 us of its last frame start
```

The failing lines on the RTL before the first step are the following.

```
ERROR after-last: aborted sweeps is 1, expected 0
ERROR after-last: extra frame starts is 1, expected 0
ERROR after-last-1: 2 beam entries, expected 3
ERROR with-next-2: slot 0 (rank 1) word 0 is 000001d053010067, expected 000001d05301000e
ERROR late-start-0-1: host sweep slot count is 1, expected 2
FAIL sweep 1: no beam-select burst within 3 us of its last frame start
FAIL sweep 1: SWEEPS_ABORTED field went from 0 to 1 (+1), expected +0..0
FAIL sweep 1: FRAMES_EXTRA field went from 0 to 1 (+1), expected +0..0
FAIL sweep 1 slot 0: table word 0 is 0x000000e0b5ff0067, expected 0x000000e081ff0060
```

## 3 Not covered

before-last, before-next and late-start-7 to late-start-10 pass on the RTL before the fix as well,
because that RTL already ordered those cases correctly. A copy of the scheduler whose sweep start
acts one cycle later still fails before-last (19 errors), before-next (18) and with-last (13).
sweep_start_after_last_full has its edges one cycle apart only at the testbench's `clk_sys` phase.
A change of the clock models could place them two cycles apart, where the scenario passes on either
RTL; the unit case checks the spacing itself.
