# Release 1.1, make full on a Clean Checkout, 2026-12-22

## 1 Run

Release 1.1 is commit df5a53d, the 140-slot image with ID 0x53570101. It was cloned into an empty
folder, `build/` was linked to a new, empty folder under /var/cache, HOME was an empty temporary
folder, and `make full` ran with the machine's nextpnr-ecp5 0.11.1, Yosys 0.69, Verilator 5.046
and Icarus 13. The run took 37 minutes 27 seconds and ended with exit status 0. It ran place and
route on seeds 1 to 4 side by side, the seed comparison, the bitstream of the committed seed 1, the
whole CFO accuracy set of the model, the full-length scenarios, line coverage over the CI
scenarios, the gate-level smoke test and the three four-state runs.

## 2 Place and route

Every seed passed every check of `make pnr`: timing of every clock, hold, the crossing check, the
I/O budgets, the floorplan check and the endpoint check. The results are given in the following
table, in MHz. They equal run D of record pnr-2026-12-22-release-1.1-closure, which placed the same
netlist.

| Seed | clk_a | clk_b | clk_sys | clk_bus | qspi_sck | Hold | Stage |
|---:|---:|---:|---:|---:|---:|---|---|
| 1 | 125.69 | 161.13 | 105.76 | 70.87 | 146.95 | no violation | passes (committed seed) |
| 2 | 125.13 | 153.37 | 96.49 | 71.23 | 160.36 | no violation | passes |
| 3 | 131.91 | 147.30 | 97.62 | 73.66 | 154.92 | no violation | passes |
| 4 | 134.14 | 143.00 | 106.89 | 70.08 | 149.75 | no violation | passes |

```
Seeds
  Run                            clk_a       clk_b     clk_bus     clk_sysqspi_sck$TRELLIS_IO_IN  Result
  seed1                         125.69      161.13       70.87      105.76      146.95  PASS
  seed2                         125.13      153.37       71.23       96.49      160.36  PASS
  seed3                         131.91      147.30       73.66       97.62      154.92  PASS
  seed4                         134.14      143.00       70.08      106.89      149.75  PASS
Result: PASS
```

Seed 1 used 41,391 LUT4 (49%), 36,348 flip-flops (43%) and 25 more in I/O cells, 150 DP16KD
(72%), 132 MULT18X18D (85%) and 70 I/O cells. Synthesis gave 17,591 LUT4, 9,179 CCU2C and 140
DPR16X4, and the copy check found all 27 groups of register copies. Crossings C1 to C17 passed
within their bounds on all four seeds. The I/O budgets passed on all four, with the margins of the
following table in ns.

| Margin | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| QSPI IO setup | 1.298 | 1.499 | 1.792 | 2.336 |
| QSPI IO hold | 3.521 | 3.734 | 3.351 | 3.449 |
| read data, of 16 ns | 4.579 | 4.579 | 4.579 | 4.579 |
| read data over the 2 ns minimum | 0.999 | 0.999 | 0.999 | 0.999 |
| beam-select setup and hold | 4.111 | 4.111 | 4.111 | 4.111 |
| sector ID before frame start | 21.018 | 22.172 | 22.037 | 22.258 |
| sector ID after frame start | 52.561 | 51.837 | 51.697 | 51.276 |
| stream acceptance over drift | 0.010 | 0.010 | 0.010 | 0.010 |

The floorplan check passed on all four seeds. The 58 EBRs of each store and the 66 multipliers of
each chain lay on their sides, and the 39 cells on the quad-SPI pin paths (5 of them outside
u_qspi) lay inside the region on every seed, against the 2-tile allowance. The 371 other cells of
u_qspi had 5, 3, 3 and 5 cells outside the region, by at most 3, 1, 2 and 1 tiles, which the check
reports and does not hold:

```
pass quad-SPI pin paths: 39 cells in columns 96 to 105, required columns 96 to 124, rows 78 to 94 or within 2 tiles and at least 1
  0 of them outside the region by at most 0 tiles, 5 outside u_qspi
  371 cells of u_qspi off the pin paths, not held, 5 outside the region by at most 3 tiles (u_qspi.u_fifo.flush_count_LUT4_C_Z_LUT4_Z_1 at X96/Y75)
```

The endpoint check agreed with nextpnr's critical path on every clock, for example on seed 1:

