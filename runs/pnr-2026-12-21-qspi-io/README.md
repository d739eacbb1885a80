# QSPI Pad Registers and Pin Budgets: Place and Route on Two Seeds, 2026-12-21

## 1 Cause

The QSPI read data and output enable left from fabric flops, and the attempt to move them into the
I/O cells with `syn_useioff` on the sequencer block marked every flop of that block, so nextpnr
stopped on the first one it could not place in an I/O cell. The inputs had no budget at all:
IO[3:0] and CS_n reach the SCK registers through general routing and up to four LUT levels, and
nextpnr does not time a path that starts at a pin.

## 2 Fix

The output nibble and the release of each IO line are now written in a block of their own in
`qspi_target`, with `syn_useioff` and `keep`, so only those eight flops are marked. Each line has
its own release flop, because a flop in an I/O cell must drive its pad alone; without `keep`
synthesis merges the four and packing stops with

```
ERROR: Failed to pack flipflop 'u_qspi.release_lines_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.
```

The release is decoded from the phase at every edge instead of being held, because the output
and tristate registers of one I/O cell share one clock enable. The port `io_oe` became
`io_tristate[3:0]`, which drives the buffers' T inputs directly. The behaviour is the same cycle
for cycle. `scripts/io_budget.py` now traces every QSPI path in the routed SDF and checks the
budgets of *Sweep Detector Specification*, section 10.9.

## 3 Run

The whole image at commit 713aa93 plus this change was synthesized with Yosys 0.69+post
(`make synth`) and placed and routed with the commands of `make pnr` (nextpnr-ecp5 0.11.1, static
placer, router2, no allow-fail option) on seeds 1 and 2, one after the other. Seeds 3 and 4 were
not run. Each run was checked by scripts/pnr_report.py, scripts/check_crossings.py,
scripts/io_budget.py and scripts/check_floorplan.py. The same io_budget.py was also run on the
stored routed runs of sets f, g and h of record pnr-2026-12-21-whole-image. The QSPI target was
also placed and routed alone on the image pins (`tests/cases/qspi_probe.sv`, seed 1), and its
configuration packed with ecppack.

The packer places the eight flops in the four SIOLOGIC cells of bank 4:

```
Info: IOLOGIC component u_qspi.release_lines_TRELLIS_FF_Q_3 connected to PIO Bel X112/Y95/PIOB
Info: IOLOGIC component u_qspi.release_lines_TRELLIS_FF_Q_2 connected to PIO Bel X112/Y95/PIOA
Info: IOLOGIC component u_qspi.release_lines_TRELLIS_FF_Q_1 connected to PIO Bel X110/Y95/PIOA
Info: IOLOGIC component u_qspi.release_lines_TRELLIS_FF_Q connected to PIO Bel X110/Y95/PIOB
Info:      Total DFFs:     32727/83640    39%
Info:             SIOLOGIC:      21/    141    14%
Info:           TRELLIS_FF:   32702/  83640    39%
```

The 25 flops taken out of the fabric are the 17 beam-select registers and the 8 QSPI pad
registers, and the SIOLOGIC count rose from 17 to 21. The configuration of each of these cells
sets `OUTREG.REGSET RESET`, `TSREG.REGSET SET`, `SRMODE ASYNC` and the pad muxes `DATAMUX_OREG
IOLDO` and `TRIMUX_TSREG IOLTO`.

## 4 Results

The clocks and checks of the two seeds are given in the following table.

| Seed | clk_a (MHz) | clk_b | clk_sys | clk_bus | qspi_sck | Hold | Crossings | I/O budget | Floorplan |
|-----:|------------:|------:|--------:|--------:|---------:|------|-----------|------------|-----------|
| 1    | 106.33      | 128.95 | 97.21  | 73.74   | 152.46   | none | pass      | pass       | pass      |
| 2    | 108.52      | 135.65 | 84.96  | 75.64   | 149.90   | none | pass      | pass       | pass      |

clk_a fails on both seeds as before, and clk_sys fails on seed 2 at 84.96 MHz. This change adds
no logic to clk_sys. Every change of the netlist moves the placement, and clk_sys had reached
86.98 MHz on seed 3 of set h, so this is taken as the same placement spread. `make pnr` fails on
clk_a.

The QSPI budgets against the last run of the earlier design are given in the following table, in
ns.

| Figure | Seed 1 | Seed 2 | Set h, seed 1 (fabric pad registers) |
|--------|-------:|-------:|-------------------------------------:|
| worst IO pin to SCK register | 4.561 | 3.687 | 4.895 |
| IO setup margin | 2.288 | 3.162 | 1.954 |
| IO hold margin | 3.568 | 3.244 | 3.588 |
| CS_n release margin | 7.784 | 8.371 | 8.000 |
| CS_n assertion margin | 4.006 | 4.069 | 4.690 |
| pad register to pin | 0.050 to 0.100 | 0.050 to 0.100 | 1.951 to 2.867 |
| left of 17 ns for the unmodelled figures | 14.579 | 14.579 | 11.812 |

On the stored runs of the earlier design the IO setup margin was 0.85 to 3.21 ns on the four seeds
of set h and 1.63 ns on set g, and it was missed on all four seeds of set f (worst IO paths of 7.22
to 9.81 ns, margins of -0.37 to -2.96 ns). Those runs also fail the new requirement that the pad
registers sit in the I/O cells. The QSPI target placed alone gives a worst IO path of 2.94 ns and
the same pad figures as the whole image.

## 5 Behaviour

The unit testbenches of the host port (`make -C tests/unit/host`, 3 seeds each of the target with
the ideal and the skewed synchronizer, and the buffer hand-over) pass, and so do their 13 planted
faults and planted fault F014 of the CI table, whose line moved into the new block. The top-level
host scenarios host_clock, host_ecc, host_handover, host_power_on, host_readout, host_resets,
host_sweep_limits and host_transfers pass in Verilator, and the four-state run (Icarus,
`make tb-fourstate`) finds qspi_io released after reset. By hand, Yosys `equiv_induct -seq 8` on the
old and new target (both clocks free, `clk2fflogic`) proves 979 of the 983 matched signal bits
equal, among them the phase, the nibble count, every read data bit and every command output. This
is the weak equivalence of that pass (the two cannot diverge once they have agreed for 8 steps).
Only the four release bits are left, because they have no counterpart by name. Two one-step
inductions (`sat -tempinduct`, with the CS_n reset taken as synchronous) then show that the new
release bits are set exactly when the phase is neither READY nor READ_DATA, and that the old
enable is set exactly when it is one of them. The same induction fails on a copy with the release
planted wrong. A bounded check of the whole miter over
50 steps timed out after 1,400 s and is not counted.

## 6 Not checked

The IO paths are not constrained during placement, and two seeds of this design are too few to
show that the IO setup margin holds on every seed. The global tree, the I/O buffers and the I/O
register clock-to-out are not modelled by nextpnr and stay assumed (3 ns for the tree), as do all
host and board figures. The hold check of the CS_n assertion stops at the reset input of each SCK
register and does not follow the reset through to the registers that the reset flops feed. No
bitstream of the whole image was packed.
