# Capture with the Return to the Last Passing Calibration

## 1 Runs

The capture was timed out of context at 160 MHz, a third above ``clk_a``, before and after the
return of the specification, section 9.5, was added. The whole design was then synthesized and
packed. Yosys 0.69 and nextpnr-ecp5 0.11.1, seed 1.

```
make ooc UNIT=capture FREQ=160
make synth
make pack
```

## 2 Out of context

The first version loaded the saved lane delays into lane_sel in the engine's IDLE state.
Its worst path ran from the state register through the enable of lane_sel, with the return's load
added to the terms of the calibration's writes:

```
Info: Max frequency for clock 'clk': 176.68 MHz (PASS at 160.00 MHz)
  posedge clk -> posedge clk: 5.66 ns, 6 logic levels
      state_TRELLIS_FF_Q_15 -> lane_sel[8]_TRELLIS_FF_Q_1
```

Moving the load into RETURN_LOAD gave 173.82 MHz on the same path. The lane delays now have a
process of their own, with the power-on and calibration-start reset first, the return's load
second and the lane write of the alignment last. That brings the capture back to 220.56 MHz, and
the worst path is now the dwell counter to the tap register:

```
Info: Max frequency for clock 'clk': 220.56 MHz (PASS at 160.00 MHz)
  posedge clk -> posedge clk: 4.53 ns, 4 logic levels
      count_TRELLIS_FF_Q_6 -> tap_TRELLIS_FF_Q_4
```

The runs are given in the following table. LUT4, CCU2C, DPR16X4 and FF are Yosys cell counts.

| Commit  | RTL                                         | LUT4  | CCU2C | DPR16X4 | FF    | Fmax (MHz) |
|---------|---------------------------------------------|------:|------:|--------:|------:|-----------:|
| f18b317 | before the return                           | 979   | 30    | 6       | 793   | 228.99     |
| none    | return, saved delays loaded in IDLE         | -     | -     | -       | 1,001 | 176.68     |
| none    | return, saved delays loaded in RETURN_LOAD  | -     | -     | -       | 1,001 | 173.82     |
| 9efaee7 | return, lane delays in their own process    | 1,150 | 82    | 12      | 1,001 | 220.56     |

The two middle runs were not committed, and only their packed counts were read (1,583 and 1,571
LUT4 after packing). The 52 added CCU2C are the 16 compares of step_due. The release 1.2 figure
of the specification, section 10.8, is 218.5 MHz at commit 0d6a74c, before the change of DR-51.

## 3 Whole design

The cell counts are given in the following table. Release 1.2's synthesis counts are those of its
record, release-1.2-2026-12-22, and its packed counts are those of the routed seed 1.

| Figure              | Release 1.2 | 9efaee7 | Change |
|---------------------|------------:|--------:|-------:|
| Yosys LUT4          | 18,645      | 18,954  | +309   |
| Yosys CCU2C         | 10,738      | 10,842  | +104   |
| Yosys DPR16X4       | 168         | 180     | +12    |
| Yosys TRELLIS_FF    | not recorded | 43,499 |        |
| packed LUT4         | 46,671      | 47,396  | +725   |
| packed TRELLIS_FF   | 43,053      | 43,474  | +421   |
| DP16KD              | 160         | 160     | 0      |
| MULT18X18D          | 132         | 132     | 0      |

The copy check found all 29 groups, with 16 hold enables of the ``clk_a`` snapshot in place of
15, because the snapshot's payload grew by the two STATUS bits 16 and 17.

## 4 Not run

The design with the return was not placed and routed, so its ``clk_a`` margin in the whole device
is not known. Release 1.2 kept 1.2 to 8.0% on its four seeds, and its worst ``clk_a`` path on
seed 1 was in the frame detector, not in the capture. Its worst ``clk_b`` path on seed 1 ended at
the enable of ``u_cap_b.delay_move`` (6.473 ns), which the return now also drives from step_due. The packed counts above come from ``make pack`` without placement.
