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
| `make pnr SEED=n` | full place and route of the whole design on one seed (committed seed 2), no allow-fail options |
| `make bit` | ecppack of the routed design of the committed seed |
| `make ooc UNIT=name FREQ=mhz` | out-of-context place and route of one unit |
| `make model` | Murphi protocol models, outside CI (needs Debian's `rumur` package) |
| `make tb-place-release` | rewrites tests/cases/release_frame_start.json from a run with its release frames at their nominal positions and runs it, after a change that moves the clk_a release request |
| `make full` | full-size runs for a release: place and route on seeds 1 to 4 (the committed seed and at least one other must pass every check of `make pnr`, hold included, and a seed that did not route or finish fails), the bitstream, full-length scenarios (run in the background from the start, because calibration_time_full alone takes 95 to 170 minutes, depending on the load beside it), every CFO accuracy set of the model (`make model-cfo-full`), coverage, gate-level smoke test, four-state runs with both forwarded clocks and with either one absent, and the Murphi protocol models (`make model`, needs Debian's `rumur` package) |

`build/` holds every generated file and is not committed. Stages are redone when the content of
their inputs changes.

## Hand-off

The board and system documents of the release are the following. Each is complete where it lies.

| Item | Where |
|---|---|
| Pin and bank plan | Interface, section 1 (every port with its pin, bank, I/O standard and termination) and Specification, section 10.7 (pins per bank); `constraints/sweep_detector.lpf`, checked against the Trellis database by `scripts/pinout.py` |
| Clock plan | Specification, section 2.1 (PLL settings with the VCO, both captures' edge clocks and dividers) and section 2.2 (every crossing) |
| Reset plan | Specification, section 3.1 (every reset source and the power-on release order) and sections 3.2 to 3.4 (a reset of one domain, refused transfers, crossing pair resets) |
| Floorplan | Specification, sections 7.5 and 10.10, applied by `scripts/floorplan.py` and checked by `scripts/check_floorplan.py`; placement of the release run in `runs/release-1.4-2026-12-24/placed-seed2.png` |
| External timing | Specification, section 10.9, and Interface, sections 2 to 4 |

## Status

Release 1.4 is commit 5b5d562, which reads ID 0x53570104: the 140-slot image of release 1.3 with a
sweep start that follows its sweep's last frame start by any time taken as the specification says
(DR-60), the seed comparison that passes only a seed that passed every check (DR-61), known
failures limited to their named checks (DR-62) and the offsets of stream B stated (DR-63). `make
full` passed on a clean checkout of it with an empty build folder and an empty HOME
(runs/release-1.4-2026-12-24), and the figures below come from that run unless a row names another
record. The commits after it change the README, the run records, the specification's text and the
planted-fault run's time limits, and nothing that `make full` builds or runs. Release 1.3
(ID 0x53570103) is commit 374964d, release 1.2 (ID 0x53570102) is commit ee43084, release 1.1 (ID
0x53570101) is commit df5a53d and release 1.0 (ID 0x53570100, 128 slots) is commit 2672630, each
with its record in runs/. The whole image is built: both receive streams, the snippet stores, the
ECC of the metric table, the quad-SPI host port with its register bus and the calibration result
block, and the clock-loss monitors with the frequency check. The CI test command ran on a clean
clone of commit d8a110e with an empty HOME in 43.1 minutes, beside the end of `make full`: lint,
the model tests, the flow tests, the unit testbenches and the 47 CI scenarios passed
(dr2_alternating the listed expected failure), and the planted-fault run caught every fault it ran
but stopped the unplanted capture check at its 240 s time-out and exceeded its 360 s budget, so it
failed and synthesis and packing did not run in it. With the limits at 480 and 720 s (commit
88e72fa), `make faults` on a clean clone caught 26 of 26 active faults in 502 s, and `make pack`
passed on the release netlist. A whole CI run of the landing commit alone was not made (known issue
25).

| Target | State | Figure and source |
|---|---|---|
| Frame found at -3 dB per-sample SNR and up | met on the model | Pd 1.000 from -3 dB at level 32, 8,184 of 8,192 frames on their last chip at -3 dB over levels 8 to 90; every seed of the long one-record-per-frame test passes (runs/model-dcround-2026-12-23, commit 4bf1902) |
| False alarms on noise only | measured | 0 to 5e-4 per 480-sample window, 8 noise detections in 30,000 windows of the threshold test (runs/model-dcround-2026-12-23) |
| One record per frame, peak on the last chip, levels 8 to 90 | met | model: runs/model-dcround-2026-12-23; RTL: scenarios dr1_levels, dr1_full |
| RTL bit for bit against the model | met | every detection, record, table entry and beam-select burst of the 47 CI scenarios (`make tb`) and the 24 full-length ones that pass, every table and snippet byte read over QSPI in the host scenarios, across the 2^32 index wrap (index_wrap), with the receive path of the DC removal of rounded fractions (rx_frontend equal to the model in `make unit-frontend`) |
| Last chip to eighth beam-select strobe within 1 us | met in every scenario run | at most 948.6 ns in the CI scenarios (early_missed), 957.0 ns for an early frame missed on the other stream (early_steps_full) and 901.4 ns for a clock A stop (stop_a_fine_full), against derived worst cases of 986.9 and 984.2 ns (specification, section 10.1); 866.7 to 887.8 ns in the 140-slot full-length scenarios; a one-slot sweep whose frame starts 1 us after a 140-slot sweep's last pushes its single strobe 779.1 ns after its last chip, 779.2 ns with the host holding a buffer (one_slot_after_140_full, one_slot_after_140_held_full); at most 884.7 ns with frame starts from 80 ns before to 150 ns after a clk_a release (release_frame_start, 1124.1 ns before DR-43); 712.4 to 737.2 ns with the next sweep start 0 to 15 ns after a sweep's last frame start (sweep_start_after_last_full, sweep_start_with_last_full) |
| Metrics in the table before the next frame is detected | met | at least 651.4 ns ahead in the CI scenarios (dr4_late_b) and 670.1 ns in the full-length ones (host_handover_full) |
| SNR accuracy | not met per frame (DR-2) after three methods | median within 0.25 dB from -3 to 20 dB at level 32; per frame at constant noise 94.3 to 99.4 % within 1 dB from 5 to 20 dB at levels 16 to 90; on the RTL 3 of 32 records of dr2_alternating and 52 of 256 of dr2_full outside 1 dB in the release run (2 and 53 in release 1.3, on another machine), against 3 and 57 before the DC removal of rounded fractions (runs/model-dcround-2026-12-23, runs/tb-2026-12-24-known-failures; known issue 1) |
| Timing offset of each frame | met, device offsets not measured | an on-time frame reads -1 to +2 on stream A and -6 to +1 on stream B after a centring, each of 32 frames in on_time_b_long_full and on_time_b_short_full equal to the derivation of the specification, section 10.2, and checked by offset_range; stream B's offsets follow the wander of clock B until its crossing slips (wander_b_full, section 4.5; known issue 24) |
| A detection without gap noise never ranks above a measured SNR | met | SNR code 0 for a detection whose noise window holds cycles without data or samples from before the clk_a reset (specification, section 4.3): stop_b_last (the first stream B frame after clock B returned), receive core unit test; a stream A frame that would peak in the first 264 samples after a clk_a reset starts before the scheduler takes clk_a as up and closes lost (stop_a_first_frame, DR-43); stream B frames after a clock A return whose windows hold 9 and 6 refill cycles read 0, and one with a whole window a measured SNR (stop_a_next_frame_b, DR-58, runs/tb-2026-12-23-stop-a-next-frame-b) |
| CFO accuracy inside +-20 MHz at every level where frames are found | met from level 8 on the model, RTL bit for bit | every bound of the specification, section 4.4, at levels 8 to 90 in the 392 sets of 272 frames at seven offsets and every SNR (worst rms at 20 to 35 dB 53.9 codes) and in 3,240 sets on a 0.5 MHz grid from 5 to 35 dB (closest 66.1 codes against 80 at level 8, 0 MHz and 35 dB), against 4 and 101 sets outside before (runs/model-dcround-2026-12-23); all 392 sets passed in `make model-cfo-full` in the release run; test_cfo_code_sign_and_scale a listed expected failure (known issue 3) |
| Ranking independent of sampling phase | met | 20 dB sector above 5 dB sector at every 1/8-sample delay (model run b, scenario frac_phase) |
| Host reads a sweep's table and snippets in under 5 ms | met | 112,256-byte burst of a 140-slot sweep in 4.4908 ms at 50 MHz SCK, status read to release 4.4919 ms, every byte equal to the model (host_readout_140_full); 8 slots in CI (host_readout) |
| Clock loss flagged, tables held, capture resumed within 10 us without a host reset | met, stops shorter than 44.4 ns assumed absent | stop, 100 MHz and 140 MHz clocks flagged with loss flag, count and interrupt seen by the host; capture resumed 811 to 833 ns after clock A returned from a stop and 892 to 918 ns after clock B in the CI set (host_clock, stop_a_last, stop_a_latest, stop_b_last, dr5_phase, release_frame_start; runs/startup-2026-12-23-stop-at-restart); every second stop inside a capture start-up, one in progress at the edge clock's restart included, runs the start-up again after the last return (startup_stops, startup_stop_restart, startup_stops_a_full and startup_stops_b_full, 22 of 22 stops each; runs/tb-2026-12-23-startup-stop-restart); a requested calibration cut short by a stop returns to the last pass and capture resumes 4.26 us (A) and 4.34 us (B) after the return (host_calibrate_fallback_a, _b; runs/tb-2026-12-23-calibration-fallback); a stop during the power-on calibration restarts it (known issue 20); a stop shorter than 44.4 ns can pass unseen (known issue 19) |
| Reset of one domain alone, access right after release | met | reset_a, reset_b, reset_sys, reset_bus, host_resets, host_power_on, host_transfers, hold_at_resume, startup_holds, calibration_holds, host_calibrate_hold, host_calibrate_stop, host_calibrate_fallback_hold (a hold and a clock stop during a requested calibration, which return to the last pass); unit tests of every crossing and of the QSPI target |
| Host port cases of the interface document | met | unmapped reads, a burst past snippet B, through the calibration block and across 0xFFFFFC, reads that start on a table entry's high word and an accepted calibration request (host_map_edges); a calibration request during a calibration (host_calibrate_restart); ECC_INJECT arm, disarm and replace (host_ecc, ECC unit test) |
| Calibration results per lane readable by the host | met, cases listed untested | every word read during and after passing and failing calibrations equal to what the testbench predicts (cal_results_pass, cal_results_lane_fail); tied widest runs, two eyes in one sweep with skews at -6.98 and +5.99 bits, a request lost to a clock stop and found by the host's STATUS check, reads across a clock stop and a clk_bus reset, and every word of the drawn lanes of host_calibrate_restart and host_map_edges (cal_results_eyes, cal_results_stops; runs/tb-calibration-cases-2026-12-23); one calibration at `CAL_DWELL` 1024 took 2,280,469 clk_a cycles on stream A (19.003 ms) and 2,259,652 on stream B (18.830 ms), each equal to the count for its lane settings and inside the bound of 2,394,103 (19.95 ms), with 64 of 64 words and 32 of 32 DELAYF settings as predicted (calibration_time_full); the words after a return to the last pass (T-S47); known issue 21 for the cases left |
| Out-of-context Fmax, a third over the clock | met | frame detector with the Mu path 168.8 to 183.4 MHz at 160 and correlator with the residual pair 194.6 to 200.2 (runs/model-cfo-levels-2026-12-22), capture with lane results 218.5 (specification, section 10.8), window unit 197.0, snippet store 192.6, B crossing 201.5 and 232.9 (runs/pnr-2026-12-22-clk-a-third), ranker with two shadows 158.6 at 120 (runs/release-1.1-2026-12-22), channel filter with the DC mean in quarter LSB 232.2 (runs/model-dcround-2026-12-23), capture with the return to the last pass 220.6 (runs/synth-2026-12-23-calibration-fallback), clock monitor 722.5 on the forwarded clock at 320 (runs/startup-2026-12-23-stop-at-restart); other units in the specification, section 10.8 |
| Full place and route, every clock met | met on the committed seed 2 and on seeds 3 and 4 | clk_a 138.47, 122.31 and 127.57 MHz on seeds 2, 3 and 4, clk_b 144.8 to 146.7, clk_sys 90.8 to 105.1, clk_bus 73.4 to 74.3, qspi_sck 150.8 to 156.8, the forwarded clocks of the monitors 629.7 to 754.2 against 240, no hold violation reported; every check of `make pnr` passes on those three; seed 1 was stopped by the 45-minute time-out while routing, so the committed seed is 2, and the seed comparison reports seed 1 as a failed seed; bitstream of seed 2 packed (1,479,640 bytes, not kept) |
| clk_a and clk_sys margin of 5% on every seed | met on seeds 2 and 4, not on seed 3, not shown on seed 1, which did not route | clk_a 15.4, 1.9 and 6.3 %, clk_sys 16.8, 0.9 and 9.2 % on seeds 2, 3 and 4; seed 1 stopped by the time-out with the placer's estimate of clk_a at 107.3 MHz (known issue 2) |
| External interface timing budgets | met, device figures from the timing database where it has them | every budget of the specification, section 10.9, has a value and a source for each term, and scripts/io_budget.py fails on a negative margin, a missing, sourceless or unparsed figure, a source of another kind than data sheet, technical note, timing database, assumed, design, budget or measured, or a timing database figure that differs from the database of the flow; LVCMOS18 buffers and OREG and TSREG clock-to-out from the Project Trellis timing database for speed grade 8, the IDDRX2F window from the technical note, the rest assumed (known issue 8; runs/io-budget-2026-12-23-timing-database); on seeds 2, 3 and 4 QSPI IO setup 2.065 to 3.077 ns, hold 3.506 to 3.585, read data 5.590 ns of 16 and 3.853 ns over the 2 ns minimum, beam-select setup and hold 4.111 and register to pin 1.148 of 5 ns, sector ID 21.97 before and 50.81 after frame start at least, sweep start lead 89.59 ns of 100, stream acceptance of 25 taps with 0.010 ns over its drift allowance |
| Every crossing bounded in the routed design | met on the routed seeds | C1 to C18 within their bounds on seeds 2, 3 and 4, C9 (the monitors' synchronizers) at 1.36 ns at most against 4.167 ns and C18 (calibration copies) at 1.64 ns at most against 8.333 ns |
| Snippet stores, receive chains and quad-SPI pin paths where the floorplan puts them | met on the routed seeds | all 58 EBRs of each store on their side (A in columns 4 to 35, B in 89 to 120), chain multipliers bound, A in columns 4 to 54 and B in 69 to 119; the 38 cells on the quad-SPI pin paths inside the region on seeds 2, 3 and 4, against an allowance of 2 tiles (scripts/check_floorplan.py, specification, section 10.10.1) |
| Multipliers, block RAM, logic | measured | seed 2: MULT18X18D 132 of 156 (85%), DP16KD 160 of 208 (77%), 47,706 LUT4 packed (57%), FF 43,726 (52%) |
| Every port on its pin and I/O standard | met | constraints/sweep_detector.lpf, checked against the Trellis database by scripts/pinout.py |
| Protocols model-checked | met for the built rules | `make model` in the release run: ownership, window/record pipeline, the ranker's two shadows and the release guard, no violation in the 7 runs of the built rules, and each of the 6 runs with an earlier or planted rule (MC-11 among them) reports its violation; MC-11, a slot write after the publish, found by the shadow model and fixed (runs/model-protocol-2026-12-22) (known issue 5) |
| Planted faults caught by CI | met | 26 of 26 active faults, 2 in constraints or flow settings, in 502 s with 6 jobs (`make faults` on a clean clone of commit 88e72fa; known issue 25); F002, F015, F016, F020 and F023 shown equivalent and redrawn, F008 retired (runs/faults-2026-12-23-added-draw) |
| Coverage 90%, gate-level smoke, four-state run | met | 96.9% of RTL lines (2500 of 2579) over the 47 CI scenarios; basic_140 and host_readout_140 pass on a netlist synthesized with the shipped slot-count reset of 140 (292.5 and 610.8 s of simulation), host_readout_140 reading ID 0x53570104; no X or Z on 38 control nets and 5 output pins over 40 us after reset with both clocks, clock A absent and clock B absent |
| Full-length scenarios | met except DR-2 | 24 of 25 pass and dr2_full (DR-2) fails as expected with 52 of 256 records outside 1 dB, its only failed check; among those that pass are startup_stops_a_full and startup_stops_b_full (22 of 22 stops each), calibration_time_full (10,061 s of simulation), dr11_140_full, host_readout_140_full, host_handover_140_full (a third sweep overwriting the waiting one), stop_140_full, sweep_lengths_full (128, 139, 140 frames and a 141st frame start), one_slot_after_140_full, one_slot_after_140_held_full, the on-time and wander scenarios of stream B (on_time_b_long_full, on_time_b_short_full, wander_b_full) and the sweep-start pairings (sweep_start_after_last_full, sweep_start_with_frame_full, sweep_start_with_last_full) |

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason.

Missed targets and failing tests:

1. Per-frame SNR within 1 dB (DR-2) is not met after three methods. The built estimate (gap noise
   with two more fraction bits, its log averaged over the sweep) puts 94.3 to 99.4 % of frames
   within 1 dB from 5 to 20 dB at levels 16 to 90 at constant noise. Where the noise changes from
   frame to frame, one 128-sample gap sets each frame's noise. On the RTL 2 or 3 of 32 records of
   dr2_alternating and 52 or 53 of 256 of dr2_full (3.00 dB low to 1.56 or 1.78 dB high) fall
   outside 1 dB, depending on the machine that computes the stimulus noise, against 3 and 57 with
   the DC removal of release 1.2 (runs/tb-2026-12-24-known-failures); the model's own measurement
   gives 2 and 51, and the difference between the two counts of dr2_full was not traced
   (measure_snr.py places its own windows). Both scenarios name the SNR check and its count range
   as their known failure, and every other check of them must pass. The third method, the frame's own energy less the signal energy that the peak
   implies, reads 2.8 to 4.9 dB low at 10 dB and 26.1 to 28.9 dB low at 35 dB, because the signal's
   spread from chip to chip (set by the chip pulse and the channel filter) sets that difference, so
   it was not built (runs/model-snr-2026-12-21-c). Above 25 dB most of the residual is the
   quantization floor of the 8-bit input (specification, section 4.2), against whose SNR 88.3 to
   99.3 % of frames at levels 16 to 90 read within 1 dB. dr2_alternating (CI) and dr2_full run as
   expected failures, and so do the model tests test_dr2_snr_within_1db,
   test_dr2_snr_mean_within_1db (1.07 dB low at 33 dB) and test_snr_independent_of_level[20.0]
   (runs/model-dcround-2026-12-23).
2. The clock margins of release 1.4 are, on seeds 2, 3 and 4, 15.4, 1.9 and 6.3 % in clk_a (122.3
   to 138.5 MHz) and 16.8, 0.9 and 9.2 % in clk_sys (90.8 to 105.1 MHz), so seed 3 misses the 5 %
   aimed at in both, and seed 1 was stopped by the 45-minute time-out while routing, with the
   placer's estimate of clk_a at 107.3 MHz; the committed seed is therefore seed 2
   (runs/release-1.4-2026-12-24). After three attempts (runs/pnr-2026-12-22-clk-a-margin,
   runs/pnr-2026-12-22-release-1.1-closure, runs/pnr-2026-12-22-clk-a-third) the register copies per
   group of loads cover the correlator RAM address and slice resets, the snippet stores' write stage
   per lane, the window unit's record hold, candidates and stamp flag, the clk_a snapshot's hold
   enables, the correlator's stage resets and the FIFO's empty compare per pointer. The worst clk_a
   path of seed 3 is the window unit's held valid (8.18 ns, 4 logic levels). The worst clk_sys
   paths of seeds 3 and 4 run from the scheduler's window count through the window-open decision,
   which now also decides whether a sweep start waits (11.02 ns, 7 levels, and 10.17 ns, 9
   levels); that decision was not taken off the clock, because no change beyond the mend of DR-60
   went into this release. The seed at the bottom changes with every netlist
   (seed 3 at 1.2 % in release 1.2, seeds 1 and 4 at 1.7 and 0.6 % with the DC removal alone in
   runs/model-dcround-2026-12-23), and the seeds of one netlist spread by up to 14 %. nextpnr
   0.11.1's timing-driven rip-up has no iteration limit, so each run is stopped after 45 minutes and
   its seed fails. The synthesis stage counts the listed register copies and fails on a merged or
   missing one (scripts/check_copies.py); a merge into a register that is not on the list is not
   detected.
3. The model test test_cfo_code_sign_and_scale runs as a strict expected failure: its single frame
   at 0.2 MHz, level 48 and 20 dB reads 40.6 codes off against its tolerance of 37.5, one draw from
   a set whose rms error there is about 50 codes, so the test's per-frame tolerance is tighter than
   the scatter that the specification's bounds allow. With the DC removal of release 1.3 (two
   fraction bits of the mean, rounded to nearest, with the integrating state step; DR-54, RV-7)
   every CFO bound of the specification, section 4.4, holds inside +-20 MHz at levels 8 to 90 in the
   392 sets of the accuracy test and in the 3,240 sets of the 0.5 MHz grid from 5 to 35 dB, the
   closest 66.1 codes against 80 at level 8, 0 MHz and 35 dB (runs/model-dcround-2026-12-23). The
   grid was run from 5 to 35 dB only, and the 0 and -3 dB sets only at the test's offsets. From 90
   MHz the gain reads worse than the plain angle, and it is fitted to the transmitter model's
   raised-cosine chips.
4. Multipliers are at 85% (132 of 156) against the plan's 72%: the correlator's energy squarers (8
   per stream) and the noise squarers (2 per stream) were added. The CFO path from Mu added a second
   Golay pair per correlator (about 1,600 LUT4, 2,500 flip-flops and 5 DP16KD per stream), so logic
   is at 57% and block RAM at 77%.

Not built or not run:

5. The Murphi models of the ranker's two shadows and of the release guard (`make model`,
   runs/model-protocol-2026-12-22) leave out resets, aborts, the clear of the cell array, ECC, the
   snippet stores and the table's write stage (shadows), and clock stops, frequency errors and a
   second hold (guard), which only have one release. MC-11 was reproduced only with frame starts
   150 to 250 ns apart, and legal timing was not shown to be free of it before the fix. A frame
   start within the guard is taken as during the hold, so a stream A frame whose peak would fall
   in the first 264 samples after a clk_a reset closes lost, and the no-gap rule of DR-36 is shown
   on stream A only by the receive core's unit test.

Weaknesses and unchecked points:

6. The gate-level smoke test (`make tb-gate`) runs basic_140 and host_readout_140 on a netlist
   with five unit boundaries and seven probed nets kept, synthesized with the shipped slot-count
   reset of 140 (short sweeps, and a readout of the slots they filled). host_readout_140 reads the registers,
   the metric table and both snippet stores over QSPI and compares every byte with the model. The
   run is two-state with zero delay, and the netlist differs from the one placed and routed. A
   probed net left off the keep list of tb/gate/synth_gate.ys can read zero where synthesis
   leaves bits of it undriven. index_wrap cannot run on a netlist, which has no index to preset.
7. The CI scenarios do not provoke the window unit's error counters. index_wrap loads the index
   once, 1024 clk_a cycles after reset while the streams are still zero, so it does not show a unit
   that has run for 8.9 s. Calibration failures on both streams (cal_results_lane_fail), a
   calibration request while a calibration runs (host_calibrate_restart), a hold while a restarted
   capture settles (hold_at_resume), frame starts around a clk_a release (release_frame_start) and
   stream B's first frame after a clock A return (stop_a_next_frame_b) run in CI.
   release_frame_start places its frames at offsets from the release request measured on this RTL,
   so a change of the release path moves them; its checker then fails on the span of offsets or on
   the count before the window unit's release, and `make tb-place-release`
   (tb/place_release_frames.py) places them again.
8. The device figures of the external budgets that the Project Trellis timing database holds for
   speed grade 8 are taken from it: the LVCMOS18 input, output and tristate buffers and the OREG and
   TSREG clock-to-out (specification, section 10.9.1; runs/io-budget-2026-12-23-timing-database).
   The IDDRX2F window is the *ECP5 and ECP5-5G High-Speed I/O Interface* technical note's example at
   400 MHz (0.640 ns), which is wider than the database's 0.382 ns and so kept. The database has no
   DELAYF, ECLKSYNCB, CLKDIVF or clock-tree entry, so the pin-to-pin spreads, the global clock tree
   and its skew, the jitter terms, the DELAYF step and the board's output load (0 to 1.0 ns) stay
   assumed, as do the host figures (SCK high and low time of 45 % of the period, host output delay 0
   to 3 ns, board 0 to 1 ns) and the radio figures. The stream acceptance of 25 taps keeps only
   0.010 ns over its drift allowance and fails for a DELAYF step below 24.2 ps. The beam-select
   register to pin keeps 1.148 ns of its 5 ns. The stamp's input buffer and route, up to 6.1 ns,
   leave 7.0 ns of the smallest legal margin of the specification, section 10.1 (DR-47). The
   database is the vendor tool's timing model as Project Trellis extracted it, not the data sheet,
   and it gives no load for its output arcs. The tap-sweep check of io_budget.py fails when the
   expected run is longer than 1.092 ns (43 taps), although section 10.9.2 says that such an eye
   passes; with the database's narrower window the run would be 1.131 ns and the check would fail,
   so the technical note's window is what keeps it passing. nextpnr does not constrain a path that
   starts at a pin, so the quad-SPI target is kept in a region beside bank 4, and io_budget.py times
   every pin path from the routed SDF. The floorplan check allows quad-SPI pin-path cells 2 tiles
   outside the region, derived from the smallest IO setup margin seen, 0.672 ns on seed 2 of the
   140-slot run, and 0.152 ns of routing per tile (Specification, section 10.10.1). The routing
   figure is nextpnr's estimate, not a routed delay. The check traces the pin paths through the
   routed SDF and holds every cell on them, the LUTs named after the top-level net qspi_io_in
   included, and only reports the other cells of u_qspi. The placer's region still binds the cells
   whose names start with u_qspi, and synthesis names logic after the nets it drives, so that set
   moves between netlists.
9. Hold is checked only as far as nextpnr-ecp5 0.11.1 analyses it. After routing it compares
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
10. The DELAYF tap of 25 ps and the meaning of its DIRECTION input in the simulation models could
    not be checked against a vendor document, and the timing database has no DELAYF entry (known
    issue 8). The simulation IDDRX2F has no jitter, so the eyes in simulation are about 75 taps
    wide.
11. A calibration takes at most 2,394,103 clk_a cycles at `CAL_DWELL` 1024 (19.95 ms at 120 MHz) and
    needs the radio's training pattern for at least 21 ms after power-on, a request or a release
    (assumed for the radio). Every lane is swept and aligned even after one fails, so a failing
    calibration takes its whole time too. calibration_time_full measures one power-on calibration
    per stream at `CAL_DWELL` 1024: stream A took 2,280,469 cycles (19.003 ms at 120.003 MHz) and stream B 2,259,652 (18.830 ms), each equal to the count for its lane settings, in 10,061 s of simulation (runs/release-1.4-2026-12-24). A lane tried at all 16 delays, which the bound
    counts, is not measured. The last calibration's per-lane results read at 0x01B680 to 0x01B6FF
    (interface, section 4.9); a word lags its stream by up to 1.28 us (1.70 us with late
    synchronizers), reads zero while the stream's domain is in reset and until it is rewritten after
    a release (specification, section 8.4).
12. Planted faults F002, F015, F016, F020 and F023 are marked equivalent by reading the code, not by
    a proof. No row lands on the return's IDLE branch or its tap shift in rtl/capture.sv. The
    planted-fault run of the capture runs a subset of tb_capture's cases (rst, clock_stop,
    dead_lane, the fallback cases and step_request on lane 0) and stops at the first error, while
    the whole testbench runs in `make unit-capture`. tb_host_calibration runs in Verilator only.
13. The Icarus runs of the scheduler, snippet store and QSPI testbenches do not compile (queues
    and arrays of structs), so those testbenches and the host model of the top-level testbench run
    in Verilator only.
14. A window must open at least two clk_a cycles before the earliest detection it accepts, because
    the owner search leaves out a window opened while a detection is in flight. At the
    scheduler's send limit of 64 clk_sys cycles the margin is about 7 clk_a cycles
    (specification, section 5.1), a timing argument checked by the testbench, not by the Murphi
    model. The owner search reads candidates registered a cycle after the live flags, and the
    receive core's testbench fails a record made for an owner whose window is no longer live; no
    scenario closes a window within a cycle of a detection, so that check was seen to fail only on
    a broken copy of the RTL. The Murphi models fold the snippet report per window, which the RTL implements as the
    writers' idle level (specification, section 12).
15. A clk_bus reset clears IRQ_STATUS and the release level, so a publish or a release around a
    clk_bus reset can be lost; the host must read HOST_SWEEP and STATUS after one (interface,
    section 4.6). Registers of clk_sys and clk_a read zero for up to about 550 ns after a clk_bus
    reset ends.
16. An ECC_INJECT disarm or replacement within about 1 us of a matching table write is not
    checked at the top level; the same-cycle order is checked in the ECC unit test only.
17. Line coverage counts procedural lines only; continuous assignments and instances are not
    measured by Verilator's line coverage.
18. Not mended in this change: the testbenches of the host port and the reset controller's
    testbench repeat parts of the top-level wiring, and rtl/clock_activity.sv keeps two similar
    synchronizer and quiet-count stages for the forwarded and the fabric clock, which one submodule
    could serve; neither was changed after the release run.
19. A forwarded clock stop shorter than 44.4 ns can pass unseen by the clock monitor, whose 5-cycle
    rule samples the forwarded clock divided by 16 in clk_sys, so the radio is assumed not to make
    one (specification, section 9.1; interface, section 2.3; DR-52). A clock between about 72 and 90
    MHz can read as stopped now and then when a synchronizer resolves late (specification, section
    9.2). The fabric clock check after the probation is tested in the monitor's unit testbench only,
    because the simulation primitives always start again, and no scenario reads RESTARTS or
    CLOCK_LOSSES around a stop inside a start-up or starts a forwarded clock late after power-on.
    Whether ECLKSYNCB passes a runt pulse on a returning clock was not checked. A frame whose slot
    closed lost during a hold is still detected when its samples arrive after the release and is
    counted in UNASSIGNED_A and UNASSIGNED_B, and a sweep whose last frame starts while clk_a is
    down is pushed before that frame's last chip. Every write of SOFT_RESET loads all of its bits,
    so a clk_bus reset pulse written with bits 2 to 0 at zero lifts every hold.
20. A clock stop or hold during the power-on calibration, or during a requested one when no
    calibration has passed since power-on, restarts the calibration from lane 0 at the release, so
    capture resumes only after a whole calibration (up to 19.95 ms at 120 MHz) and not within 10 us.
    The radio is assumed not to stop its clock during such a calibration and to restart training at
    the return (interface, section 2.2, CR-3). The restart is tested in the capture unit testbench
    (no_pass_restart) and with holds at the top level (calibration_holds); no top-level scenario
    stops a clock during the power-on calibration.
21. The calibration result block's cases of the interface, section 4.9, run at the top level (T-S38
    to T-S45, runs/tb-calibration-cases-2026-12-23): tied widest runs, two eyes in one sweep with
    skews at -6.98 and +5.99 bits, a request lost to a clock stop before the loss is seen, reads
    across a clock stop and a clk_bus reset, and every word of the drawn lanes (40 of 40 in
    host_calibrate_restart, 8 of 8 in host_map_edges). A lane with a tap on its eye's edge is
    compared against the two words that the edge's verdicts allow, so which one the simulation took
    is not checked. Not run: a request lost while a calibration runs, which the host's check cannot
    tell from a taken one, a request lost with cal_error set, a request written between the domain's
    reset and its refusal, and the run nearest lane 0's tap for lanes 1 to 15 (CR-1), which is not
    built. The expected words rest on the simulation models' 25 ps DELAYF step and 100 ps IDDRX2F
    window, not on the device.
