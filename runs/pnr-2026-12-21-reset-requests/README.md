# Reset Requests: Full Place and Route on Four Seeds, 2026-12-21

## 1 Cause

On the landing RTL the crossing check failed on C7 into clk_b on all four seeds (record
pnr-2026-12-21-landing-four-seeds). The reset term of the stream B synchronizer was one LUT that
combined the board reset pin, the PLL lock and the capture ready flag. Nothing held the LUT's
placement, so the route from the pin through the LUT to the synchronizer's asynchronous set
measured 8.84 to 11.75 ns against one clk_b period (8.333 ns). A placement of a netlist with the
same reset structure, outside the recorded runs, shows the shape of the path:

```
Info:     source  0.00  0.00 Source board_rst_n$tr_io.O
Info:    routing  5.92  5.92 Net board_rst_n$TRELLIS_IO_IN (114,95) -> (26,51)
Info:      logic  0.18  6.10 Source board_rst_n_LUT4_C.F
Info:    routing  4.04 10.14 Net board_rst_n_LUT4_C_Z[1] (26,51) -> (93,65)
```

## 2 Fix

The bound was kept. The board reset and the PLL lock now meet only at the power-on synchronizer
of clk_sys. Every other reset synchronizer (clk_sys, clk_bus, both stream resets, both stream
power-on resets and the clock monitors' copies) takes its asynchronous input from a request flop
of its own in clk_sys, which the power-on reset sets asynchronously. The soft-reset holds pass
two flops in clk_sys before they reach a request flop or a capture sequencer. The crossing check
now accepts a C7 path into clk_a, clk_b or clk_bus only from a request flop, and a path from the
pins only into the power-on synchronizer, so the old structure fails as unknown crossings.

## 3 Run

The design was commit 8ed2617 with the reset requests in reset_ctrl.sv, synthesized with Yosys
0.69+post (`make synth`) and placed and routed with the commands of `make pnr` on seed 1 and then
on seeds 2 to 4 side by side, nextpnr-ecp5 0.11.1, static placer, no allow-fail option. Each
report was checked with scripts/pnr_report.py, scripts/check_crossings.py and scripts/io_budget.py,
and the seeds were compared with `pnr_report.py --compare`. That netlist was made before
reset_ctrl gained its por_bus output. Seed 1 was then run once more on the netlist of the final
files, with por_bus taken into the top level's unused status (`make synth` of the CI check), shown
as 1f in the tables.

## 4 Results

The C7 rows and the clock figures of each seed are given in the following table. The router took
5.6 to 14.7 minutes per run.

| Seed | clk_a (MHz) | clk_b (MHz) | clk_sys (MHz) | C7 into clk_a (ns) | C7 into clk_b (ns) | C7 board reset to power-on synchronizer (ns) | Crossing check |
|-----:|------------:|------------:|--------------:|-------------------:|-------------------:|---------------------------------------------:|----------------|
| 1    | 137.76      | 153.82      | 121.17        | 1.50               | 1.36               | 5.88                                         | PASS           |
| 2    | 126.45      | 157.58      | 130.91        | 1.82               | 1.28               | 3.65                                         | PASS           |
| 3    | 127.24      | 134.90      | 133.64        | 1.59               | 1.06               | 5.68                                         | PASS           |
| 4    | 132.45      | 164.85      | 132.80        | 2.24               | 1.11               | 3.56                                         | PASS           |
| 1f   | 137.08      | 149.39      | 125.82        | 1.51               | 1.29               | 4.53                                         | PASS           |

The bounds are 8.333 ns into the stream domains and 11.111 ns into clk_sys. The change against
the landing seeds is given in the following table.

| C7 path                        | Landing seeds 1 to 4 (ns) | Reset requests, seeds 1 to 4 (ns) |
|--------------------------------|--------------------------:|----------------------------------:|
| into clk_b                     | 8.84 to 11.75             | 1.06 to 1.36                      |
| into clk_a                     | below 8.333               | 1.50 to 2.24                      |
| pin to power-on synchronizer   | below 11.111              | 3.56 to 5.88                      |

Seed 1 routes the stream resets as single nets from the request flops:

```
u_resets.request_a_TRELLIS_FF_Q.Q     -> rst_a_TRELLIS_FF_Q.LSR                           1.50
u_resets.request_b_TRELLIS_FF_Q.Q     -> u_resets.u_sync_b.stage_TRELLIS_FF_Q.LSR         1.31
u_resets.request_por_b_TRELLIS_FF_Q.Q -> por_b_TRELLIS_FF_Q.LSR                           1.36
board_rst_n_LUT4_C.F                  -> u_resets.u_sync_por_sys.stage_TRELLIS_FF_Q.LSR   5.88
```

Every built row, C1 to C9, passed on every seed, and the I/O budget passed with its assumed
figures. nextpnr reported no hold violation on any seed. Utilization is the same on seeds 1 to 4:
TRELLIS_COMB 26,038 (31%), TRELLIS_FF 22,390 (26%), DP16KD 25, MULT18X18D 132, 70 I/O cells. Run 1f
has 26,066 TRELLIS_COMB and the same flops.

## 5 Failed or Not Checked

- pnr_report.py fails every seed, because clk_bus has no logic and so no Fmax line.
- No bitstream was packed from these placements.
- The holds are tied low in the top level, so the hold synchronizers and the clk_bus request
  flops were removed by synthesis and their C7 paths were not routed.