```
Agreement with the routed report
  clk_a                    SDF  7.956  critical path  7.956  Fmax  7.956  u_snip_a.g_lane[3].lane.0.6.ADA4
  clk_b                    SDF  6.206  critical path  6.206  Fmax  6.206  u_cap_b.lane_sel[0]_TRELLIS_FF_Q.LSR
  clk_bus                  SDF 14.110  critical path 14.110  Fmax 14.110  u_host.data_3_TRELLIS_FF_Q_21.DI
  clk_sys                  SDF  9.455  critical path  9.455  Fmax  9.455  u_sys.res_b[1]_TRELLIS_FF_Q_60.CE
  qspi_sck$TRELLIS_IO_IN   SDF  6.805  critical path  6.805  Fmax  6.805  g_qspi_io[3].u_buffer$IOL.TXDATA0
  71848 endpoint arrivals compared with the report's net timings
```

`clk_a` has 4.7, 4.3, 9.9 and 11.8% margin, short of the 5% aimed at on seeds 1 and 2, and
`clk_sys` 7.2 to 18.8%. The worst `clk_a` endpoint of seed 1 is a snippet writer's copy address
with 7.36 ns of route and no logic to the address pins of its lane's EBRs, and that of seed 2 the
window unit's owner search (8 cells). The placement of seed 1 is in `placed-seed1.png`. ecppack
wrote a bitstream of 1,342,499 bytes from seed 1, which is not kept.

Out of context (`make ooc`, seed 1, static placer), run on the same RTL beside this run, the ranker
with its two shadows and registered flags routes at 158.60 MHz at 120 MHz with 8,238 LUT4 and
4,933 flip-flops, and the correlator with its reset copies per stage and rail at 214.27 MHz at 160
MHz with 2,924 LUT4, 4,248 flip-flops, 11 DP16KD and 24 MULT18X18D.

## 3 Simulation

| Run | Result |
|---|---|
| test_cfo_accuracy_full (`make model-cfo-full`) | 196 sets passed in 81 s |
| full-length scenarios (`make tb-full`) | 13 of 14 pass, dr2_full fails as expected (DR-2) |
| line coverage over the 33 CI scenarios | 96.7% (2278 of 2356 lines), minimum 90% |
| gate-level smoke test, basic_140 and host_readout_140 | both pass (117 s and 209 s of simulation) |
| four-state runs, both clocks, clock A absent, clock B absent | all three pass: no X or Z on 38 control nets and 5 output pins over 40 us |

The full-length scenarios measured at most 957.0 ns from the last chip to the eighth beam-select
strobe for an early frame missed on the other stream (early_steps_full), 934.7 ns for a clock A
stop (stop_a_fine_full) and 866.1 to 887.7 ns in the 140-slot scenarios. Every table entry was
written at least 659.0 ns before the next detection (host_handover_full). host_readout_140_full
read the 112,256-byte burst of a 140-slot sweep in 4.4908 ms, status read to release 4.4919 ms,
every byte equal to the model. Over the CI scenarios of the coverage run the figures were at most
948.6 ns (early_missed) and at least 647.2 ns (dr4_late_b).

```
dr11_140_full                PASS      52.8     73.2
dr11_full                    PASS      49.6     68.2
dr1_full                     PASS      37.4     48.7
dr2_full                     XFAIL     39.6     50.3
dr4_full                     PASS      57.4     74.8
early_steps_full             PASS      57.3     72.7
host_handover_140_full       PASS      77.1    103.3
host_handover_full           PASS     301.4    336.3
host_readout_140_full        PASS     219.6    243.5
host_readout_full            PASS     285.0    307.9
stop_140_full                PASS      89.5    115.5
stop_a_fine_full             PASS      56.7     70.7
stop_a_steps_full            PASS      46.9     50.7
sweep_lengths_full           PASS      67.5     80.7
coverage: PASS 96.7% of 2356 RTL lines, minimum 90.0%
```

## 4 Failed before this run

A dry run of `make full` on commit c6c7b49, before the scheduler's guard after a clk_a release,
failed at place and route: seeds 3 and 4 missed clk_a at 118.32 and 119.49 MHz (run C of record
pnr-2026-12-22-release-1.1-closure). It was stopped during the gate-level build. Its full-length
scenarios, coverage and CFO set had passed. The guard of DR-43 changed the netlist, and the
four-seed run of the new netlist (run D) met every clock before this run was started.

## 5 Not checked

The gate-level runs are two-state with zero delay on a netlist that differs from the routed one.
Hold is only as far as nextpnr analyses it, and the I/O budgets rest on assumed device figures (the
README's known issues). `make model` was not run. No run was made on hardware.
