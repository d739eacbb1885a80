# Release Checks Outside Place and Route on the Whole Image, 2026-12-21

## 1 Runs

The release checks that `make full` runs after the place-and-route seeds were repeated on the RTL
of commit 713aa93, which holds every unit of the image: the host port and register bus, the
snippet stores, the table ECC and the frequency monitors. The earlier figures (record
release-checks-2026-12-21) were taken on commit ec4e0b4, before those units. The testbench is that
of commit 713aa93 with the two changes to tb/gate of section 3. The tools were Verilator 5.046,
Yosys 0.69+post and Icarus Verilog 13.0, and no run used more than three processes. The whole of
`make full` was not run, and neither was place and route.

    make -k tb-fourstate tb-fourstate-no-a tb-fourstate-no-b
    make tb-coverage TB_BUILD_JOBS=2 TB_JOBS=2
    make tb-full TB_JOBS=2 TB_BUILD_JOBS=1
    make tb-gate TB_BUILD_JOBS=3

The lists of `make full` were read back with `make --eval`: LONG_SIM_TARGETS holds tb-full,
COVERAGE_TARGETS tb-coverage, GATE_TARGETS tb-gate and FOURSTATE_TARGETS the three four-state
runs. tb/full.mk appends to the empty defaults of the Makefile, so no list needed a change.

The results are given in the following table.

