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
| `make tb-place-release` | rewrites tests/cases/release_frame_start.json from a run with its release frames at their nominal positions and runs it, after a change that moves the clk_a release request |
| `make full` | full-size runs for a release: place and route on seeds 1 to 4 (the committed seed and at least one other must meet every clock), the bitstream, full-length scenarios (run in the background from the start, because calibration_time_full alone takes about 105 minutes), every CFO accuracy set of the model (`make model-cfo-full`), coverage, gate-level smoke test, four-state runs with both forwarded clocks and with either one absent, and the Murphi protocol models (`make model`, needs Debian's `rumur` package) |

`build/` holds every generated file and is not committed. Stages are redone when the content of
their inputs changes.

## Hand-off

The board and system documents of the release are the following. Each is complete where it lies.

| Item | Where |
|---|---|
| Pin and bank plan | Interface, section 1 (every port with its pin, bank, I/O standard and termination) and Specification, section 10.7 (pins per bank); `constraints/sweep_detector.lpf`, checked against the Trellis database by `scripts/pinout.py` |
| Clock plan | Specification, section 2.1 (PLL settings with the VCO, both captures' edge clocks and dividers) and section 2.2 (every crossing) |
| Reset plan | Specification, section 3.1 (every reset source and the power-on release order) and sections 3.2 to 3.4 (a reset of one domain, refused transfers, crossing pair resets) |
| Floorplan | Specification, sections 7.5 and 10.10, applied by `scripts/floorplan.py` and checked by `scripts/check_floorplan.py`; placement of the release run in `runs/release-1.2-2026-12-22/placed-seed1.png` |
| External timing | Specification, section 10.9, and Interface, sections 2 to 4 |

## Status

Release 1.2 is commit ee43084: the image for sweeps of up to 140 slots with the per-lane
calibration results, which reads ID 0x53570102. `make full` passed on a clean checkout of it with
an empty build folder and an empty HOME (runs/release-1.2-2026-12-22), and the figures below come
from that run unless a row names another record. Release 1.1 (ID 0x53570101) is commit df5a53d
(runs/release-1.1-2026-12-22) and release 1.0 (ID 0x53570100, 128 slots) is commit 2672630
(runs/release-1.0-2026-12-22). The whole image is built: both receive streams, the snippet
stores, the ECC of the metric table, the quad-SPI host port with its register bus and the
calibration result block, and the clock-loss monitors with the frequency check. The CI test
command passed on clean clones with an empty HOME of commit ee43084 in 18.2 minutes, run beside
`make full` on the same machine, and of commit 7c5f9c5 in 16.5 minutes alone (40 scenarios,
dr2_alternating the listed expected failure).

| Target | State | Figure and source |
|---|---|---|
| Frame found at -3 dB per-sample SNR and up | met on the model, two seeds listed | Pd 1.000 from -3 dB at level 32, about 1e-3 missed at -3 dB over levels 8 to 90 (runs/model-rates-2026-12-21-b); seeds 7 and 17 of 22 of the long one-record-per-frame test each miss one -3 dB frame (known issue 2) |
| False alarms on noise only | measured | 0 to 5e-4 per 480-sample window (runs/model-rates-2026-12-21-b) |
| One record per frame, peak on the last chip, levels 8 to 90 | met | model: runs/model-rates-2026-12-21-b; RTL: scenario dr1_levels, dr1_full |
| RTL bit for bit against the model | met | every detection, record, table entry and beam-select burst of the 40 CI scenarios (`make tb`) and the 18 full-length ones, every table and snippet byte read over QSPI in the host scenarios, across the 2^32 index wrap (index_wrap) |
| Last chip to eighth beam-select strobe within 1 us | met in every scenario run | at most 948.6 ns in the CI scenarios (early_missed), 957.0 ns for an early frame missed on the other stream (early_steps_full) and 934.7 ns for a clock A stop (stop_a_fine_full), against derived worst cases of 986.9 and 984.2 ns (specification, section 10.1); 866.1 to 887.7 ns in the 140-slot full-length scenarios; a one-slot sweep whose frame starts 1 us after a 140-slot sweep's last pushes its single strobe 779.1 ns after its last chip, 779.2 ns with the host holding a buffer (one_slot_after_140_full, one_slot_after_140_held_full); at most 879.1 ns with frame starts from 80 ns before to 150 ns after a clk_a release (release_frame_start, 1124.1 ns before DR-43) |
| Metrics in the table before the next frame is detected | met | at least 647.2 ns ahead in the CI scenarios (dr4_late_b) and 659.0 ns in the full-length ones (host_handover_full) |
| SNR accuracy | not met per frame (DR-2) after three methods | median within 0.5 dB from -3 to 20 dB; per frame at constant noise 94.5 to 99.4 % within 1 dB from 5 to 20 dB at levels 16 to 90; 3 of 32 records of dr2_alternating and 57 of 256 of dr2_full outside 1 dB (runs/model-snr-2026-12-21-c; known issue 1) |
| A detection without gap noise never ranks above a measured SNR | met | SNR code 0 for a detection whose noise window holds cycles without data or samples from before the clk_a reset (specification, section 4.3): stop_b_last (the first stream B frame after clock B returned), receive core unit test; a stream A frame that would peak in the first 264 samples after a clk_a reset starts before the scheduler takes clk_a as up and closes lost (stop_a_first_frame, DR-43) |
| CFO accuracy inside +-20 MHz at every level where frames are found | met on the model from level 16, not at levels 8 and 12 | every bound of the specification, section 4.4, at levels 16 to 90 in the sets of 272 frames at seven offsets and every SNR, and in 2,430 sets on a 0.5 MHz grid from 5 to 35 dB; at level 8 four sets near -1 MHz miss the rms bound (86.8 to 131.3 codes against 80 and 128), and on the grid 24 sets at level 12 and 77 at level 8 (known issue 4; runs/model-cfo-levels-2026-12-22); 388 sets passed and the four listed ones failed as expected in the release run |
| Ranking independent of sampling phase | met | 20 dB sector above 5 dB sector at every 1/8-sample delay (model run b, scenario frac_phase) |
| Host reads a sweep's table and snippets in under 5 ms | met | 112,256-byte burst of a 140-slot sweep in 4.4908 ms at 50 MHz SCK, status read to release 4.4919 ms, every byte equal to the model (host_readout_140_full); 8 slots in CI (host_readout) |
| Clock loss flagged, tables held, capture resumed within 10 us without a host reset | met, one stop inside a start-up not seen | stop, 100 MHz and 140 MHz clocks flagged with loss flag, count and interrupt seen by the host; capture resumed 767 to 795 ns after clock A returned from a stop, 859 to 889 ns after clock B, 1.81 us after clock A came back from 100 MHz and 1.90 us after clock B from 140 MHz (host_clock, stop_a_last, stop_a_latest, stop_b_last, dr5_phase, release_frame_start; CI run of commit df5a53d); second stops inside a capture start-up run the start-up again and resume 777 to 789 ns (A) and 862 to 877 ns (B) after the return, except a stop in progress at the edge clock's restart that returns within about 90 ns of it (startup_stops, startup_stops_a_full, startup_stops_b_full; runs/tb-startup-stops-2026-12-22; known issue 20) |
| Reset of one domain alone, access right after release | met | reset_a, reset_b, reset_sys, reset_bus, host_resets, host_power_on, host_transfers, hold_at_resume, startup_holds, calibration_holds, host_calibrate_hold, host_calibrate_stop (a hold and a clock stop during a calibration); unit tests of every crossing and of the QSPI target |
| Host port cases of the interface document | met | unmapped reads, a burst past snippet B, through the calibration block and across 0xFFFFFC, reads that start on a table entry's high word and an accepted calibration request (host_map_edges); a calibration request during a calibration (host_calibrate_restart); ECC_INJECT arm, disarm and replace (host_ecc, ECC unit test) |
| Calibration results per lane readable by the host | met, cases listed untested | all 32 words read during and after a passing calibration with lanes of different skews and eye widths, and after a calibration with a narrowed eye on stream A and a lane out of alignment range on stream B, every word equal to what the testbench set (cal_results_pass, cal_results_lane_fail; runs/tb-calibration-results-2026-12-22); a request in each cycle of a DELAYF step (tb_capture.sv step_request); reviewed on the requirements, specification and interface only (design review CR-1 to CR-12; known issue 22) |
| Out-of-context Fmax, a third over the clock | met | frame detector with the Mu path 168.8 to 183.4 MHz at 160 and correlator with the residual pair 194.6 to 200.2 (runs/model-cfo-levels-2026-12-22), capture with lane results 218.5 (specification, section 10.8), window unit 197.0, snippet store 192.6, B crossing 201.5 and 232.9 (runs/pnr-2026-12-22-clk-a-third), ranker with two shadows 158.6 at 120 (runs/release-1.1-2026-12-22); other units in the specification, section 10.8 |
| Full place and route, every clock met | met on all four seeds | clk_a 126.6, 126.4, 121.4 and 129.6 MHz on seeds 1 to 4, clk_b 154.2 to 161.0, clk_sys 107.2 to 110.4, clk_bus 73.2 to 75.2, qspi_sck 134.8 to 150.2, no hold violation reported; every check of `make pnr` passes on all four; bitstream of seed 1 packed (1,470,420 bytes, not kept) |
| clk_a and clk_sys margin of 5% on every seed | not met for clk_a on one seed | clk_a 5.5, 5.3, 1.2 and 8.0 %, clk_sys 22.6, 21.8, 21.4 and 19.1 % (known issue 3; runs/pnr-2026-12-22-clk-a-third for the register stages before) |
| External interface timing budgets | met with assumed device figures | every budget of the specification, section 10.9, has a value and a source for each term, and scripts/io_budget.py fails on a negative margin, a missing, sourceless or unparsed figure, or a source of another kind than data sheet, technical note, assumed, design, budget or measured; the IDDRX2F window is taken from the technical note, every other device figure is assumed (known issue 9); on seeds 1 to 4 QSPI IO setup 0.954 to 2.930 ns, hold 3.337 to 3.526, read data 4.579 ns of 16 and 0.999 ns over the 2 ns minimum, beam-select setup and hold 4.111 and register to pin 0.400, sector ID 21.77 before and 51.24 after frame start at least, stream acceptance of 25 taps with 0.010 ns over its drift allowance (runs/io-budget-2026-12-22 for the sources) |
| Every crossing bounded in the routed design | met | C1 to C18 within their bounds on all four seeds, C18 (calibration copies) at 1.78 ns at most against 8.333 ns |
| Snippet stores, receive chains and quad-SPI pin paths where the floorplan puts them | met | all 58 EBRs of each store on their side (A in columns 4 to 35, B in 89 to 120), chain multipliers bound, A in columns 4 to 54 and B in 69 to 119; the 38 cells on the quad-SPI pin paths inside the region on all four seeds, against an allowance of 2 tiles (scripts/check_floorplan.py, specification, section 10.10.1) |
| Multipliers, block RAM, logic | measured | seed 1: MULT18X18D 132 of 156 (85%), DP16KD 160 of 208 (77%), 46,671 LUT4 packed (56%), FF 43,053 (51%) and 25 in I/O cells |
| Every port on its pin and I/O standard | met | constraints/sweep_detector.lpf, checked against the Trellis database by scripts/pinout.py |
| Protocols model-checked | met for the built rules | `make model` in the release run: ownership, window/record pipeline, the ranker's two shadows and the release guard, no violation in the 7 runs of the built rules, and each of the 6 runs with an earlier or planted rule (MC-11 among them) reports its violation, 13 runs in about 2 minutes; MC-11, a slot write after the publish, found by the shadow model and fixed (runs/model-protocol-2026-12-22, known issue 6) |
| Planted faults caught by CI | met | 11 of 11 active faults, 2 in constraints or flow settings; F015 and F016 shown equivalent and redrawn (`make faults`) |
| Coverage 90%, gate-level smoke, four-state run | met | 96.8% of RTL lines (2394 of 2474) over the 40 CI scenarios; basic_140 and host_readout_140 pass on a netlist synthesized with the shipped slot-count reset of 140, host_readout_140 reading ID 0x53570102; no X or Z on 38 control nets and 5 output pins after reset with both clocks, clock A absent and clock B absent |
| Full-length scenarios | met except DR-2 and one start-up stop | 15 of 18 pass; dr2_full (DR-2) and startup_stops_a_full and startup_stops_b_full (known issue 20) fail as expected; among those that pass are dr11_140_full, host_readout_140_full, host_handover_140_full (a third sweep overwriting the waiting one), stop_140_full, sweep_lengths_full (128, 139, 140 frames and a 141st frame start), one_slot_after_140_full and one_slot_after_140_held_full |

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason.

Missed targets and failing tests:

1. Per-frame SNR within 1 dB (DR-2) is not met after three methods. The built estimate (gap noise
   with two more fraction bits, its log averaged over the sweep) puts 94.5 to 99.4 % of frames
   within 1 dB from 5 to 20 dB at levels 16 to 90 at constant noise. Where the noise changes from
   frame to frame, one 128-sample gap sets each frame's noise, and 3 of 32 records of
   dr2_alternating and 57 of 256 of dr2_full (4.75 dB low to 1.56 dB high) fall outside 1 dB. The
   third method, the frame's own energy less the signal energy that the peak implies, reads 2.8 to
   5.5 dB low at 10 dB and 26 to 30 dB low at 35 dB, because the signal's spread from chip to chip
   (set by the chip pulse and the channel filter) sets that difference, so it was not built
   (runs/model-snr-2026-12-21-c). Above 25 dB most of the residual is the quantization floor of
   the 8-bit input (specification, section 4.2), against whose SNR 81.9 to 99.1 % of frames at
   levels 16 to 90 read within 1 dB. dr2_alternating (CI) and dr2_full run as expected failures,
   and so do the model tests test_dr2_order, test_dr2_snr_within_1db,
   test_dr2_snr_mean_within_1db and test_snr_independent_of_level[20.0].
2. Two seeds of the long one-record-per-frame model test (test_dr1_one_detection_per_frame_long,
   seeds 7 and 17 of 22) each miss one -3 dB frame, at levels 12 and 16. They run in CI as
   expected failures. The model's rate runs give about 1e-3 missed at -3 dB over levels 8 to 90
   (runs/model-rates-2026-12-21-b).
3. The clk_a margin of release 1.2 is 5.5, 5.3, 1.2 and 8.0 % on seeds 1 to 4 (121.4 to 129.6
   MHz), so seed 3 misses the 5 % aimed at, while clk_sys has 19.1 to 22.6 %
   (runs/release-1.2-2026-12-22). After three attempts (runs/pnr-2026-12-22-clk-a-margin,
   runs/pnr-2026-12-22-release-1.1-closure, runs/pnr-2026-12-22-clk-a-third) the register copies
   per group of loads cover the correlator RAM address and slice resets, the snippet stores' write
   stage per lane, the window unit's record hold, candidates and stamp flag, the clk_a snapshot's
   hold enables, the correlator's stage resets and the FIFO's empty compare per pointer. Seed 3
   now ends on the copy of the clk_a reset for stream A's front end, a route of 8.24 ns with no
   logic, and seeds 1 and 2 on routes of one level or none (7.90 and 7.91 ns). The seed at the
   bottom changed with every netlist (seed 1 at 2.0 % in the third attempt, seed 4 at 3.0 % on the
   commit before the release, seed 3 now), and the seeds of one netlist spread by up to 14 %.
   nextpnr 0.11.1's timing-driven rip-up has no iteration limit, so each run is stopped after 45
   minutes and its seed fails. The synthesis stage counts the listed register copies and fails on
   a merged or missing one (scripts/check_copies.py); a merge into a register that is not on the
   list is not detected.
4. The CFO bounds of the specification, section 4.4, hold inside +-20 MHz from input level 16 to
   90, since the CFO is taken from the unrounded product metric Mu. At levels 8 and 12 the rms
   bound is missed near 0 and +-15 MHz (up to 155.2 codes at level 8 and 103.5 at level 12 on a
   0.5 MHz grid), because the DC removal rounds its mean down and leaves up to one LSB of DC
   against chips of 8 to 12 LSB rms. Of the committed sets, the four at level 8 and -1 MHz from
   10 to 35 dB run as strict expected failures in `make model-cfo-full`. A mean rounded to
   nearest was measured on the model only (runs/model-cfo-levels-2026-12-22), because it changes
   detection and SNR. From 90 MHz the gain reads worse than the plain angle, and it is fitted to
   the transmitter model's raised-cosine chips.
5. Multipliers are at 85% (132 of 156) against the plan's 72%: the correlator's energy squarers
   (8 per stream) and the noise squarers (2 per stream) were added. The CFO path from Mu added a
   second Golay pair per correlator (about 1,600 LUT4, 2,500 flip-flops and 5 DP16KD per
   stream), so logic is at 56% and block RAM at 77%.

Not built or not run:

6. The Murphi models of the ranker's two shadows and of the release guard (`make model`,
   runs/model-protocol-2026-12-22) leave out resets, aborts, the clear of the cell array, ECC, the
   snippet stores and the table's write stage (shadows), and clock stops, frequency errors and a
   second hold (guard), which only have one release. MC-11 was reproduced only with frame starts
   150 to 250 ns apart, and legal timing was not shown to be free of it before the fix. A frame
   start within the guard is taken as during the hold, so a stream A frame whose peak would fall
   in the first 264 samples after a clk_a reset closes lost, and the no-gap rule of DR-36 is shown
   on stream A only by the receive core's unit test.

Weaknesses and unchecked points:

7. The gate-level smoke test (`make tb-gate`) runs basic_140 and host_readout_140 on a netlist
   with five unit boundaries and seven probed nets kept, synthesized with the shipped slot-count
   reset of 140 (short sweeps, and a readout of the slots they filled). host_readout_140 reads the registers,
   the metric table and both snippet stores over QSPI and compares every byte with the model. The
   run is two-state with zero delay, and the netlist differs from the one placed and routed. A
   probed net left off the keep list of tb/gate/synth_gate.ys can read zero where synthesis
   leaves bits of it undriven. index_wrap cannot run on a netlist, which has no index to preset.
8. The CI scenarios do not provoke the window unit's error counters, or stream B's copy of the first frame after a clock A return (the no-gap rule
   covers it, shown by the receive core's unit test). index_wrap loads the index once, 1024 clk_a
   cycles after reset while the streams are still zero, so it does not show a unit that has run
   for 8.9 s. Calibration failures on both streams (cal_results_lane_fail), a calibration
   request while a calibration runs (host_calibrate_restart), a hold
   while a restarted capture settles (hold_at_resume) and frame starts around a clk_a release
   (release_frame_start) run in CI. release_frame_start places its frames at offsets from the
   release request measured on this RTL, so a change of the release path moves them; its
   checker then fails on the span of offsets or on the count before the window unit's release,
   and `make tb-place-release` (tb/place_release_frames.py) places them again.
9. Of the device figures of the external budgets, only the IDDRX2F sampling window (0.320 ns
   setup and hold) was read in a vendor document, the *ECP5 and ECP5-5G High-Speed I/O Interface*
   technical note, section 5.13.2, where it is an example at 400 MHz with no speed grade. No copy
   of the data sheet's timing tables could be read, so the input and output buffers, global clock
   tree, I/O register clock-to-out, DELAYF step and jitter and the edge-clock jitter stay assumed
   allowances (specification, section 10.9.1, which lists where each was looked for). The stream
   acceptance of 25 taps keeps only 0.010 ns over its drift allowance and fails for a DELAYF step
   below 24.2 ps, and the beam-select register to pin keeps 0.400 ns, so a data sheet figure
   larger than its allowance can make either negative (runs/io-budget-2026-12-22). The stamp's
   input buffer and route, up to 6.0 ns, were left out of the 25 ns counted to the stamp before
   (DR-47); the smallest legal margin of the specification, section 10.1, keeps 7.1 ns with them. The host and board figures (SCK high and low time of 45 %
   of the period, host output delay 0 to 3 ns, board 0 to 1 ns) and the radio figures are assumed
   too. nextpnr does not constrain a path that starts at a pin, so the quad-SPI target is kept in a
   region beside bank 4, and io_budget.py times every pin path from the routed SDF. The floorplan
   check allows quad-SPI pin-path cells 2 tiles outside the region, derived from the smallest IO
   setup margin seen, 0.672 ns on seed 2 of the 140-slot run, and 0.152 ns of routing per tile
   (Specification, section 10.10.1). The routing figure is nextpnr's estimate, not a routed
   delay. In the 140-slot run seed 1 failed the earlier form of the check, which held every cell
   under u_qspi, with two cells that are not on a pin path 4 and 5 tiles out. The check now traces the pin
   paths through the routed SDF and holds every cell on them, the LUTs named after the top-level
   net qspi_io_in included, and only reports the other cells of u_qspi. The placer's region still
   binds the cells whose names start with u_qspi, and synthesis names logic after the nets it
   drives, so that set moves between netlists (421 placed cells on the netlist of commit 55a9ec4, 667
   on that of commit 4e4e78e, parts of the register bus among them, and 410 on the release).
10. Hold is checked only as far as nextpnr-ecp5 0.11.1 analyses it. After routing it compares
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
11. The DELAYF tap of 25 ps and the meaning of its DIRECTION input in the simulation models
    could not be checked against a vendor document; the IDDRX2F window of the budget comes from
    the technical note (known issue 9). The simulation
    IDDRX2F has no jitter, so the eyes in simulation are about 75 taps wide.
12. A calibration takes at most 2,394,103 clk_a cycles at `CAL_DWELL` 1024 (19.95 ms at 120
    MHz) and needs the radio's training pattern for at least 21 ms after power-on, a request or a
    release (assumed for the radio). Every lane is swept and aligned even after one fails, so a
    failing calibration takes its whole time too. The last calibration's per-lane results read at
    0x01B680 to 0x01B6FF (interface, section 4.9); a word lags its stream by up to 1.28 us (1.70
    us with late synchronizers), reads zero while the stream's domain is in reset and until it is
    rewritten after a release (specification, section 8.4).
13. Planted faults F002, F015 and F016 are marked equivalent by reading the code, not by a proof.
14. The Icarus runs of the scheduler, snippet store and QSPI testbenches do not compile (queues
    and arrays of structs), so those testbenches and the host model of the top-level testbench run
    in Verilator only.
15. A window must open at least two clk_a cycles before the earliest detection it accepts, because
    the owner search leaves out a window opened while a detection is in flight. At the
    scheduler's send limit of 64 clk_sys cycles the margin is about 7 clk_a cycles
    (specification, section 5.1), a timing argument checked by the testbench, not by the Murphi
    model. The owner search reads candidates registered a cycle after the live flags, and the
    receive core's testbench fails a record made for an owner whose window is no longer live; no
    scenario closes a window within a cycle of a detection, so that check was seen to fail only on
    a broken copy of the RTL. The Murphi models fold the snippet report per window, which the RTL implements as the
    writers' idle level (specification, section 12).
16. A clk_bus reset clears IRQ_STATUS and the release level, so a publish or a release around a
    clk_bus reset can be lost; the host must read HOST_SWEEP and STATUS after one (interface,
    section 4.6). Registers of clk_sys and clk_a read zero for up to about 550 ns after a clk_bus
    reset ends.
17. An ECC_INJECT disarm or replacement within about 1 us of a matching table write is not
    checked at the top level; the same-cycle order is checked in the ECC unit test only.
18. Line coverage counts procedural lines only; continuous assignments and instances are not
    measured by Verilator's line coverage.
19. Not mended in this change: the testbenches of the host port repeat parts of the top-level
    wiring.
20. A clock stop that is still in progress when a capture start-up restarts the edge clock, and
    that returns within about 90 ns of the restart, is seen neither by the stop detector nor by
    the start-up's gap rule, so the stream's domain is released with no divider release after the
    return (specification, section 9.4, DR-46). Whether ECLKSYNCB passes a runt pulse in that case
    was not checked. startup_stops_a_full and startup_stops_b_full run as expected failures on
    their 250 ns stop 100 ns after a first stop, which returns 22 ns after the restart; the other
    ten second stops per clock and startup_stops (CI) pass. In simulation the primitives cannot
    lose their alignment, so no wrong word shows in any of these runs. A frame whose slot closed
    lost during a hold is still detected when its samples arrive after the release and is counted
    in UNASSIGNED_A and UNASSIGNED_B, and a sweep whose last frame starts while clk_a is down is
    pushed before that frame's last chip. Every write of SOFT_RESET loads all of its bits, so a
    clk_bus reset pulse written with bits 2 to 0 at zero lifts every hold.
21. A clock stop during a calibration, the power-on one included, restarts the calibration from
    lane 0 at the clock's return, so capture resumes only after a whole calibration (up to 19.95
    ms at 120 MHz) and not within 10 us; the radio is assumed not to stop its clock during
    training and to restart training at the return (interface, section 2.2, CR-3).
22. The calibration result block leaves these cases untested: a request lost to a clock stop
    before the loss is flagged, which the host finds by its STATUS check (interface, section 4.9,
    CR-2); tied widest runs, which the testbench's eye model refuses (CR-7); two eyes in one sweep
    and skews at the ends of the assumed -7 to +6 bits (CR-1, for which the run nearest lane 0's
    tap is not built); the calibration time at `CAL_DWELL` 1024; and reads of the block across a
    clk_bus reset or a clock stop, whose rules the checker applies but no scenario triggers. The
    expected words come from the simulation models' eye figures, and lanes of drawn skews that the
    testbench refuses are compared in part only (15 of 40 words in host_calibrate_restart, 2 of 8
    in host_map_edges).
23. SWEEPS_OVERWRITTEN also counts a sweep that completes while the hand-over of the sweep before
    it runs and the host holds no buffer (one_slot_after_140_full reads it 1 higher for the
    one-slot sweep). The interface does not state that case, so the scenario reads the counter
    without checking it.
