# Whole Image: Place and Route on Four Seeds, 2026-12-21

## 1 What was run

The whole image, with the snippet stores, the host port and register bus, the table ECC and the
frequency monitors, was synthesized with Yosys 0.69+post (`make synth`) and placed and routed with
nextpnr-ecp5 0.11.1 using the commands of `make pnr` (static placer, `scripts/floorplan.py` before
placement, `scripts/placement_dump.py` after routing, no allow-fail option), on seeds 1 to 4 side by
side, several times while the RTL was changed. Each routed report was checked with
scripts/pnr_report.py, scripts/check_crossings.py, scripts/io_budget.py (with the SDF) and
scripts/check_floorplan.py. The final runs (set h below) are on the RTL of this record's commit.

The first run used nextpnr's default router, router1. After 22 minutes it had 157,899 of 161,851
arcs left and routed about 1,000 arcs a minute, so it was stopped. router2 finished every later run
(172.7 s of routing on seed 3 of the final set), and the flow now passes `--router router2`.

## 2 Results

The routed Fmax of every run is given in the following table, in MHz. The targets are clk_a and
clk_b 120, clk_sys 90, clk_bus 60 and qspi_sck 50 MHz.

| Set | RTL change before the run | Seeds | clk_a | clk_b | clk_sys | clk_bus | qspi_sck |
|-----|---------------------------|-------|-------|-------|---------|---------|----------|
| a | first whole image, EBRs in regions | 1 | 84.9 | 141.9 | 80.9 | 65.2 | 180 |
| a | the same without regions | 1 | 85.8 | 146.0 | 99.1 | 60.1 | 181 |
| b | read side of the B crossing on a local reset copy, host bus registers RAM data | 1, 2 | 94.8, 95.9 | 129.6, 126.4 | 91.1, 97.1 | 72.0, 63.9 | 204, 172 |
| c | keep on the scheduler's retire net | 1, 3, 4 | 93.0, 98.7, 89.2 | 148.4, 147.6, 143.9 | 80.3, 98.5, 83.4 | 73.5, 66.2, 72.4 | 165-185 |
| d | retired results loaded without a reset term, B crossing copy kept apart | 1-4 | 104.9-108.4 | 120.5-162.4 | 83.4-92.6 | 71.3-83.5 | 152-200 |
| e | one reset copy per chain part of the receive core, stamp sums beside the stamp | 1-4 | 91.0-103.6 | 122.9-146.7 | 89.3-106.0 | 66.4-84.1 | 175-187 |
| f | a local reset copy in each capture | 1 | 106.61 | 116.67 | 109.94 | 81.31 | 165.45 |
| f | | 2 | 94.84 | 143.23 | 95.87 | 81.68 | 181.29 |
| f | | 3 | 95.71 | 141.60 | 99.20 | 61.67 | 183.12 |
| f | | 4 | 105.10 | 137.61 | 94.14 | 64.90 | 166.61 |
| g | store EBRs bound to sites from the die's edges | 1 | 98.24 | 136.80 | 96.66 | 51.37 | 172.18 |
| h | each store keeps its own host read address register | 1 | 90.76 | 129.82 | 103.30 | 77.90 | 197.67 |
| h | | 2 | 105.57 | 137.59 | 96.24 | 75.55 | 165.34 |
| h | | 3 | 97.23 | 127.62 | 86.98 | 75.52 | 202.63 |
| h | | 4 | 109.46 | 131.87 | 95.73 | 74.38 | 174.89 |

On the final set clk_a fails on all four seeds (90.8 to 109.5 MHz against 120) and clk_sys on
seed 3 (87.0 MHz), while clk_b, clk_bus and qspi_sck meet on all four. `make pnr` therefore fails.
Every other check of the stage passes on all four seeds.

