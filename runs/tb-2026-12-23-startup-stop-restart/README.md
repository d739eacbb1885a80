# Stop in Progress at the Edge Clock's Restart, Tests, 2026-12-23

## 1 Case

A 250 ns stop that begins 100 ns after a 1.5 us stop returns is still in progress when the capture
start-up restarts the edge clock, and it returns about 33 ns after the restart. The scenario
startup_stop_restart runs it once on clock A and once on clock B, checked against the model like
every CI scenario, with the start-up check of test plan row T-S30. It is the shortest case that
startup_stops_a_full and startup_stops_b_full failed on. The monitor and reset_ctrl testbenches
were rewritten for the monitor on the forwarded clock and the 5-cycle stop rule (Sweep Detector
Specification, sections 9.1 to 9.4, Sweep Detector Interface, section 2.3), and the whole set is
test plan row T-S46.

## 2 Before and after

The before column is the RTL of main (cc422a3), built from an exported copy outside the
repository. The after columns are the RTL of wt-startup at commit 011970c and at commit a26bc7e
(merged here as 437c5d0, and unchanged by the merge of 85e11b6). Times are the simulation and total seconds of tb/run.py, with two
scenarios in parallel on a shared machine.

| Run                          | main (cc422a3)           | 011970c                   | a26bc7e                  |
|------------------------------|--------------------------|---------------------------|--------------------------|
| startup_stop_restart         | fail, 4 of 4 stops, 57.1 / 59.4 s | pass, 69.2 / 72.1 s | pass, 48.8 / 51.5 s      |
| startup_stops                | not run                  | pass, 69.9 / 73.1 s       | pass, 49.0 / 51.9 s      |
| startup_stops_a_full         | not run                  | pass, 63.7 / 68.4 s       | pass, 53.8 / 57.4 s      |
| startup_stops_b_full         | not run                  | pass, 70.3 / 74.7 s       | pass, 55.0 / 58.1 s      |
| make unit-monitor            | does not build (ports)   | pass, earlier bounds      | pass, one known miss, then pass with the corrected figure |
| test_reset_ctrl.py           | does not build (ports)   | fail, 1 case              | pass                     |
| make -C tests/unit/monitor planted | not run            | 9 of 9 caught             | 10 of 10 caught          |
| make tb-ci (41 scenarios)    | not run                  | not run                   | 40 pass, dr2_alternating expected failure, 901.7 s |

On main's RTL the checker reports every stop of the scenario, as in the following lines.

```
FAIL stream A stop 605.0000 to 605.2500 us (250 ns, static): not flagged, released 343 ns after
  the return, resumed 427 ns after it, with no divider release after the return (stop in progress
  at the edge clock's restart 605.2167 us, back 33 ns after it; phases 604.9500:1 605.0389:2
  605.1278:3 605.2167:4 605.5722:5)
FAIL stream A: domain released at 605.5932 us, 343 ns after the clock returned at 605.2500 us,
  too soon for a start-up that releases the divider after the return
```

Stream B fails in the same way 14 us later, and the first stop of each pair fails because the
second stop falls between its edge clock restart and its release. On a26bc7e the same stops read
as follows.

```
stream A stop 605.0000 to 605.2500 us (250 ns, static): flagged 61 ns after the stop, divider
  released 256 ns and edge clock restarted 344 ns after the return, released 722 ns after the
  return, resumed 806 ns after it
stream B stop 619.0000 to 619.2500 us (250 ns, static): flagged 61 ns after the stop, divider
  released 256 ns and edge clock restarted 344 ns after the return, released 721 ns after the
  return, resumed 889 ns after it
```

The expected failures of startup_stops_a_full and startup_stops_b_full were removed, because
both pass on 011970c and on a26bc7e with every stop.

## 3 Unit testbenches

The monitor testbench gives the following figures on a26bc7e, seed 1 in Verilator with the ideal
synchronizer.

```
pauses seen: 98 of 98 that must be, 4 of 14 open, 0 of 20 that must not be
gap rose 50.3 to 87.3 ns after the last clock edge
after the probation, stops flagged: 47 of 47 that must be, 1 of 5 open, 0 of 8 that must not be
fabric clock stop flagged 83.3 to 94.4 ns after it began
known miss: stop flag fell 55.5 to 60 ns after the first edge back on 5 pauses
```

Seeds 1 to 3 pass with the ideal and the skewed synchronizer, and seed 7 in Icarus. The reset_ctrl
testbench places 281 stops on clock A and 3 on clock B and passes in Icarus and Verilator on
a26bc7e. Every stop of 45 ns or more sent the sequencer to HELD 59.9 to 99.3 ns after the clock's
last edge, and no 10 ns stop was seen.

| Group                               | Stops | Seen | HELD after the last edge |
|-------------------------------------|-------|------|--------------------------|
| 45, 50, 80, 150, 250 ns and 1 us in the start-up | 38 each | all | 60.7 to 99.3 ns |
| across the edge clock's restart     | 19    | 19   | 59.9 to 95.2 ns          |
| 150 and 250 ns late in the probation | 18   | 18   | 64.0 to 88.8 ns          |
| 10 ns in the start-up               | 16    | 0    | none                     |
| clock B in the start-up             | 3     | 3    | 74.0 to 83.4 ns          |

On 011970c one case failed, a 250 ns stop 103.7 ns after the release. `lost` rose with `gap` still
low, which only the fabric check gives, the sequencer entered `HELD` and then `CLOCK_STOPPED` two
cycles later at 789102.0 ns, 164.8 ns before the return, and the stop counted three losses.
Commit a26bc7e holds the fabric flag until two changes of the forwarded clock, and the case passes.

## 4 Checks seen to fail

Each check was run once on a bad input, as given in the following table.

| Check                                   | Bad input                                      | Result            |
|-----------------------------------------|------------------------------------------------|-------------------|
| startup_stop_restart                    | main's RTL                                     | 6 failures        |
| HELD waits for the return, CLOCK_LOSSES | RTL of 011970c                                 | 2 failures        |
| pause in every phase                    | reset_ctrl's `gap_a` tied low in the testbench | 40 failures       |
| RESTARTS                                | reset_ctrl counting both edges of `rst_a`      | 38 cases fail     |
| monitor checks                          | 10 planted faults of planted.sh                | 10 caught, 2 of 2 seeds each |

## 5 Known miss and what was not run

The stop flag falls 55.6 ns after the first edge back at the earliest, while the specification
and the interface gave 60 to 100 ns. A second change 33.3 ns after the first, two synchronizer
flops and the flag register give 55.6 ns, so the 60 ns figure was short of the design by one
register. The monitor testbench listed each such fall as a known miss. The specification, section
9.1, and the interface, section 2.3, now give 55.6 to 100 ns, and the testbench fails a fall
before 55.5 ns; with the earliest fall set to 57 ns it fails seed 1 of the ideal synchronizer.

Neither the unit testbenches nor the scenarios read RESTARTS or CLOCK_LOSSES through the host
port. reset_ctrl_tb checks the counts at the unit, stream A restarts only, because stream B counts
its restarts in its crossing. A fabric clock held still while the forwarded clock runs is run in
the monitor testbench only, because the ECP5 simulation models always start again. The other
full-length scenarios, lint, synthesis and place and route were not run for this record.
