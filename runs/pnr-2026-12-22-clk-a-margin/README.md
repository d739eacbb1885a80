# clk_a Margin of the Whole Image, 2026-12-22

## 1 Cause

Set s of record pnr-2026-12-21-chain-floorplan met every clock on seeds 1 to 4, but `clk_a` had
only 0.3 to 5.3% margin and `clk_sys` 4.3 to 12.7%. nextpnr-ecp5 0.11.1 prints one critical path
per clock, so the other paths near the limit were not known. `scripts/endpoint_report.py` now
times every register-to-register path of the routed SDF and lists the worst endpoints of each
clock. On the four seeds of set s it listed 0 to 22 `clk_a` endpoints within 5% of the period,
in the detectors, the capture, the correlators and the window unit, and the `clk_sys` endpoints of
seeds 3 and 4 behind the scheduler's retire cone and the ranker's shared reset.

The paths near the limit had 5 to 9.5 ns of routing and at most 2.7 ns of logic. Most were a wide
enable, reset or select behind a long route, or a compare placed away from its operands. One
cause was not a placement matter. The four reset copies of each correlator had been written as one
register with `keep` on its process, and Yosys reduces equal bits of one register to a single flop
whatever the attribute, so one copy drove all 3,861 reset inputs of correlator B.

## 2 Fixes

Every fix keeps the latency of its path. The receive core's unit testbench gives the same output
before and after, including the latencies of the specification, section 4 (25 and 45 cycles to
det_valid), so the budget of section 10.1 is unchanged. The fixes are given in the following
table.

| Worst endpoints | Fix | Shown by |
|-----------------|-----|----------|
| detector \|M\|^2 to candidate (set s seed 1, 8.03 ns, 33 carry cells) | pass test made on the two squares in the stage that adds them (carry-save sum with the inverted limit, one chain), energy test folded into the limit a stage ahead | Yosys SAT proof against the compare of the wrapped sum, `tests/unit/detector/prove_pass_test.py` |
| detector lane compares m2_mag2 to m3_later (seeds 2 and 4, 8.24 ns) | each lane pair compares registered copies of its own | unit testbench output unchanged |
| capture run_length to best_start (seed 2, 8.31 ns) | next length, compare with the best and lane decodes registered | `tb_capture` output unchanged on seeds 1 to 6, every tap equal |
| correlator reset (3,861 loads) | a copy for each adder stage and one for the rest, each in its own process (copy 0 has no load, because stage 0 takes no reset), at most 1,136 loads each | synthesized netlist |
| scheduler retire to retirement registers (seeds 2 and 3, 10.62 ns) | held window and results load while ret_valid is low | scheduler unit test, `make tb` |
| ranker shared reset to cells (seed 4, 10.66 ns) | registered reset copy per group of sixteen cells | ranker unit test, `make tb` |
| record FIFO full, B crossing empty (words_out reset, 8.24 ns) | compares made on the next pointers and registered | Yosys equivalence, `async_fifo` and `b_crossing` |
| window entry enables, closing and open_slot (8.04 to 8.30 ns) | head tests registered, stamp and det_ready copies, one entry enable per field group | Yosys equivalence, `window_unit` |
| channel filter clamp (8.02 ns) | bit tests instead of compares | Yosys SAT proof of both clamps |
| detector s5_take and s3_mag2 fanout (7.8 to 8.0 ns) | a second registered copy for the peak select and for the best compare | unit testbench output unchanged |

The equivalence runs were one-off Yosys runs (`equiv_make`, `equiv_simple -seq 3`,
`equiv_induct`) of the changed module against its last committed version, and all proved, as did
a one-off SAT run of both filter clamps over every 17-bit input. The capture and detector changes
move registers in ways these runs cannot follow, so they were shown by the testbenches instead.

## 3 Worst endpoints

`make pnr` now runs `scripts/endpoint_report.py` after routing and keeps its list as
`endpoints.txt`. The stage fails unless the worst path of each clock equals nextpnr's critical
path and Fmax, and unless every endpoint arrival equals the report's net timings. On the four
seeds of set s and on every completed seed of this record all five clocks agreed, and 66,702 to
67,505 arrivals were compared. From seed 1 of set y:

```
Agreement with the routed report
  clk_a                    SDF  7.399  critical path  7.399  Fmax  7.399  u_receive.u_windows.g_stream[1].held_TRELLIS_FF_Q_63.LSR
  clk_sys                  SDF  9.235  critical path  9.235  Fmax  9.235  u_sys.count_lost_TRELLIS_FF_Q_13.DI
  67505 endpoint arrivals compared with the report's net timings
```