| Check, set h | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------------|--------|--------|--------|--------|
| crossings C1 to C17 within their bounds, no unknown path | pass | pass | pass | pass |
| hold violations reported by nextpnr | none | none | none | none |
| I/O budget (beam-select, QSPI read data, SCK route from the SDF) | pass | pass | pass | pass |
| floorplan: every store EBR on its side | pass | pass | pass | pass |

In set f the region constraints of `scripts/floorplan.py` left one B store EBR outside its region
on three seeds (columns 78 to 84 against 87 and up), and the floorplan check failed there. The
script now binds every store EBR to a site, column by column from its stream's edge of the die, and
every store EBR lies in columns 4 to 31 (A) and 93 to 120 (B) on all four seeds of set h. The first
run with bound sites (set g) failed clk_bus at 51.4 MHz, because synthesis had merged the two
stores' host read address registers into one, which then drove EBRs on both edges (18.90 ns of
routing); each store now keeps its own register, and clk_bus meets at 74.4 to 77.9 MHz.

## 3 Where clk_a fails

The worst clk_a path of each seed of set f, from the routed report:

```
seed 1  rst_a_TRELLIS_FF_Q.Q -> ...                       1.29 ns logic, 8.09 ns routing
seed 2  u_receive.u_dsp_b.u_detector.report -> ...        1.48 ns logic, 9.07 ns routing
seed 3  u_receive.u_windows.g_stream[1].det_peak -> near_far, 23 levels, 10.45 ns
seed 4  u_cross_b.rst_read_TRELLIS_FF_Q.Q -> ...          1.76 ns logic, 7.75 ns routing
```

Every failing path has 7.5 to 9 ns of routing and about 2 ns of logic; out of context the same
units meet 160 MHz (correlator 194-220, detector 170-179, capture 181-197 MHz). Between sets a and
f each fix removed the path it aimed at (the B crossing's reset chain, the scheduler's retirement
reset term, the stamp adders, the capture's power-on reset), and the next worst path of a
different unit took its place at much the same delay. The landing RTL, at 31% of the LUTs, met
clk_a at 125 to 137 MHz; the whole image uses 46% of the LUTs and 85% of the multipliers, and its
clk_a logic is spread over the die. The fixes were kept, because each one shortened its own path.
Closing clk_a needs a floorplan of the two receive chains themselves (each chain beside its own
multiplier and EBR columns) or pipeline registers ahead of the correlator's multiplier inputs and on
the window unit's search compare, which were not tried in this run.

## 4 Resources against the estimates

The synthesized counts of the final RTL (`make synth`) and the packed counts of seed 1 are given in
the following table against the customer's unit estimates.

| Resource | Estimate | Synthesis | Packed (seed 1) | Device |
|----------|---------:|----------:|----------------:|-------:|
| LUT4 | 43,800 | 14,894 LUT4, 9,191 CCU2C, 162 DPR16X4 | 38,866 | 83,640 |
| FF | - | 32,724 | 32,707 | 83,640 |
| DP16KD | 128 | 129 | 129 | 208 |
| MULT18X18D | 104 | 132 | 132 | 156 |

Per unit, from out-of-context synthesis of each new unit at 128 slots: a snippet store is 253 LUT4,
83 CCU2C and 50 DP16KD (estimate 1,500 LUTs and 48 RAMs), the host bus with its registers is 961
LUT4, 85 CCU2C and 8 DPR16X4 and the QSPI target with its FIFO 158 LUT4, 6 CCU2C and 8 DPR16X4
(estimate 2,500 LUTs and 4 RAMs for the host port; the readout FIFO is LUT RAM), and the metric
table with ECC is 469 LUT4 and 4 DP16KD. The EBR count is 129 against 128 estimated because each
snippet store keeps a two-EBR sample history beside its 48 store EBRs, and the table's ECC fits the
18-bit EBR columns at no extra count.

## 5 Not checked

No bitstream was packed (`make bit` waits for a passing stage). The 140-slot build was not placed.
