# Sweep Detector Image

FPGA image for the Lattice LFE5U-85F (CABGA554, speed grade 8) that sits beside a 60 GHz
beamforming radio. It takes two 480 MS/s LVDS sample streams, one per array polarization, finds
every beam-training sweep frame on each of them by a differential Golay-pair correlation, records
each frame's SNR, timing offset and carrier frequency offset, ranks the sectors of the sweep and
pushes the best eight to the radio on the beam-select port.

All RTL is SystemVerilog. The flow is Yosys (`synth_ecp5`, `read_slang`), nextpnr-ecp5 and
ecppack. A bit-exact Python model of both ends of the link is the reference for the RTL.

## Documents

| Document | Content |
|---|---|
| `doc/formats.rst` | Sweep Detector Data Formats and Arithmetic: frame, lanes, fixed-point receive path, records |
| `doc/specification.rst` | Sweep Detector Specification: units, clocks, crossings, resets, budgets, resources |
| `doc/interface.rst` | Sweep Detector Interface: pins, radio and beam-select timing, host port, register map |
| `doc/design_review.rst` | Design review table: failing cases, fixes and the tests that cover them |
| `doc/test_plan.rst` | Test plan |
| `runs/` | Run records: the figures each run produced, with report excerpts |

## Layout

| Folder | Content |
|---|---|
| `rtl/` | Synthesizable RTL, one module per file |
| `sim/ecp5/` | Behavioural models of the ECP5 primitives used, for simulation only |
| `constraints/` | LPF: pins, I/O standards and clock frequencies |
| `model/` | Bit-exact model: transmitter, channel, receiver, ranking, testbench vectors |
| `tb/` | Top-level testbench (Verilator) and its checker |
| `tests/` | Model tests, unit testbenches, flow checks, scenarios (`tests/cases/`), planted faults |
| `formal/` | Murphi models of the buffer-ownership and window/record protocols |
| `scripts/` | Flow scripts and report parsers |

## Build and test

The CI test command is

    bash .ci/run

It installs what it uses (apt and pip packages), then runs `make ci`: lint (Verilator, Icarus
Verilog and Yosys `read_slang`), the model tests, the flow-script tests, the unit testbenches, the
top-level testbench on short scenarios, the planted-fault check, synthesis of the whole design with
`synth_ecp5` and nextpnr packing for the device. Yosys, nextpnr-ecp5, ecppack, Verilator and Icarus
Verilog are taken from the machine; a missing tool fails the stage that needs it.

Other targets:

| Target | What it runs |
|---|---|
| `make pnr SEED=n` | full place and route of the whole design on one seed (committed seed 1), no allow-fail options |
| `make bit` | ecppack of the routed design of the committed seed |
| `make ooc UNIT=name FREQ=mhz` | out-of-context place and route of one unit |
| `make model` | Murphi protocol models, outside CI (needs Debian's `rumur` package) |
| `make full` | full-size runs for a release: place and route on seeds 1 to 4 (the committed seed and at least one other must meet every clock), the bitstream, full-length scenarios, every CFO accuracy set of the model (`make model-cfo-full`), coverage, gate-level smoke test, four-state runs with both forwarded clocks and with either one absent |

`build/` holds every generated file and is not committed. Stages are redone when the content of
their inputs changes.

## Hand-off

The board and system documents of the release are the following. Each is complete where it lies.

| Item | Where |
|---|---|
| Pin and bank plan | Interface, section 1 (every port with its pin, bank, I/O standard and termination) and Specification, section 10.7 (pins per bank); `constraints/sweep_detector.lpf`, checked against the Trellis database by `scripts/pinout.py` |
| Clock plan | Specification, section 2.1 (PLL settings with the VCO, both captures' edge clocks and dividers) and section 2.2 (every crossing) |
| Reset plan | Specification, section 3.1 (every reset source and the power-on release order) and sections 3.2 to 3.4 (a reset of one domain, refused transfers, crossing pair resets) |
| Floorplan | Specification, sections 7.5 and 10.10, applied by `scripts/floorplan.py` and checked by `scripts/check_floorplan.py`; placement of the release run in `runs/release-1.0-2026-12-22/placed-seed1.png` |
| External timing | Specification, section 10.9, and Interface, sections 2 to 4 |

## Status

The figures below come from the RTL of commit 8f6e9d7 unless a row names another run, and each
names the run or test that produced it. `make full` passed on a clean checkout of commit 55ad2cb,
which has the same RTL and flow (runs/tb-release-checks-2026-12-21).
The whole image is built: both receive streams, the snippet stores, the ECC of the metric table, the
quad-SPI host port with its register bus, and the clock-loss monitors with the frequency check. The
CI test command passed on a clean clone of commit 14ee146 with an empty HOME in 11.7 minutes.

| Target | State | Figure and source |
|---|---|---|
| Frame found at -3 dB per-sample SNR and up | met on the model | Pd 1.000 from -3 dB at level 32, about 1e-3 missed at -3 dB over levels 8 to 90 (runs/model-rates-2026-12-21-b) |
| False alarms on noise only | measured | 0 to 5e-4 per 480-sample window (runs/model-rates-2026-12-21-b) |
| One record per frame, peak on the last chip, levels 8 to 90 | met | model: runs/model-rates-2026-12-21-b; RTL: scenario dr1_levels |
| RTL bit for bit against the model | met | every detection, record, table entry and beam-select burst of the 26 CI scenarios (`make tb`), and every table and snippet byte read over QSPI in the host scenarios |
| Last chip to eighth beam-select strobe within 1 us | met in every scenario run | at most 948.6 ns in the CI scenarios (early_missed); the stepped full-set scenarios give at most 957.0 ns for an early frame missed on the other stream and 934.7 ns for a clock A stop (runs/tb-margins-2026-12-21, the same on the RTL of commit 713aa93 in runs/tb-release-checks-2026-12-21), against derived worst cases of 986.9 and 984.2 ns (specification, section 10.1) |
| Metrics in the table before the next frame is detected | met | at least 647 ns ahead in every CI scenario |
| SNR accuracy | partly met | median within 0.5 dB from -3 to 20 dB; per-frame 1 dB (DR-2) missed, see known issues |
| CFO accuracy inside +-20 MHz at levels 32 to 90 | met on the model | every bound of the specification, section 4.4, in 196 sets of 272 frames (levels 32 to 90, -20 to +20 MHz, -3 to 35 dB): largest mean error 13.1 codes from 20 to 35 dB, 22.3 at 10 dB and 41.1 at 5 dB against 40, 40 and 80, largest rms error 48.4, 101.2, 185.5, 450.9 and 791.7 codes from 20 to 35, 10, 5, 0 and -3 dB against 80, 128, 224, 512 and 900 (test_cfo_accuracy_full, `make model-cfo-full` on the model of commit 7e06465) |
| Ranking independent of sampling phase | met | 20 dB sector above 5 dB sector at every 1/8-sample delay (model run b, scenario frac_phase) |
| Host reads a sweep's table and snippets in under 5 ms | met | 102,656-byte burst of a 128-slot sweep in 4.107 ms at 50 MHz SCK, every byte equal to the model (host_readout_full and host_handover_full, runs/tb-release-checks-2026-12-21, RTL of commit 713aa93); 8 slots in CI (host_readout) |
| Clock loss flagged, tables held, capture resumed within 10 us without a host reset | met | stop, 100 MHz and 140 MHz clocks flagged with loss flag, count and interrupt seen by the host; capture resumed 767 to 793 ns after clock A returned from a stop, 859 to 889 ns after clock B, 1.81 us after clock A came back from 100 MHz and 1.90 us after clock B from 140 MHz (host_clock, stop_a_last, stop_a_latest, stop_b_last, dr5_phase) |
| Reset of one domain alone, access right after release | met | reset_a, reset_b, reset_sys, reset_bus, host_resets, host_power_on, host_transfers; unit tests of every crossing and of the QSPI target |
| Out-of-context Fmax, a third over the clock | met | correlator 194-220 MHz, detector 170-179, capture 181-197, ranker 150-164 at 90 MHz (runs/ooc-*, runs/model-snr-2026-12-21); snippet store, ECC table, host bus and QSPI target in the specification, section 10.8 |
| Full place and route, every clock met | met | seeds 1 to 4 (HeAP, router2 with timing-driven rip-up): clk_a 120.3 to 126.3 MHz, clk_b 134.1 to 154.1, clk_sys 93.9 to 101.4, clk_bus 75.9 to 81.0, qspi_sck 153.1 to 169.1, no hold violation reported; `make pnr` passes on the committed seed 1 and on the three others, and `make bit` packs (runs/pnr-2026-12-21-chain-floorplan, set s) |
| External interface timing budgets | met | beam-select outputs, QSPI read data, IO setup (0.83 to 2.86 ns margin) and hold and CS_n timing pass on all four seeds, with the assumed host and board figures marked (scripts/io_budget.py, runs/pnr-2026-12-21-chain-floorplan, set s) |
| Every crossing bounded in the routed design | met | C1 to C17 within their bounds on all four seeds, C7 into clk_b 1.07 ns on seed 1 (runs/pnr-2026-12-21-chain-floorplan, set s) |
| Snippet stores and receive chains on their stream's side | met | store EBRs bound to sites, A in columns 4 to 31 beside bank 6 and B in 93 to 120 beside bank 3; chain multipliers bound, A in columns 4 to 54 and B in 69 to 119; on all four seeds (scripts/check_floorplan.py) |
| Multipliers, block RAM, logic | measured | MULT18X18D 132 of 156 (85%), DP16KD 129 of 208 (62%), 38,834 LUT4 packed (46%) against the 43,800 estimated, FF 33,865 (40%) (seed 1 of runs/pnr-2026-12-21-chain-floorplan, set s) |
| Every port on its pin and I/O standard | met | constraints/sweep_detector.lpf, checked against the Trellis database by scripts/pinout.py |
| Protocols model-checked | met for the built rules | `make model`: ownership and window/record pipeline, no violation; `make model-rtl` shows the earlier rules failing |
| Planted faults caught by CI | met | 11 of 11 active faults, 2 in constraints or flow settings; F015 and F016 of the new units shown equivalent and redrawn (`make faults`) |
| Coverage 90%, gate-level smoke, four-state run | met | 95.7% of RTL lines (2116 of 2211) over the 26 CI scenarios, basic passes on the netlist, no X or Z on the control nets and output pins after reset with both clocks, clock A absent and clock B absent (`make full` on a clean checkout of commit 55ad2cb, runs/tb-release-checks-2026-12-21) |
| Full-length scenarios | met except DR-2 | 8 of the 9 full-set scenarios pass and dr2_full fails as expected (`make full` on a clean checkout of commit 55ad2cb, runs/tb-release-checks-2026-12-21) |


## Known issues

Missed targets, failing tests and parts not yet built, each with its reason.

Missed targets and failing tests:

1. Per-frame SNR within 1 dB (DR-2). The gap noise is taken with two more fraction bits and its
   log is averaged over each sweep, which puts 98.4 to 99.0 % of frames within 1 dB from 5 to
   20 dB at constant noise, 96.6 to 98.4 % at 25 dB and 63 to 92 % at 30 dB
   (runs/model-snr-2026-12-21). The first frames of a sweep have only their own gap, and above
   25 dB the 8-bit input and the steps of the integer DC estimate in the gap still pull the
   reading 0.5 to 1 dB low. Where the noise changes from frame to frame, as in the DR-2 scenarios,
   nothing is averaged. Scenarios dr2_alternating (CI) and dr2_full run as expected failures, and
   so do the model tests test_dr2_order (a 33 dB frame reads below a 30 dB one on seed 31),
   test_dr2_snr_within_1db, test_dr2_snr_mean_within_1db and test_snr_independent_of_level[20.0]
   (at level 8 and 20 dB the reading is up to 1.5 dB low).
2. The CFO estimate is bounded only inside +-20 MHz and at input levels 32 to 90 (specification,
   section 4.4). Below level 32 the rounding of the product sets the error, with mean errors of up
   to 2,264 codes (8.29 MHz) at level 8, and from 90 MHz the gain reads worse than the plain angle.
   The CORDIC keeps no guard bits and loses up to 194 codes at |M| = 128.
3. A detection in the first 264 samples after a clk_a reset has no gap noise and reports a
   falsely high SNR.
4. The model does not wrap the sample index at 32 bits; the test of a window across the wrap runs
   as an expected failure. The RTL compares modulo 2^32.
5. Multipliers are at 85% (132 of 156) against the plan's 72%: the correlator's energy squarers
   (8 per stream) and the noise squarers (2 per stream) were added.

Not built or not run:

6. The 140-slot build (the requirement after the first release) is not built or closed. The unit
   tests of the scheduler, ranker and snippet store run at 140 slots, and the floorplan sites
   hold the 58 EBRs a store takes then.
Weaknesses and unchecked points:

7. The gate-level smoke test runs `basic`, which reads neither the host port nor the snippet
   stores, on a netlist with five unit boundaries and seven probed nets kept and eight slots.
   `host_readout` passed once on a netlist of commit 713aa93, outside the make target. A probed
   net left off the keep list of tb/gate/synth_gate.ys can read zero in the two-state simulation
   where synthesis leaves bits of it undriven. The CI scenarios do not provoke host reads of the
   unmapped space, a read that starts on the high word of a table entry, an accepted calibration
   request or a calibration failure (both covered by the capture unit test), a detection without
   gap noise (item 3), a hold while a restarted capture settles, or the window unit's error
   counters.
8. The clk_a margin is 0.3 to 5.3% on seeds 1 to 4 (120.3 to 126.3 MHz), and the seeds of one
   netlist spread by 4 to 10%, so a change in the receive chains can take clk_a below 120 MHz on
   some seeds (runs/pnr-2026-12-21-chain-floorplan). The worst paths sit in the detectors, from
   the squared magnitude to the candidate compare.
9. QSPI pin timing is checked on the routed SDF by scripts/io_budget.py (specification, section
    10.9): IO[3:0] setup and hold at the SCK registers, CS_n fall to the first SCK rise, last SCK
    rise to the CS_n rise, and the read data at the host. nextpnr does not constrain a path that
    starts at a pin, and IO[0] reaches an SCK register through up to five LUT levels of the
    command and address decode, so the quad-SPI target is kept in a region beside bank 4. With it
    the IO setup margin is 0.83 to 2.86 ns on the four seeds; without it seed 4 missed the budget
    by 0.39 ns (runs/pnr-2026-12-21-chain-floorplan). No check confirms that the cells stayed in
    the region. The host and board figures, an SCK high and low time of 45 % of the period,
    0.3 ns of input buffer spread and 0 to 3 ns of SCK global tree are assumed.
10. The QSPI read data and output enables leave from the output and tristate registers of the I/O
    cells, eight flops in four SIOLOGIC cells on both seeds of runs/pnr-2026-12-21-qspi-io, which
    tests/flow/test_qspi_pads.py also checks at packing. The register to pin path is 0.05 to
    0.10 ns, which leaves 14.58 ns of the 17 ns read budget, against 11.81 ns with the fabric
    registers of set h, seed 1. That remainder must cover the SCK input buffer, the global tree,
    the I/O register clock-to-out and the output buffer, which nextpnr does not model and which
    are still to be taken from the data sheet.

11. Hold is checked only as far as nextpnr-ecp5 0.11.1 analyses it. After routing it compares
    every register input with the launching registers of the same clock, using the minimum cell
    delays, the routed net delays (the same figures as for setup, no fast corner) and the
    clock-network skew, and counts zero slack as a violation. It prints a hold section only when
    it finds a violation. scripts/pnr_report.py fails on any reported violation and on a log
    without the routed critical-path reports that carry that section. The analysis leaves out
    paths from and to the I/O cells, because a pin is an unclocked start or end point, so hold at
    the radio, beam-select and QSPI pins rests on the I/O budget's assumed figures. It leaves out
    the IDDRX2F gearing: the IOLOGIC registers are timed against the fabric clock only, with a
    fixed 0.1 ns setup and zero hold, and nothing on the edge-clock side. It leaves out every path
    between two clock domains, because nextpnr checks hold across domains only for clocks that
    trace back to one common driver, and none of the image's clocks does. For clocks it does
    relate, this version applies the delay between them with the wrong sign.
12. The DELAYF tap of 25 ps, the meaning of its DIRECTION input and the IDDRX2F setup window in
    the simulation models could not be checked against the vendor documents.
13. Calibration takes about 17.8 ms at `CAL_DWELL` 1024 and needs the radio's training pattern
    for that long after power-on (assumed for the radio).
14. Planted faults F002, F015 and F016 are marked equivalent by reading the code, not by a proof.
15. The Icarus runs of the scheduler, snippet store and QSPI testbenches do not compile (queues
    and arrays of structs), so those testbenches and the host model of the top-level testbench run
    in Verilator only.
16. A window must open at least two clk_a cycles before the earliest detection it accepts, because
    the owner search leaves out a window opened while a detection is in flight. At the
    scheduler's send limit of 64 clk_sys cycles the margin is about 7 clk_a cycles
    (specification, section 5.1), a timing argument checked by the testbench, not by the Murphi
    model. The Murphi models fold the snippet report per window, which the RTL implements as the
    writers' idle level (specification, section 12).
17. A clk_bus reset clears IRQ_STATUS and the release level, so a publish or a release around a
    clk_bus reset can be lost; the host must read HOST_SWEEP and STATUS after one (interface,
    section 4.6). Registers of clk_sys and clk_a read zero for up to about 550 ns after a clk_bus
    reset ends.
18. An ECC_INJECT write with neither enable set does not disarm a pending injection.
19. Line coverage counts procedural lines only; continuous assignments and instances are not
    measured by Verilator's line coverage.
20. Not mended in this change: the testbenches of the host port repeat parts of the top-level
    wiring.