Run on the SDF of seed 1 with the report of seed 2, it failed as it must:

```
FAIL clk_a: worst SDF path 8.031 ns, report's critical path 8.312 ns
FAIL clk_a: SDF path to u_cap_a.best_start_TRELLIS_FF_Q_4.CE is 7.570 ns, the report's 8.312 ns
```

The worst `clk_a` endpoint of each seed before and after is given in the following table.

| Seed | Set s (ns) | Set s path | Set y (ns) | Set y path |
|-----:|-----------:|------------|-----------:|------------|
| 1 | 8.031 | detector B m2_mag2 to candidate | 7.399 | window unit queue_room to held reset |
| 2 | 8.312 | capture A run_length to best_start | 7.460 | correlator B ram_count to EBR address |
| 3 | 7.917 | rst_a to host snapshot hold enable | 7.738 | window unit stamp_fresh to open_slot |
| 4 | 8.240 | detector A m2_mag2 to m3_later | 8.204 | detector B span_pointer to n9_rail_change (noise sums) |

## 4 Runs

Each set was synthesized with `make synth` (Yosys 0.69+post) and run with
`make -k -j4 pnr-seed-1 pnr-seed-2 pnr-seed-3 pnr-seed-4` (nextpnr-ecp5 0.11.1, HeAP, router2
with `--tmg-ripup`), with the fixes of its row added to those above it. The `clk_a` and
`clk_sys` Fmax of each set are given in the following table, in MHz.

| Set | Fixes added | clk_a 1 | clk_a 2 | clk_a 3 | clk_a 4 | clk_sys 1 | clk_sys 2 | clk_sys 3 | clk_sys 4 |
|-----|-------------|--------:|--------:|--------:|--------:|----------:|----------:|----------:|----------:|
| s | record pnr-2026-12-21-chain-floorplan | 124.5 | 120.3 | 126.3 | 121.4 | 101.4 | 94.6 | 94.1 | 93.9 |
| t | pass test on the squares, capture compares, correlator reset processes, scheduler loads, ranker resets | 125.3 | 124.9 | 119.7 | 127.7 | 101.4 | 98.6 | 107.5 | 109.9 |
| u | energy in the limit, lane-pair copies, open_slot test, B crossing reset | 125.1 | 122.3 | 119.1 | 127.2 | 114.9 | 96.0 | 105.2 | 101.7 |
| v | FIFO flags, a correlator reset per stage, lane decodes, s5_take copy | 125.6 | 124.7 | 120.5 | 127.1 | 108.7 | 109.6 | 108.4 | 112.5 |
| w | stamp and det_ready copies, s3_mag2 copy, filter clamp | 141.4 | 133.3 | 130.5 | 120.7 | 106.7 | 106.3 | 107.2 | 102.3 |
| x | one entry enable per field group | 122.3 | stopped | 121.5 | 131.8 | 100.2 | stopped | 109.6 | 100.5 |
| y | head tests registered, last-lane decode | 135.2 | 134.1 | 129.2 | 121.9 | 108.3 | 108.3 | 107.3 | 111.1 |

Seed 3 of sets t and u missed 120 MHz, at the new pass-test chain (8.36 ns, 3 ns of route from
the DSP output) and at the snippet store's idle flag behind the record FIFO's full compare
(8.40 ns). Both were fixed in the following sets. Seed 2 of set x placed at 72 MHz by nextpnr's
own estimate, and router2 then ripped up about 210 failing arcs for more than 860 iterations
without converging, so the run was stopped after 21 minutes. The seeds of one netlist spread by
5 to 17% in `clk_a` across these sets, so a single set shows only roughly what a fix gains.

The results of set y are given in the following table, in MHz, with the IO setup margin of the
specification, section 10.9. The targets are 120 for `clk_a` and `clk_b`, 90 for `clk_sys`, 60
for `clk_bus` and 50 for `qspi_sck`.

| Seed | clk_a | clk_b | clk_sys | clk_bus | qspi_sck | IO setup (ns) | Hold | Crossings | Floorplan | Endpoints | Stage |
|-----:|------:|------:|--------:|--------:|---------:|--------------:|------|-----------|-----------|-----------|-------|
| 1 | 135.2 | 140.5 | 108.3 | 78.4 | 145.7 | 1.77 | none | pass | pass | pass | pass |
| 2 | 134.1 | 153.3 | 108.3 | 79.9 | 142.1 | 2.56 | none | pass | pass | pass | pass |
| 3 | 129.2 | 139.0 | 107.3 | 80.9 | 141.6 | 1.87 | none | pass | pass | pass | pass |
| 4 | 121.9 | 139.7 | 111.1 | 80.2 | 154.5 | 2.22 | none | pass | pass | pass | pass |