| Target              | Check                                                   | Earlier figure                          | Commit 713aa93                 | Wall time |
|---------------------|---------------------------------------------------------|-----------------------------------------|--------------------------------|----------:|
| tb-coverage         | Line coverage of rtl/*.sv over the CI scenarios         | 95.3% (1346 of 1412), commit ec4e0b4    | 95.6% (2077 of 2172), PASS     | 13.8 min  |
| tb-gate             | `basic` on the synthesized netlist, full checker        | PASS, commit ec4e0b4                    | PASS after the fixes of 3.2    | 26.9 min  |
| tb-fourstate        | No X or Z on 38 nets and pins after reset, both clocks  | PASS, commit ec4e0b4                    | PASS, 0 failures over 40 us    | 20 s      |
| tb-fourstate-no-a   | The same with forwarded clock A absent                  | PASS, commit d135aab                    | PASS, clk_a held in reset      | 20 s      |
| tb-fourstate-no-b   | The same with forwarded clock B absent                  | PASS, commit d135aab                    | PASS, clk_b held in reset      | 20 s      |
| tb-full             | The full-set scenarios in Verilator                     | 3 of 4 PASS, dr2_full XFAIL             | 8 of 9 PASS, dr2_full XFAIL    | 9.6 min   |

## 2 Line Coverage

The 26 scenarios of the CI set ran on the model built with `--coverage-line`. Every one passed but
dr2_alternating, which failed as its listed known failure (XFAIL). The coverage per file is given in the
following table. Files without procedural code have no figure, as before.

| File                    | Lines | Hit  | Coverage | Lines not reached                           |
|-------------------------|------:|-----:|---------:|---------------------------------------------|
| async_fifo.sv           |    46 |   46 |   100.0% |                                             |
| b_crossing.sv           |    37 |   37 |   100.0% |                                             |
| beam_select.sv          |    13 |   13 |   100.0% |                                             |
| capture.sv              |   162 |  152 |    93.8% | 285, 298-304, 308-311                       |
| clock_activity.sv       |    38 |   38 |   100.0% |                                             |
| frame_detector.sv       |   394 |  390 |    99.0% | 767-769, 780                                |
| golay_correlator.sv     |   207 |  173 |    83.6% | 32-67, 289-294, 471-473                     |
| host_bus.sv             |   179 |  168 |    93.9% | 210-213, 252, 298, 301-303, 364, 368        |
| host_registers.sv       |    78 |   78 |   100.0% |                                             |
| host_snapshot.sv        |     5 |    5 |   100.0% |                                             |
| metric_table.sv         |    84 |   84 |   100.0% |                                             |
| mult18.sv               |    10 |   10 |   100.0% |                                             |
| qspi_target.sv          |    85 |   85 |   100.0% |                                             |
| ranker.sv               |    79 |   79 |   100.0% |                                             |
| readout_fifo.sv         |    35 |   35 |   100.0% |                                             |
| receive_core.sv         |    25 |   25 |   100.0% |                                             |
| reset_ctrl.sv           |    70 |   68 |    97.1% | 130-131                                     |
| reset_sync.sv           |     4 |    4 |   100.0% |                                             |
| rx_frontend.sv          |    92 |   78 |    84.8% | 34-37, 161-166, 178-183                     |
| secded.sv               |    25 |    9 |    36.0% | 28-47                                       |
| snippet_store.sv        |   108 |  108 |   100.0% |                                             |
| sweep_detector_top.sv   |    18 |   18 |   100.0% |                                             |
| sweep_scheduler.sv      |   173 |  173 |   100.0% |                                             |
| sync_bits.sv            |     4 |    4 |   100.0% |                                             |
| toggle_handshake.sv     |    35 |   35 |   100.0% |                                             |
| window_unit.sv          |   166 |  162 |    97.6% | 115, 376, 380, 386                          |
| Total                   |  2172 | 2077 |    95.6% |                                             |

The 95 lines not reached are sorted by cause in the following table. Code that never runs in
simulation accounts for 65 of them. The other 30 are behaviour that no CI scenario provokes.

| Cause                                                                 | Lines | Where                                                    |
|-----------------------------------------------------------------------|------:|----------------------------------------------------------|
| Constant functions, evaluated at elaboration only                     |    46 | golay_correlator.sv 32-67, rx_frontend.sv 34-37, secded.sv 28-47 |
| Not counted by Verilator: lines after an `if` that holds a `return`   |    15 | golay_correlator.sv 289-294, rx_frontend.sv 161-166 and 178-183 |
| Dead for this design: the weight pair no stage uses, the default state |     4 | golay_correlator.sv 471-473, capture.sv 304              |
| Host reads of the unmapped space (start beyond the map, burst past snippet B, wrap at 0xFFFFFF) |    10 | host_bus.sv 210-213, 252, 298, 301-303, 368 |
| A read that starts on the high word of a table entry                  |     1 | host_bus.sv 364                                          |
| Calibration failure of a lane that never locks                        |     5 | capture.sv 285, 298-301                                  |
| Accepted calibration request from CONTROL (only a refused one is sent) |     4 | capture.sv 308-311                                       |
| Detection without gap noise after a clk_a reset (README, item 4)     |     4 | frame_detector.sv 767-769, 780                           |
| Hold that arrives while a restarted capture settles                   |     2 | reset_ctrl.sv 130-131                                    |
| Unstamped, overflow, extra and drop counters of the window unit       |     4 | window_unit.sv 115, 376, 380, 386                        |

The clamp functions of the correlator and the channel filter are called on every cycle (35 million
calls in the annotated data), yet their normal return line reads zero like the saturating ones, so
these figures say nothing about whether a scenario saturates. The earlier record counted those
lines as saturation that no scenario reaches. The capture unit testbench covers the calibration
failure and the calibration request, but no testbench reads the unmapped space or starts a read on
the high word of a table entry. No stimulus was added, because the total is above the 90% minimum.

## 3 Gate-Level Smoke Test

### 3.1 Netlist

tb/gate/synth_gate.ys keeps the boundaries of capture, receive_core, stream_dsp, sweep_scheduler and
reset_ctrl and sets SLOT_COUNT_RESET and CAL_DWELL to 8, as before. Every hierarchical name that
tb/tb_top.sv reads resolves in the netlist, because each is a port of a kept unit, a register or a
net on the keep list of 3.2. `u_receive.rst_index` is one of the registered reset copies that the
RTL keeps, and `u_sys.table_published` and `u_sys.host_buffer` are output ports of sweep_scheduler.
The cells of the netlist are listed in the following table.

| Cell            | Count |
|-----------------|------:|
| TRELLIS_FF      | 33379 |
| LUT4            | 14392 |
| CCU2C           |  9412 |
| TRELLIS_DPR16X4 |   194 |
| MULT18X18D      |   132 |
| DP16KD          |   129 |
| IDDRX2F         |    32 |
| DELAYF          |    32 |
| TRELLIS_IO      |     4 |
| CLKDIVF         |     2 |
| ECLKSYNCB       |     2 |
| EHXPLLL         |     1 |

### 3.2 Causes and Fixes

The first run on the new netlist stopped at time 0, and so did the checker's verdict:

    %Fatal: DP16KD.sv:236: Assertion failed in tb_top.u_dut.u_snip_a.g_lane[0].lane.0.0:
            DP16KD model: widths 4 and 4 are not modelled
    FAIL cycles.txt is empty: clk_a never left its power-on reset

The snippet stores map to 96 blocks of 4096 by 4 bits with both ports in use, a form that the
model of tb/gate did not cover. The model now has that form, addressed by AD[13:2] on DI[3:0] and
DO[3:0] with the same write modes and output register as the 18-bit form. Its bit order in INITVAL
is not modelled, so any nonzero initial contents stop the simulation (every such block in the
netlist starts empty). The new form was compared with a plain array over 12,000 write and read
cycles in a testbench that is not kept.

The second run passed every detection, record and beam-select check but failed all eight table
entries:

    FAIL sweep 0 slot 0: table word 3 is 0x000002e6000462b9, expected 0x000462e6000462b9
    FAIL sweep 0 slot 2: table word 1 is 0x000002fffdf57100, expected 0x0000fffffdf57100

The testbench logs `u_sys.table_wdata`, the mux in front of the metric table's write register.
ABC merged the mux into the LUTs of that register, and the netlist kept only bits 41 and 39 to 0 of
the name (`assign table_wdata = { 22'hxxxxxx, \u_table.wr_data [41], 1'hx, ... }`), which read
zero in the two-state simulation. The table's block RAMs take all 72 bits of their write word from
the write register, so only the probe was short. synth_gate.ys now keeps the
seven probed nets that are not ports (`rst_index`, `sample_index`, `stamp` and `stamp_valid` of
receive_core, `table_we`, `table_addr` and `table_wdata` of sweep_scheduler) and stops the
synthesis if the selection does not hold exactly seven nets. The keep adds 28 LUT4 to the netlist.

### 3.3 Result

`basic` passed every check on the netlist, as the following excerpt of its check log shows. The
logs of cycles, stamps, detections, receive records, records taken, table writes and beam-select
entries are identical, byte for byte, to those of the same scenario in the coverage run on the RTL.

    16 records equal the model, 0 lost (where a clock stops or clk_a, clk_sys is reset)
    8 table entries equal the records
    1 beam-select bursts equal the model
    last chip to last strobe: 877.9 to 877.9 ns over 1 sweeps
    PASS

Synthesis took 2.5 min, the Verilator build of the netlist 22 min on three jobs and the run 130 s.
`basic` reads neither the host port nor the snippet stores, so `host_readout` was also run once on
the same model, outside the make target, with
`python3 tb/run.py --build build/release/gate --timeout 3600 host_readout`. It passed in 222 s, with
7940 bytes read over QSPI, among them two 3072-byte snippet reads, all equal to the model.

## 4 Four-State Runs

All three runs passed, as the following table shows. In each, the domains whose clock runs were
released and checked, and a domain without its clock stayed in reset.

| Run               | Armed at (ns)                                   | Activity                                  | Failures |
|-------------------|-------------------------------------------------|-------------------------------------------|---------:|
| tb-fourstate      | board 1000.0, clk_sys 2205.6, clk_b 2904.9, clk_a 2916.7 | 8 messages, 16 records, 8 strobes  |        0 |
| tb-fourstate-no-a | board 1000.0, clk_sys 2205.6, clk_b 2904.9      | 0 messages, 0 records, 8 strobes          |        0 |
| tb-fourstate-no-b | board 1000.0, clk_sys 2205.6, clk_a 2916.7      | 8 messages, 16 records, 8 strobes         |        0 |

    fourstate: 0 failures on 38 checked nets over 40.0 us
    check_fourstate: 5 output pins, 5 checked, PASS

## 5 Full-Length Runs

The nine scenarios of the full set ran on the Verilator models of 8 and 128 slots. The figures are
given in the following table.

| Scenario           | Result | Last chip to last strobe (ns) | Table entry ahead of the next detection (ns) |
|--------------------|--------|-------------------------------|----------------------------------------------:|
| dr1_full           | PASS   | 876.7                         | 793.6                                        |
| dr2_full           | XFAIL  | 877.6                         | 789.1                                        |
| dr4_full           | PASS   | 845.8 to 866.8                | 680.6                                        |
| dr11_full          | PASS   | 875.2 to 886.1                | 789.0                                        |
| early_steps_full   | PASS   | 845.8 to 957.0                | 710.8                                        |
| stop_a_steps_full  | PASS   | -154.2 to 923.6               | 806.1                                        |
| stop_a_fine_full   | PASS   | 790.2 to 934.7                | 798.7                                        |
| host_readout_full  | PASS   | 876.3                         | 784.9                                        |
| host_handover_full | PASS   | 877.8 to 888.0                | 659.0                                        |

Both host scenarios read a 128-slot sweep's table and snippets in one burst:

    sweep readout: burst of 102656 bytes in 4.1068 ms, status read to release 4.1079 ms, limit 5 ms

dr2_full failed as its listed known failure with 57 failures, the 40 that the checker prints being
SNR readings more than 1 dB from the set value (DR-2). The stepped scenarios give the same worst
cases as record tb-margins-2026-12-21.

## 6 Checks Seen to Fail

Each check was seen to fail on a bad input, as listed in the following table. The planted copies
were kept outside the repository.

| Check                 | Bad input                                                        | Outcome                                                          |
|-----------------------|------------------------------------------------------------------|------------------------------------------------------------------|
| tb-gate               | netlist with 4-bit block RAMs, before that form was modelled     | FAIL at 0 ns, the model stops on an unmodelled width             |
| tb-gate               | table write data probed without keep                             | FAIL, 8 table entries differ from the records                    |
| probe list            | one probe name changed to a name that does not exist             | Yosys stops: selection contains 6 elements instead of 7          |
| DP16KD 4-bit form     | nonzero INITVAL                                                  | the simulation stops at 0 ns                                     |
| DP16KD 4-bit form     | comparison against a reference with bit 0 inverted               | 11,999 of 11,999 checks fail                                     |
| tb-fourstate          | X forced on rec_en for 100 ns at 20 us (FOURSTATE_EXTRA)          | FAIL, rec_en is x at 20000.000 ns                                |

The coverage minimum and the planted netlist fault of the earlier record were not repeated, since
neither coverage_report.py nor the checker changed.

## 7 make full on Commit fecb2dd

`make full` was then run as a whole on the working tree of commit fecb2dd (not a clean
checkout), after the receive chain floorplan and the latency-neutral register changes of record
pnr-2026-12-21-chain-floorplan. Its place-and-route seeds are set r of that record, and the seed
comparison passed with every clock met on seeds 1 to 4. ecppack wrote the bitstream of seed 1,
which is not committed. The other checks gave the following results.

| Target              | Commit fecb2dd                                                            |
|---------------------|---------------------------------------------------------------------------|
| tb-full             | 8 of 9 PASS, dr2_full XFAIL; 957.0 ns (early_steps_full) and 934.7 ns (stop_a_fine_full) worst, 102,656 bytes in 4.1068 ms |
| tb-coverage         | 95.7% (2116 of 2211 lines), PASS                                          |
| tb-gate             | `basic` PASS on the netlist                                               |
| tb-fourstate, -no-a, -no-b | PASS, 5 output pins checked each                                   |

```
coverage: PASS 95.7% of 2211 RTL lines, minimum 90.0%
basic                        PASS     124.8    126.6
check_fourstate: 5 output pins, 5 checked, PASS
9 scenarios in 324.4 s
```

The uncovered lines are those of section 2, shifted by the changed files, and four lines of
window_unit.sv (136, 415, 419 and 425: the unstamped, overflow, extra and drop counters). The RTL of
commit fecb2dd is also the RTL of commit 8f6e9d7, which changes only the floorplan script.

The same `make full` then ran from a clean checkout of commit 55ad2cb, in a fresh build folder
with an empty HOME, in 32 minutes, and passed with exit status 0. Its RTL and flow are those of
commit 8f6e9d7, the final run of record pnr-2026-12-21-chain-floorplan (set s), whose four seeds
it reproduced to the last digit (clk_a 124.52, 120.31, 126.31 and 121.36 MHz, every stage
passing), and its other results are those of the table above: 8 of 9 full-length scenarios with
dr2_full as the expected failure and the worst strobes at 957.0 and 934.7 ns, coverage 95.7%,
`basic` on the netlist and the three four-state runs passing. ecppack wrote the bitstream of
seed 1.

## 8 Not Checked

- Timing and unknown states on the netlist, which runs in two states with zero delay.
- The image's own netlist. Kept boundaries, kept probes and eight slots give a netlist of 57,711
  cells that differs from the one placed and routed.
- A probed net missing from the keep list can read zero where synthesis leaves bits of it
  undriven. The checker then fails only where the model expects a one in such a bit.
- The 30 lines of untested behaviour of section 2.
