# Clock Stop in Progress at the Edge Clock's Restart, 2026-12-23

## 1 Cause

A forwarded clock stop that was still in progress when the capture start-up restarted the edge
clock, and that returned within about 90 ns of the restart, released the stream domain with no
divider release after the return. The monitor counted `clk_a` behind ECLKSYNCB and was held off
while the start-up stopped the edge clock, its stop detector needed 8 quiet `clk_sys` cycles, and
the gap rule of the start-up waited for a first change after the restart. startup_stops_a_full and
startup_stops_b_full kept the case, a 250 ns stop that begins 100 ns after a 1.5 us stop returns,
as an expected failure. On the RTL of main (cc422a3) the checker reports it as follows.

```
FAIL stream A stop 745.0000 to 745.2500 us (250 ns, static): not flagged, released 360 ns after
  the return, resumed 443 ns after it, with no divider release after the return (stop in progress
  at the edge clock's restart 745.2278 us, back 22 ns after it; phases 744.9611:1 745.0500:2
  745.1389:3 745.2278:4 745.5833:5)
```

## 2 Fix

The monitor counts the forwarded clock at its input buffer, ahead of ECLKSYNCB, divided by 16, so
the start-up's own stop of the edge clock never reaches it and a stop of the radio's clock is seen
in every phase. One 5-cycle rule flags a stop in a running domain and pauses a start-up, and a
pause in any phase from `CLOCK_STOPPED` on sends the sequencer back to `HELD`, which waits for
the clock (Sweep Detector Specification, sections 9.1 and 9.4). A divide-by-8 check of the fabric
clock after the probation flags an edge clock or divider that fails to start again. Its flag is
held until two changes of the forwarded clock, so that a stop seen first by the fabric check gives
one loss. The stop flag now falls at the second change after a return, which moves every release
after a return about 33 ns later, and the testbench's bound from a return to the release went from
0.72 to 0.76 us. Stops shorter than 44.4 ns may still pass unseen, and the radio is assumed not to
make them.

## 3 Runs

The scenarios ran on the Verilator model of the top-level testbench. The before column is the RTL of
main (cc422a3), built from a copy outside the repository, and the after column is commit a26bc7e
with the tests of the merge 5c8b083.

| Run                                      | Before                            | After                     |
|------------------------------------------|-----------------------------------|---------------------------|
| startup_stops_a_full                     | expected failure, 20 of 22 stops  | pass, 22 of 22 stops      |
| startup_stops_b_full                     | expected failure, 20 of 22 stops  | pass, 22 of 22 stops      |
| make tb (ci set, 41 scenarios after the merge) | not run                     | 40 pass, dr2_alternating expected failure |
| startup_stop_restart (ci, T-S46)         | fail on both 250 ns stops         | pass                      |
| make unit-monitor                        | not run                           | pass (3 seeds, ideal and skewed, Icarus) |
| make -C tests/unit/monitor planted       | not run                           | 9 of 9 faults caught      |
| test_reset_ctrl.py (Icarus, Verilator)   | on 011970c, 1 failure (below)     | pass                      |
| pytest tests/flow                        | not run                           | 207 passed                |
| make lint                                | not run                           | clean                     |
| make synth, make pnr (seed 1), make pack | not run                           | pass (section 5)          |
| tb-fourstate, tb-fourstate-no-a, tb-fourstate-no-b (Icarus) | not run          | pass, no unknown output   |

The 250 ns stop 100 ns after the first stop's return is given in the following table, with
times counted from its return.

| Stop of clock | Before                                   | After                                               |
|---------------|------------------------------------------|-----------------------------------------------------|
| A             | not flagged, released 360 ns, no divider release after the return | flagged 50 ns after it began, divider released 256 ns, released 722 ns, resumed 806 ns |
| B             | not flagged, released 359 ns, no divider release after the return | flagged 72 ns after it began, divider released 267 ns, released 734 ns, resumed 908 ns |