Before and after, per seed and clock, the margins are given in the following table, in percent
of the target.

| Seed | clk_a before | clk_a after | clk_b before | clk_b after | clk_sys before | clk_sys after | clk_bus before | clk_bus after | qspi_sck before | qspi_sck after |
|-----:|-----:|-----:|-----:|-----:|-----:|-----:|-----:|-----:|-----:|-----:|
| 1 | 3.8 | 12.6 | 20.7 | 17.1 | 12.7 | 20.3 | 26.5 | 30.7 | 238.1 | 191.3 |
| 2 | 0.3 | 11.7 | 11.8 | 27.8 | 5.1 | 20.4 | 34.4 | 33.1 | 222.8 | 184.1 |
| 3 | 5.3 | 7.7 | 28.4 | 15.8 | 4.6 | 19.2 | 34.6 | 34.8 | 226.7 | 183.2 |
| 4 | 1.1 | 1.6 | 19.2 | 16.4 | 4.3 | 23.4 | 34.9 | 33.7 | 206.2 | 209.0 |

From the summary and the endpoint list of seed 4, the only seed below 5%:

```
Fmax after routing
  clk_a                   121.89     120.00      1.6  PASS
  clk_sys                 111.05      90.00     23.4  PASS
clk_a  period 8.333  endpoints 51007  within 5% of the period 9 (delay over 7.936)
   8.204  121.89  6.542  1.662    12  u_receive.u_dsp_b.u_detector.span_pointer_TRELLIS_FF_Q_3 -> u_receive.u_dsp_b.u_detector.n9_rail_change[0]_TRELLIS_FF_Q_12.DI
  Registers within 5%:
        9  u_receive.u_dsp_b.u_detector.n9_rail_change[0]
```

The packed design uses 39,139 LUT4, 34,393 flip-flops, 129 DP16KD and 132 MULT18X18D.
`placed-seed1.png` is nextpnr's placement picture of seed 1 of set y.

## 5 Out-of-context runs

Each changed unit was run with `make ooc` at a third above its clock, seed 1, on the final RTL
and, for comparison, on the RTL before this record. The results are given in the following
table, in MHz.

| Unit | Clock | Run at | Before | After | Worst path after |
|------|-------|-------:|-------:|------:|------------------|
| frame_detector | clk_a | 160 | 179.0 | 185.8 | noise ring EBR to gap_held |
| capture | clk_a | 160 | 199.7 | 216.2 | count to best_length |
| window_unit | clk_a | 160 | 186.6 | 176.9 | owned to open_slot |
| rx_frontend | clk_a | 160 | 191.2 | 225.1 | DC state |
| b_crossing | clk_a | 160 | 199.0 | 183.3 | rd_req to half_full |
| b_crossing | clk_b | 160 | 216.5 | 239.1 | |
| ranker | clk_sys | 120 | 150.6 | 157.5 | shadow shift enable |
| receive_core | clk_a | 160 | 130.5 (fails) | 136.4 (fails) | m0 register to DSP input |
| sweep_scheduler | clk_sys | 120 | does not pack | does not pack | |

The window unit and the B crossing lost out of context part of what they gained in the whole
design, and both stay above 160 MHz. The receive core fails alone because its 132 multipliers are
not bound to sites out of context, and its after figure is from the RTL of set x. The sweep
scheduler does not pack alone, because nextpnr cannot put the beam-select registers, which carry
`syn_useioff`, into I/O cells without pins.

## 6 Failed or not checked

- `clk_a` misses the 5% aim on seed 4 (1.6%). Its nine endpoints within 5% are all in stream B's
  detector, from the span pointer of the noise sums to `n9_rail_change`, which belongs to the
  noise path and was left for its own change. Three window unit `open_slot` endpoints of seed 4
  are within 8%.
- The margins are single runs of each seed, and the seeds of one netlist spread by about 10%.
- The capture, detector, scheduler and ranker changes move registers and were not proved
  equivalent, only simulated. The pass-test proof covers the arithmetic, not the pipeline around
  it.
- The reset copies rely on `keep` on separate processes. No check fails if synthesis merges them
  again, and the correlator merge went unseen until the endpoint list showed it.
- Set x seed 2 was stopped by hand, and router2's timing-driven rip-up has no iteration limit in
  this flow, so a bad placement can hold `make full` indefinitely.
- The full-length scenarios, coverage, gate-level smoke test and four-state runs of `make full`
  were not run on this RTL.
