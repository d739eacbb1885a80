# Frame Starts Around a clk_a Release, 2026-12-22

## 1 Cause

Before DR-43 the sweep scheduler took ``clk_a`` as up one ``clk_sys`` cycle after the capture
sequencer's release request, while the window unit leaves reset up to 25 ns after it. A frame start
just before the window unit's release took a slot but got no stamp, and the slot waited for the
backstop timeout. The guard of ``reset_ctrl`` (``UP_GUARD``, 12 ``clk_sys`` cycles) fixed it and
was shown by the unit testbench of ``reset_ctrl`` alone. The scenario release_frame_start shows it
at the top level.

## 2 Scenario

The scenario has eleven sweeps of eight frames. Frames 1, 4 and 7 of each sweep follow a gap of
4 us, and a release of ``clk_a`` falls next to each of them: the end of a hold forced on the hold
input of ``reset_ctrl`` in sweeps 0 to 8, the return of clock A after a 400 ns stop in sweep 9, and
a SOFT_RESET write that clears bit 0 in sweep 10. The testbench logs the release request
(``request_a``), the window unit's reset, the scheduler's ``down_a`` and every window that the
scheduler opens. Each release frame was placed at its target offset from the request as measured in
a first run, with the cause of the release kept at the same time, so the second run reached every
target exactly. The checker prints the offset of every frame start near a release and fails if the
offsets stop spanning -75 to +145 ns or if fewer than five frame starts, one of them the last of its
sweep, fall 15 to 47 ns before the window unit's release. The other rules of the check are those of
*Sweep Detector Interface*, section 4.7. After every release the host reads STATUS and UNSTAMPED,
and RECORDS_LOST and RECORDS_UNMATCHED are read before the first sweep and after the last.

## 3 Runs

Both runs used Verilator 5.046, the 8-slot model and one process each:

    make TB_BUILD=build/tb TB_BUILD_JOBS=6 build/tb/obj_s8/Vtb
    python3 tb/run.py --build build/tb release_frame_start

The first run is on the RTL of commit 0a75516, which is also the RTL of commit 1688b22. The second
is on a copy of the same tree outside the repository with the parameter default of ``UP_GUARD`` in
rtl/reset_ctrl.sv set to 1, which gives the scheduler's timing before DR-43. The results are given
in the following table.

| Figure                                                     | UP_GUARD 12 (RTL)       | UP_GUARD 1                 |
|------------------------------------------------------------|-------------------------|----------------------------|
| Result                                                     | PASS                    | FAIL, 46 failures          |
| Frame starts near a release, offsets from the request      | 33, -80.0 to +150.0 ns  | 33, -80.0 to +150.0 ns     |
| Scheduler takes clk_a as up after the request              | 133.3 ns                | 11.1 ns                    |
| Slots opened with clk_a down, closed lost at once          | 27, at most 77.8 ns     | 8, at most 74.2 ns         |
| Slots opened with clk_a up                                 | 6, all recorded         | 25, 13 lost                |
| Slots closed by the backstop timeout                       | 0                       | 13, 1445.6 to 1455.6 ns    |
| Reads of UNSTAMPED other than 0 (of 33)                    | 0                       | 13                         |
| Last chip to last strobe over the 11 sweeps                | -258.6 to 879.1 ns      | -258.0 to 1124.1 ns        |
| Sweeps over the 1 us limit                                 | 0                       | 6                          |
| RECORDS_LOST, RECORDS_UNMATCHED between the first and last | +54, +4                 | +42, +0                    |
| Simulation time                                            | 43.1 to 59.3 s          | 41.7 to 47.9 s             |

With the guard, frame starts up to +85 ns from the request are taken with ``clk_a`` down and those
from +92 ns on with it up, against the 89 ns of *Sweep Detector Specification*, section 5.2. The
frame starts at +75 and +85 ns are stamped and their messages still went out, so their four
records arrive after the close and are counted in RECORDS_UNMATCHED. Without the guard the 13 frame
starts from 54.2 to 9.1 ns before the window unit's release (-30 to +15 ns from the request) close
at the backstop, and the frame starts at -35 and +20 ns do not. Some lines of the failing check log follow.

    FAIL sweep 1: last chip to last beam-select strobe 1120.8 ns, limit 1000 ns
    FAIL unstamped 1.7: UNSTAMPED 0x1, expected 0x0
    FAIL the scheduler takes clk_a as up 11.1 to 11.1 ns after the release request, not 133.3 ns
    FAIL sweep 1 slot 7: opened with clk_a up, -25.0 ns from the release request, kinds 2/2 after 1447.2 ns, expected both records
    FAIL sweep 1 slot 7: closed lost 1447.2 ns after its frame start, by the backstop timeout

The simulation time follows the load of the machine. The 59.3 s run had reset_a beside it at
47.5 s, a scenario that took 30 to 34 s on a quieter machine.

The whole ci set of the top-level testbench passed with the scenario on the RTL of commit 1688b22
(33 scenarios, dr2_alternating an expected failure), run with six processes.

## 4 Not checked

The scenario uses one clock phase and drift setting, so the boundaries above hold for the
alignments it reached. Its offsets are tied to the release timing of the RTL it was placed on. If a
change of the release path moves them, the checker fails on the span or on the count before the
window unit's release, and the frames must be placed again. The new probes of the testbench are left
out of the netlist build, and the gate-level run was not repeated. Place and route was not run.
