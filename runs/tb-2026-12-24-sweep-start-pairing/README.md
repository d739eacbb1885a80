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
act one `clk_sys` cycle after their synchronized edges are seen, and the pairing follows *Sweep
Detector Interface*, section 5. The top-level checker now gives no slot to a frame start at the
instant of a sweep start, and dr9_sweep_start, which had its second sweep start at that instant,
starts it 100 ns after the first sweep's last frame start and 900 ns ahead of its own first frame.

## 2 Tests

The scheduler's unit testbench has two new cases. Case 16 places the sweep start one cycle after
(after-last), in the same cycle as (with-last) or one cycle before (before-last) the completing frame
start, and in the same cycle as (with-next) or one cycle before (before-next) the next sweep's first
frame start. Case 17 (late-start-0 to late-start-10) is the 15 ns case with SLOT_COUNT 2 then 1 at
11 phases of `clk_sys`, with the synchronized edges one cycle apart at 7 phases and two at 4. Each
case checks the cycles of the synchronized edges, both counters, both pushes, the table entries and
ranks against the model and both hand-overs. The scenarios sweep_start_after_last_full and
sweep_start_with_frame_full (full set) do the same at the pins.

The results before and after the fix are given in the following table.

| Test | RTL before the fix (83cb1a2) | RTL after the fix |
|---|---|---|
| tb_sweep_scheduler, 128 slots | 221 errors | pass, 53 sweeps equal to the model |
| tb_sweep_scheduler, 140 slots | 211 errors | pass, 53 sweeps equal to the model |
| sweep_start_after_last_full | fail | pass (71.3 s of simulation) |
| sweep_start_with_frame_full | fail | pass (70.9 s of simulation) |
| dr9_sweep_start (second sweep 100 ns after the last frame start) | not run | pass, 879.1 to 879.2 ns from the last chip to the last strobe over 3 sweeps |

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