Over all eleven second stops of each scenario the release came 722 to 741 ns (A) and 726 to 748 ns
(B) after the return, and capture resumed 806 to 824 ns (A) and 899 to 918 ns (B) after it. In the
CI set capture resumed 811 to 833 ns after clock A returned and 892 to 918 ns after clock B, against
767 to 793 and 859 to 889 ns before (Sweep Detector Specification, section 10.5). With the old
bound of 0.72 us the host checker fails startup_holds, whose release after a hold in a start-up
came 729 ns after the return.

The tests written for the new behaviour (T-S46, merged from their own branch) found one fault in
the RTL of commit 011970c, where the fabric flag was combinational. A 250 ns stop of clock A that
begins 103.7 ns after the release was first seen by the fabric check, the sequencer went to `HELD`,
`settled` fell and took the fabric flag with it before the stop flag rose, so the start-up began
again with the clock still stopped.

```
FAIL: stream A, 250.0 ns stop 103.7 ns after phase 5: start-up began at 789102.0 ns, 164.8 ns
  before the clock returned
```

The fabric flag held until two changes of the forwarded clock (commit a26bc7e) removes it, and the
testbench's listed miss was taken out again. Two planted faults of the fabric check were rewritten
for the registered flag, and both are caught.

## 4 Out-of-context timing

`make ooc` at 320 MHz, a third above the forwarded clock, at commit a26bc7e:

```
clock_activity  src_clk     722.54 MHz   fabric_clk 768.64 MHz   clk 199.04 MHz (FAIL at 320)
reset_ctrl      lvds_a_clk 1270.65 MHz   lvds_b_clk 1406.47 MHz  clk_sys 233.59 MHz (FAIL at 320)
```

The `clk_sys` logic of both units is timed at 320 MHz by the run, which applies one frequency to
every clock, and passes the 120 MHz of the unit table. The monitor takes 77 LUT4 and 48 flip-flops.

## 5 Routed run

`make synth` and `make pnr` on seed 1 at commit a26bc7e with the crossing rules of commit c593331
passed every check of the stage (timing, crossings, I/O budgets, floorplan, endpoints). nextpnr
promotes each edge clock to its bank's ECLK and the forwarded clock's input net to the global network
for the monitor, and routes both.

```
Info: Promoted 'u_phy_a.eclk' to bank 6 ECLK0.
Info:     promoting clock net lvds_a_clk$TRELLIS_IO_IN to global network
  lvds_a_clk$TRELLIS_IO_IN    703.23     240.04    193.0  PASS
  lvds_b_clk$TRELLIS_IO_IN    550.66     240.04    129.4  PASS
  clk_a                   128.35     120.00      7.0  PASS
  clk_sys                  97.92      90.00      8.8  PASS
  C7   reset   into lvds_a_clk   2   0.88   4.167  PASS   u_resets.request_monitor_a -> u_resets.u_sync_monitor_a.stage
  C7   reset   into lvds_b_clk   2   0.90   4.167  PASS   u_resets.request_monitor_b -> por_monitor_b
  C9   bit     into clk_sys      4   1.13   4.167  PASS   u_mon_a.u_sync.d -> u_mon_a.u_sync.stage[0]
```

The whole image used 46,650 LUT4, 43,087 flip-flops, 160 DP16KD and 132 MULT18X18D. Seeds 2 to 4
were not run. Whether ECLKSYNCB opens on a returning clock without a runt pulse could not be
checked, because its stop synchronization is not described in the documents read.

## 6 Not run or not checked

- The fabric clock check is tested in tb_clock_activity only. No top-level scenario has an edge
  clock that fails to start again, because the ECP5 simulation models always start.
- No scenario reads RESTARTS and CLOCK_LOSSES around a stop inside a start-up, and none starts a
  forwarded clock late after power-on.
- The planted fault F020 (`$clog2(LIMIT + 1)` to `$clog2(LIMIT + 0)`) no longer changes the design,
  because LIMIT is now 5 and both give 3 bits. It is missed by `make faults` and is not yet amended
  in the fault table.
- The full set beyond the two scenarios, coverage, the gate-level smoke test and `make faults` as a
  whole were not run. `make pack` passed.
