# Closure of the 140-Slot Image for Release 1.1, 2026-12-22

Four place-and-route runs of the whole image on seeds 1 to 4 side by side (`make -k -j4
pnr-seed-1 ... pnr-seed-4`, HeAP, router2 with timing-driven rip-up, clock constraints unchanged),
each on the netlist of the commit named. Every run reported no hold violation, and crossings C1 to
C17, the I/O budgets and the endpoint check passed on every seed. The placement dump of these runs
lists every logic cell, and runs A, C and D were judged by the floorplan check that holds the
quad-SPI pin-path cells traced through the routed SDF (Sweep Detector Specification, section
10.10.1).

## 1 Runs

| Run | Commit | Change |
|---|---|---|
| A | c11fec0 | RTL of record pnr-2026-12-22-140-slots (commit 55a9ec4), placement dump of every cell |
| B | 4e4e78e | correlator reset copies per adder stage and rail, 13 per correlator instead of 8 |
| C | c6c7b49 | ranker stream decision from registered empty and last flags of each order's count |
| D | 1688b22 | scheduler takes clk_a as up 133 ns after the release request (design review, DR-43) |

Fmax after routing is given in the following table in MHz, with FAIL where a clock missed.

| Run | Seed | clk_a | clk_b | clk_sys | clk_bus | qspi_sck | Stage |
|---|---:|---:|---:|---:|---:|---:|---|
| A | 1 | 129.79 | 148.19 | 102.74 | 71.32 | 142.45 | passes with the pin-path check |
| A | 2 | 136.52 | 150.67 | 102.31 | 68.74 | 146.41 | passes |
| A | 3 | 124.35 | 142.53 | 100.34 | 72.93 | 136.20 | passes |
| A | 4 | 137.21 | 133.92 | 101.21 | 70.41 | 143.64 | passes |
| B | 1 | 124.10 | 164.80 | 88.15 FAIL | 72.35 | 145.88 | fails clk_sys |
| B | 2 | 124.81 | 151.81 | 103.02 | 74.71 | 142.39 | passes |
| B | 3 | 130.63 | 150.26 | 93.71 | 67.54 | 139.59 | passes |
| B | 4 | 128.72 | 156.10 | 91.68 | 72.45 | 150.83 | passes |
| C | 1 | 129.75 | 159.69 | 107.52 | 73.22 | 156.94 | passes |
| C | 2 | 122.34 | 155.98 | 93.25 | 76.11 | 158.76 | passes |
| C | 3 | 118.32 FAIL | 145.22 | 110.67 | 74.55 | 151.86 | fails clk_a |
| C | 4 | 119.49 FAIL | 148.52 | 109.34 | 73.78 | 137.38 | fails clk_a |
| D | 1 | 125.69 | 161.13 | 105.76 | 70.87 | 146.95 | passes |
| D | 2 | 125.13 | 153.37 | 96.49 | 71.23 | 160.36 | passes |
| D | 3 | 131.91 | 147.30 | 97.62 | 73.66 | 154.92 | passes |
| D | 4 | 134.14 | 143.00 | 106.89 | 70.08 | 149.75 | passes |

## 2 Cause and fix

Run A gave the figures of record pnr-2026-12-22-140-slots again, since the netlist was the same.
Seed 1, which failed the earlier quad-SPI check on two cells off the pin paths, passes the pin-path
check. On every seed the trace found 38 cells on the paths from CS_n and IO[3:0] to the SCK
registers, 5 of them named after qspi_io_in outside u_qspi, and none outside the region. The only
clk_a endpoints within 5% of the period were on seed 3, from one correlator stage reset copy:

```
8.042  124.35  7.360  0.682  0  u_receive.u_dsp_b.u_correlator.stage[5].rst_stage -> ...stage[5].a[1]_TRELLIS_FF_Q_58.LSR
```

Run B split each stage's copy by rail. The netlist change moved the placement, and seed 1 missed
clk_sys on the ranker's stream decision, which had passed at 100 to 103 MHz in run A:

```
11.344  88.15  8.789  2.555  12  u_sys.u_ranker.remaining_TRELLIS_FF_Q_12 -> u_sys.u_ranker.g_group[0].shift_TRELLIS_FF_Q.M
```

The decision decremented each order's count, tested the result for zero and chose the bank from
it. Run C takes the empty and last tests from flags registered beside the counts (design review,
DR-44). clk_sys then reached 93.3 to 110.7 MHz, but seeds 3 and 4 missed clk_a on paths of 7 and 8
cells that had passed before:

```
seed 3  8.452  118.32  u_cross_b.u_fifo.rd_req -> u_cross_b.words_out_TRELLIS_FF_Q_9.LSR
seed 4  8.369  119.49  u_receive.u_windows.g_stream[0].det_ready -> ...g_open[1].open_slot_TRELLIS_FF_Q.M
```

Run D added the scheduler's guard of DR-43, a counter in clk_sys that changes no clk_a logic,
and every seed met every clock. clk_a has 4.7, 4.3, 9.9 and 11.8% on seeds 1 to 4, so seeds 1 and 2 stay
below the 5% aimed at, and clk_sys has 7.2 to 18.8%. Seed 1 used 41,391 LUT4, 36,348 flip-flops,
150 DP16KD and 132 MULT18X18D. The worst endpoints of run D's seeds 1 and 2 are a snippet copy
address with no logic and 7.36 ns of route to the address pins of its lane's EBRs, and the window
unit's owner search:

```
seed 1  7.956  125.69  7.359  0.597  0  u_snip_a.copy_address_TRELLIS_FF_Q_2 -> u_snip_a.g_lane[3].lane.0.6.ADA4
seed 2  7.992  125.13  6.157  1.835  8  u_receive.u_windows.g_stream[1].near_short -> ...g_stream[1].owner_found.DI
seed 2 10.364   96.49  8.709  1.655  7  rst_sys -> u_rec_fifo.rd_same.DI  (clk_sys)
```

The seeds of one netlist spread by 4 to 10% in clk_a, and each netlist change gave a different
seed the worst figure, so a change anywhere in the image can move a seed across the period. A copy
of the B crossing's reading flag per 16-bit group of the word gating was tried in synthesis only
(the copy check counted 4) and is not in the image, because run D, the netlist of the release,
passed without it. The placement of run D's seed 3 is in `placed-seed3.png`.

## 3 Not run

No bitstream was packed from these runs. The release run from a clean checkout is recorded in
release-1.1-2026-12-22.