22. The return to the last passing calibration (specification, section 9.5, DR-57, RV-9 to RV-12) is
    tested by host_calibrate_fallback_a, _b and _hold, host_calibrate_stop, host_calibrate_hold and
    five capture unit cases (T-S47, runs/tb-2026-12-23-calibration-fallback). It takes 418 cycles,
    capture resumes 4.26 us (A) and 4.34 us (B) after the clock returns and 4.31 and 3.77 us after a
    hold is lifted, and settings, words, samples and records after the return equal the model. Not
    run: a reset or request in the cycle a return ends, a reset in FINISH, a clk_sys or clk_bus
    reset during a return, a clock at 112 MHz, and a clock off frequency during a calibration. The
    second request of each fallback scenario runs without training, so it is shown taken but not
    passed at the top level (the unit case fallback_request shows the pass). The 3 cycles between
    the rise of LOADN and the first MOVE are checked only against the project's DELAYF simulation
    model, not the technical note. A model whose return is one step slot short is caught by the
    cycle count, not by the resume check.
23. The pairing of a sweep start with a frame start a clk_sys cycle apart (DR-60) is checked cycle
    by cycle in the scheduler's unit testbench (T-U14). At the top level the checker gives a frame
    start within 1 ns of a sweep start a slot only when it completes the active sweep, without
    regard to a full window queue, and otherwise takes the pin order. It does not model a sweep
    start less than a clk_sys period ahead of a frame start, which the sweep lead rules out, nor a
    frame start that does not complete its sweep 1 to 11 ns ahead of a sweep start, which the RTL
    can see in the same cycle and count in FRAMES_EXTRA while the checker gives it a slot of the
    aborted sweep. sweep_start_after_last_full and the 5 ns pair of sweep_start_with_last_full have
    their edges in the intended cycles only at the testbench's clk_sys phase, and a change of the
    clock models could make them pass on the RTL before the fix
    (runs/tb-2026-12-24-sweep-start-pairing).
24. An on-time frame reads offsets of -1 to +2 on stream A and -6 to +1 on stream B after a
    centring, and stream B's offsets then follow the wander of clock B, -30 to +13 before the
    crossing slips (specification, sections 4.5 and 10.2). T_NOM_B holds one latency of the B
    crossing, so stream B reads 1 to 5 samples lower than stream A; a value of 319 would centre it
    and was not changed. These ranges come from the RTL with the simulation models of the I/O cells.
    In the device the routes of the frame-start pin and of the lanes and the eye that the
    calibration takes add a constant of a few samples, which no run has measured.
25. CI runs for 25 to 43 minutes on this machine, over the 20 minutes aimed at. The unplanted
    capture and scheduler checks of the planted-fault run take 207 to 250 s each and the
    calibration scenarios of the CI set 220 to 300 s, and they set its length. The fault run's
    limits were raised to 480 s per check and 720 s in all, so it passes with 26 of 26 faults in
    502 s, and a slower machine can still stop it.
