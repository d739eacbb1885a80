# Receive Chain Floorplan and clk_a Closure, 2026-12-21

## 1 Cause

In the final set of record pnr-2026-12-21-whole-image, clk_a reached 90.8 to 109.5 MHz against
120 on all four seeds. Every failing path had about 2 ns of logic and 7.5 to 9 ns of routing.
The routed report's per-net arrival times showed why: the placer had put parts of one receive
chain on both sides of the die. On seed 2 a register of correlator B sat at column 15 and fed a
MULT18X18D at column 114, with 6.44 ns of routing in front of the multiplier's 2.64 ns input
setup. On seed 1, 430 clk_a register inputs failed, most of them in the two channel filters and
correlators.

```
seed 2  u_dsp_b.u_correlator.f_i[0] [15,59] -> mult[3].unit.dsp [114,58]   route 6.44  setup 2.64
```

## 2 Fixes

The multipliers anchor each chain, so `scripts/floorplan.py` binds them to sites before
placement, as it already did for the snippet store RAMs. Chain A takes DSP columns from the left
edge and chain B from the right edge, in the order of the data (channel filter 32, correlator 24,
detector 10). Each unit gets a band of whole columns across the three DSP rows, filled row by
row. Region constraints on the logic cells were tried first and dropped, because the static
placer's legaliser and HeAP's analytic stage ran for more than 20 minutes on them without
finishing.

The paths that still failed with the chains in place were fixed in the RTL, with no change of
latency. Each fix was made after reading that run's failing endpoints.

| Failing endpoints | Fix |
|-------------------|-----|
| channel filter pair adder into the multiplier input register | pairs formed a cycle early from the next window and registered |
| CORDIC load behind the take select and the half-turn negation | half-turn applied on the way into s5 and kept with the best |
| clk_sys result registers behind the window-open and reset terms (set h seed 3) | results load on the match alone, invariant asserted in the testbenches |
| window entries behind the stamp select and the tail adder | window edges and open stamp loaded with the stamp, tail a register |
| window search compare after a congested det_peak | distances taken as the detection is registered, tested a stage later |
| record FIFO full flag driven by rst_a from across the die | registered reset copies for the FIFO's write side and each store |
| receive counters spread toward the host snapshot | one copy register per counter in clk_a |
| window entry enables, about 140 per entry | registered one-hot of the next entry |
| correlator registers behind its one reset copy | four reset copies per correlator, one per stage group |
| window entry enables behind the crossing's message flop | message registered once on arrival |
| detector \|M\|^2 to candidate compare across the three DSP rows (set q) | detector multipliers in the two lower DSP rows |
| QSPI IO setup budget on seed 4 of set r, IO[0] through five LUT levels | quad-SPI target kept in a region beside bank 4 |

## 3 Runs

Each run was synthesized with `make synth` (Yosys 0.69+post) and placed and routed with
nextpnr-ecp5 0.11.1 on the sets given below, seeds side by side. The exploratory sets ran the
commands of `make pnr` by hand, with the floorplan script of their column. The last two sets ran
`make pnr-seed-N` with every check of the stage. The clk_a Fmax of each run is given in the
following table, in MHz.

| Set | RTL and flow | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-----|--------------|-------:|-------:|-------:|-------:|
| h | record pnr-2026-12-21-whole-image, final set | 90.8 | 105.6 | 97.2 | 109.5 |
| i | set h RTL, multipliers bound column by column | 107.0 | 112.2 | 105.7 | 115.4 |
| k | pair registers, CORDIC half-turn, scheduler results | 111.7 | 100.6 | 113.9 | 113.2 |
| m | record path reset copies, counter copies, column by column | 94.5 | 102.2 | - | - |
| m | the same RTL, bands per unit (this floorplan) | 113.5 | 116.0 | 102.4 | 104.2 |
| n | window opening and search (commit f368f76) | 121.3 | 131.2 | 109.1 | 122.7 |
| o | window entry one-hot (commit 79bcd8b) | 110.0 | 116.5 | 122.9 | 126.5 |
| p | correlator reset copies, message register (commit 4a55e59) | 115.7 | 113.8 | 115.8 | 103.1 |
| p | the same, router2 with `--tmg-ripup` | 121.2 | 121.8 | 122.3 | 124.9 |
| p | the same, HeAP placer, no rip-up | 124.5 | 125.7 | - | - |
| q | QSPI pad registers merged, static placer with rip-up | 122.4 | 119.6 | 119.1 | 121.1 |
| q | the same, HeAP with rip-up (`make pnr`, commit 1966dff) | 119.4 | 119.8 | 124.0 | 124.0 |
| r | the same netlist, detector multipliers in two rows (`make full`, commit fecb2dd) | 124.1 | 126.4 | 121.6 | 121.7 |
| s | the same netlist, quad-SPI target beside bank 4 (`make pnr`, commit 8f6e9d7) | 124.5 | 120.3 | 126.3 | 121.4 |

