# pnr-2026-12-22-140-slots

Place and route of the whole image at 140 slots on seeds 1 to 4 side by side (`make -k -j4
pnr-seed-1 ... pnr-seed-4`, HeAP, router2 with timing-driven rip-up, clock constraints unchanged).
Two netlists were run. Before: commit 5905b11, SLOTS_MAX = 140 and nothing else changed. After:
the RTL of commit 55a9ec4, with register copies per group of loads (correlator RAM address per
slice, snippet write enable per lane, record hold of the window unit and hold enables of the
clk_a snapshot per 16 bits) and the two shadow arrays of the ranker (design review, DR-38). The
floorplan check of both runs allowed quad-SPI cells 4 tiles (before) and 3 tiles (after) outside
their region and still required 48 EBRs per store.

## 1 Clocks

Fmax in MHz after routing. Every seed of both runs reported no hold violation, passed crossings
C1 to C17, every I/O budget and the endpoint check.

| Run | Seed | clk_a | clk_b | clk_sys | clk_bus | qspi_sck | Floorplan |
|---|---:|---:|---:|---:|---:|---:|---|
| before | 1 | 128.02 | 155.16 | 105.99 | 74.72 | 154.08 | pass |
| before | 2 | 120.60 | 135.17 | 110.12 | 75.85 | 148.59 | pass |
| before | 3 | 122.20 | 141.08 | 107.55 | 73.36 | 140.27 | pass |
| before | 4 | 123.24 | 143.62 | 106.32 | 77.75 | 164.77 | pass |
| after | 1 | 129.79 | 148.19 | 102.74 | 71.32 | 142.45 | FAIL, quad-SPI |
| after | 2 | 136.52 | 150.67 | 102.31 | 68.74 | 146.41 | pass |
| after | 3 | 124.35 | 142.53 | 100.34 | 72.93 | 136.20 | pass |
| after | 4 | 137.21 | 133.92 | 101.21 | 70.41 | 143.64 | pass |

clk_a margin went from 0.5 to 6.7% to 3.6 to 14.3%, and clk_sys from 17.8 to 22.4% to 11.5 to
14.2%. Seed 3 stays below the 5% aimed at on clk_a. The worst clk_a endpoint of each seed:

```
before 1  7.811  u_cross_b.rd_reset -> u_cross_b.words_out_TRELLIS_FF_Q_7.LSR
before 2  8.292  u_receive.u_dsp_a.u_correlator.ram_count_TRELLIS_FF_Q_1 -> ...ebr[3].ram.ADB9
before 3  8.183  u_cross_b.u_fifo.rd_req -> u_cross_b.words_out_TRELLIS_FF_Q_40.LSR
before 4  8.114  u_receive.u_dsp_b.u_correlator.mult[0].unit.rst -> ...ebr[7].out_TRELLIS_FF_Q_12.LSR
after  1  7.705  u_cross_b.rd_reset -> u_cross_b.u_fifo.rd_same_TRELLIS_FF_Q.DI
after  2  7.325  u_receive.u_windows.g_stream[0].owned -> ...g_stream[0].held_valid_TRELLIS_FF_Q.CE
after  3  8.042  u_receive.u_dsp_b.u_correlator.stage[5].rst_stage -> ...stage[5].a[1]_TRELLIS_FF_Q_5
after  4  7.288  u_receive.u_windows.g_stream[0].live_TRELLIS_FF_Q_1 -> ...owner_found_TRELLIS_FF_Q.DI
```

The copies removed the correlator address and the window unit's held valid from the top of the
lists. The B crossing's read reset and a correlator stage reset copy (7.4 ns of route on seed 3)
are next. The B crossing's read reset was on the list of registers to copy but has no copy yet.

## 2 Resources and stage checks

Seed 1 of the after run used 41,347 LUT4 (49%), 36,327 flip-flops (43%), 150 DP16KD (72%),
132 MULT18X18D (85%) and 70 I/O cells. The before run used 39,889 LUT4 and 34,986 flip-flops.

Seed 1 of the after run fails the quad-SPI region check with the derived allowance of 3 tiles
(Sweep Detector Specification, section 10.10.1):

```
FAIL quad-SPI target: 416 TRELLIS_COMB/TRELLIS_FF/TRELLIS_RAMW in columns 91 to 106, required
     columns 96 to 124, rows 78 to 94 or within 3 tiles and at least 1
  u_qspi.command_end_LUT4_B_1_Z_LUT4_Z at X91/Y78
  u_qspi.cmd_write_LUT4_C_Z_LUT4_C_Z_LUT4_Z_D_LUT4_Z_2 at X103/Y74
```

The IO setup margin of the quad-SPI inputs, which io_budget.py takes from every pin path of the
routed SDF, was 2.668, 0.672, 2.789 and 2.262 ns on seeds 1 to 4 of the after run. Seed 2's
0.672 ns is below the 1.099 ns from which the 3-tile allowance was derived, and it would give
2 tiles. Read data kept 4.579 ns of 16 and 0.999 ns over the 2 ns minimum on every seed.

## 3 Not run

No bitstream was packed from these runs, and no part of `make full` ran on this RTL. The
placement of seed 2 of the after run is in `placed-seed2.png`.
