# SWEEPS_OVERWRITTEN During a Hand-Over, 2026-12-23

## 1 Cause

The metric table counts an overwrite when a sweep completes and the host is not free with no
hand-over running (`overwrite <= sweep_complete && !(host_free && !handover)` in
rtl/metric_table.sv). A sweep that completes while the previous sweep's hand-over runs, with the
host holding no buffer, is therefore counted. It waits in the write buffer and is handed over at
the host's release, because the hand-over ends with the host holding the handed-over buffer. The
interface named only a sweep that finds the host holding its buffer, and the host checker did not
predict the counter at all. Only hand-written deltas in three full-length scenarios checked it, and
one_slot_after_140_full, the one scenario that reaches the hand-over case, read it without a check.

## 2 Change

The RTL is unchanged. The interface now states the case (Sweep Detector Interface, sections 4.6,
4.8 and 5) and the specification's counting sentence follows (section 6.4). The ownership model of
tb/host_check.py, which already decides which sweep each publish hands over, also lists every
sweep that waits. The register timeline adds one for each, clears the counter at power-on and at a
clk_sys reset, and accepts either count for a completion within 0.3 us of a release or a clk_sys
reset. Every read of SWEEPS_OVERWRITTEN in every scenario is compared with it, with the usual 1 us
for the crossing. one_slot_after_140_full and one_slot_after_140_held_full also state the count at
their reads of each sweep.

## 3 Runs

Verilator 5.046 on the 8- and 140-slot models of the RTL of commit e46fe82, with the checker of
this branch:

    python3 tb/run.py --set full --jobs 3 one_slot_after_140_full one_slot_after_140_held_full \
        host_handover_140_full
    python3 tb/run.py --set full --jobs 6
    make tb-ci

The reads checked are given in the following table.

| Scenario                          | Reads of the counter checked, before | After | Sweeps that waited | During a hand-over |
|-----------------------------------|--------------------------------------|-------|--------------------|--------------------|
| one_slot_after_140_full           | 0 of 3                               | 3     | 1                  | 1                  |
| one_slot_after_140_held_full      | 1 of 4 (delta only)                  | 4     | 2                  | 0                  |
| host_handover_140_full            | 3 of 5 (deltas only)                 | 5     | 1                  | 0                  |
| other full-length scenarios       | 0                                    | 24    |                    | 0                  |
| ci set, 17 scenarios with reads   | 0                                    | 89    |                    | 0                  |

All three scenarios passed (49.3, 49.3 and 90.8 s). In one_slot_after_140_full the one-slot sweep
completed at 741.100 us while the long sweep's hand-over ran, and both reads after it show +1 since
the start. The whole full set gave 15 passes and the three listed expected failures (dr2_full,
startup_stops_a_full, startup_stops_b_full) in 433 s, and the ci set 40 passes and dr2_alternating
as expected failure. No completion fell within 0.3 us of a release or a clk_sys reset in any run.

The check was seen to fail on two bad inputs, on the logs of the same run of
one_slot_after_140_full. With the checker counting only a sweep that finds the host holding, as
the old wording reads:

    FAIL sweep 0: SWEEPS_OVERWRITTEN reads 0x1 at 745.8133 us, expected 0x0
    FAIL sweep 1: SWEEPS_OVERWRITTEN reads 0x1 at 779.0633 us, expected 0x0

With the scenario's expectation at the read of sweep 0 set one too high:

    FAIL sweep 0: SWEEPS_OVERWRITTEN field went from 0 to 1 (+1), expected +2..2

## 4 Not checked

Only one_slot_after_140_full, a full-length scenario, has a sweep that completes during a
hand-over, so CI does not reach the case. A completion and a release in one clk_sys cycle
(Sweep Detector Interface, section 5) is not placed by any scenario, and the checker accepts either
count there. No scenario reads the counter across a clk_sys reset with a sweep waiting.