Sets n to q show a spread of about 10% between seeds of one netlist, and the failing endpoints
moved between units from run to run (4 to 104 of them). With the chains bound, the failing
endpoints of set i fell from 430 (set h seed 1) to 33 to 92, and to 2 to 7 on two seeds of set m
with bands per unit. Timing-driven rip-up and HeAP each gave a few percent more. In set q the worst
clk_a path of seeds 2 to 4 ran inside a detector, from the squared magnitude in the top DSP row
to the candidate compare by the window unit, with 3.9 to 5.4 ns of routing, so set r keeps each
detector's ten multipliers in the two lower rows. The flow now places with HeAP and routes with
router2's timing-driven rip-up, and the committed seed stays 1.

## 4 Final runs

Set r is the place-and-route part of `make full` on seeds 1 to 4, RTL and flow of commit fecb2dd.
Set s is `make pnr-seed-1` to `-4` on the same netlist after the quad-SPI region was added (commit
8f6e9d7), and is the final run. The results are given in the following table, in MHz. The targets
are 120 for clk_a and clk_b, 90 for clk_sys, 60 for clk_bus and 50 for qspi_sck.

| Set | Seed | clk_a | clk_b | clk_sys | clk_bus | qspi_sck | IO setup (ns) | Hold | Crossings | Floorplan | Stage |
|-----|-----:|------:|------:|--------:|--------:|---------:|--------------:|------|-----------|-----------|-------|
| r | 1 | 124.1 | 134.8 | 101.0 | 79.9 | 132.6 | 1.04 | none | pass | pass | pass |
| r | 2 | 126.4 | 143.2 | 108.0 | 78.8 | 139.0 | 1.60 | none | pass | pass | pass |
| r | 3 | 121.6 | 122.7 | 103.7 | 79.8 | 130.7 | 1.79 | none | pass | pass | pass |
| r | 4 | 121.7 | 129.8 | 94.2 | 76.9 | 134.1 | -0.39 | none | pass | pass | fail |
| s | 1 | 124.5 | 144.9 | 101.4 | 75.9 | 169.1 | 0.83 | none | pass | pass | pass |
| s | 2 | 120.3 | 134.1 | 94.6 | 80.7 | 161.4 | 2.05 | none | pass | pass | pass |
| s | 3 | 126.3 | 154.1 | 94.1 | 80.8 | 163.3 | 1.53 | none | pass | pass | pass |
| s | 4 | 121.4 | 143.0 | 93.9 | 81.0 | 153.1 | 2.86 | none | pass | pass | pass |

In set r every clock met its target on all four seeds, and seed 4 missed the QSPI IO setup budget
of *Sweep Detector Specification*, section 10.9:

```
  pin to register, worst path, maximum                                        7.235  routed design, SDF
  IO setup margin                                                            -0.386  derived
  Worst path: qspi_io[0] -> u_qspi.hold_write_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_C_LUT4_A_Z_LUT4_C_Z_LUT4_Z_B_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
```

Set s keeps the target's 569 logic cells in columns 96 to 124, rows 78 to 94, and every check of
the stage passes on all four seeds. `make bit` packs seed 1 (not committed). From the summary of
seed 1 and the seed comparison of set s:

```
Fmax after routing
  clk_a                   124.52     120.00      3.8  PASS
  clk_b                   144.86     120.00     20.7  PASS
  clk_bus                  75.90      60.00     26.5  PASS
  clk_sys                 101.40      90.00     12.7  PASS
  qspi_sck$TRELLIS_IO_IN    169.06      50.00    238.1  PASS
Hold after routing
  no hold violation reported
  posedge clk_a -> posedge clk_a: 8.03 ns, 33 logic levels
      u_receive.u_dsp_b.u_detector.m2_mag2[0]_TRELLIS_FF_Q_10 -> u_receive.u_dsp_b.u_detector.candidate_TRELLIS_FF_Q
Seeds
  seed1    124.52  144.86   75.90  101.40  169.06  PASS
  seed2    120.31  134.12   80.66   94.58  161.39  PASS
  seed3    126.31  154.11   80.76   94.14  163.35  PASS
  seed4    121.36  143.04   80.96   93.85  153.09  PASS
Result: PASS
Floorplan
pass stream A chain: 66 MULT18X18D in columns 4 to 54, required column 63 or less and at least 66
pass stream B chain: 66 MULT18X18D in columns 69 to 119, required column 69 or more and at least 66
```

The packed design uses 38,834 LUT4, 33,865 flip-flops, 129 DP16KD and 132 MULT18X18D.
`placed-seed1.png` is nextpnr's placement picture of seed 1 of set s.

## 5 Not checked

The clk_a margin of set s is 0.3 to 5.3%, and the seeds of one netlist spread by 4 to 10% in
these sets, so a change in the receive chains can take a seed below 120 MHz. The worst clk_a path
is still a detector's compare after its squared magnitude. No check confirms that the quad-SPI
cells stayed in their region; the I/O budget checks the timing that the region is for. The
layouts were compared on the seeds above only. The out-of-context runs of the changed units
(channel filter 191.2, detector 179.0 and window unit 170.7 MHz at 160 MHz, seed 1) have no record
of their own. The rest of `make full` (full-length scenarios, coverage, gate-level smoke test and
four-state runs) ran on set r and is recorded in runs/tb-release-checks-2026-12-21.
