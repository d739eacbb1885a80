// ----------------------------------------------------------------------------
// DP16KD.sv  Gate-level model of the ECP5 16 kbit block RAM
// ----------------------------------------------------------------------------
// The Yosys cell library declares DP16KD as a blackbox only. This model
// covers the four forms found in the netlist. At 18 bits both ports read
// and write 1024 words, with byte enables on AD[1:0]. At 9 bits both ports
// read and write 2048 words addressed by AD[13:3], on DI[8:0] and DO[8:0],
// and at 4 bits 4096 words addressed by AD[13:2], on DI[3:0] and DO[3:0].
// At 36 bits port A writes and port B reads 512 words, with byte enables on
// ADA[3:0], write data on DIB:DIA and read data on DOB:DOA, and the whole
// read path follows CLKB, CEB, OCEB and RSTB. Other widths, chip-select
// decodes, inverted controls, a 36-bit read path whose two halves are set
// differently and initial contents in the 9-bit and 4-bit forms stop the
// simulation.
// WRITEMODE follows the Yosys memory library: NORMAL holds the output
// during a write, WRITETHROUGH shows the new word and READBEFOREWRITE the
// old one. A reset clears the output registers and blocks a write on its
// port.

`timescale 1ps / 1ps

module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter GSR                 = "ENABLED",
  parameter INIT_DATA           = "STATIC",
  parameter WID                 = 0,
  parameter DIA0MUX    = "DIA0",
  parameter DIA1MUX    = "DIA1",
  parameter DIA2MUX    = "DIA2",
  parameter DIA3MUX    = "DIA3",
  parameter DIA4MUX    = "DIA4",
  parameter DIA5MUX    = "DIA5",
  parameter DIA6MUX    = "DIA6",
  parameter DIA7MUX    = "DIA7",
  parameter DIA8MUX    = "DIA8",
  parameter DIA9MUX    = "DIA9",
  parameter DIA10MUX   = "DIA10",
  parameter DIA11MUX   = "DIA11",
  parameter DIA12MUX   = "DIA12",
  parameter DIA13MUX   = "DIA13",
  parameter DIA14MUX   = "DIA14",
  parameter DIA15MUX   = "DIA15",
  parameter DIA16MUX   = "DIA16",
  parameter DIA17MUX   = "DIA17",
  parameter ADA0MUX    = "ADA0",
  parameter ADA1MUX    = "ADA1",
  parameter ADA2MUX    = "ADA2",
  parameter ADA3MUX    = "ADA3",
  parameter ADA4MUX    = "ADA4",
  parameter ADA5MUX    = "ADA5",
  parameter ADA6MUX    = "ADA6",
  parameter ADA7MUX    = "ADA7",
  parameter ADA8MUX    = "ADA8",
  parameter ADA9MUX    = "ADA9",
  parameter ADA10MUX   = "ADA10",
  parameter ADA11MUX   = "ADA11",
  parameter ADA12MUX   = "ADA12",
  parameter ADA13MUX   = "ADA13",
  parameter CEAMUX     = "CEA",
  parameter OCEAMUX    = "OCEA",
  parameter CLKAMUX    = "CLKA",
  parameter WEAMUX     = "WEA",
  parameter RSTAMUX    = "RSTA",
  parameter CSA2MUX    = "CSA2",
  parameter CSA1MUX    = "CSA1",
  parameter CSA0MUX    = "CSA0",
  parameter DOA0MUX    = "DOA0",
  parameter DOA1MUX    = "DOA1",
  parameter DOA2MUX    = "DOA2",
  parameter DOA3MUX    = "DOA3",
  parameter DOA4MUX    = "DOA4",
  parameter DOA5MUX    = "DOA5",
  parameter DOA6MUX    = "DOA6",
  parameter DOA7MUX    = "DOA7",
  parameter DOA8MUX    = "DOA8",
  parameter DOA9MUX    = "DOA9",
  parameter DOA10MUX   = "DOA10",
  parameter DOA11MUX   = "DOA11",
  parameter DOA12MUX   = "DOA12",
  parameter DOA13MUX   = "DOA13",
  parameter DOA14MUX   = "DOA14",
  parameter DOA15MUX   = "DOA15",
  parameter DOA16MUX   = "DOA16",
  parameter DOA17MUX   = "DOA17",
  parameter DIB0MUX    = "DIB0",
  parameter DIB1MUX    = "DIB1",
  parameter DIB2MUX    = "DIB2",
  parameter DIB3MUX    = "DIB3",
  parameter DIB4MUX    = "DIB4",
  parameter DIB5MUX    = "DIB5",
  parameter DIB6MUX    = "DIB6",
  parameter DIB7MUX    = "DIB7",
  parameter DIB8MUX    = "DIB8",
  parameter DIB9MUX    = "DIB9",
  parameter DIB10MUX   = "DIB10",
  parameter DIB11MUX   = "DIB11",
  parameter DIB12MUX   = "DIB12",
  parameter DIB13MUX   = "DIB13",
  parameter DIB14MUX   = "DIB14",
  parameter DIB15MUX   = "DIB15",
  parameter DIB16MUX   = "DIB16",
  parameter DIB17MUX   = "DIB17",
  parameter ADB0MUX    = "ADB0",
  parameter ADB1MUX    = "ADB1",
  parameter ADB2MUX    = "ADB2",
  parameter ADB3MUX    = "ADB3",
  parameter ADB4MUX    = "ADB4",
  parameter ADB5MUX    = "ADB5",
  parameter ADB6MUX    = "ADB6",
  parameter ADB7MUX    = "ADB7",
  parameter ADB8MUX    = "ADB8",
  parameter ADB9MUX    = "ADB9",
  parameter ADB10MUX   = "ADB10",
  parameter ADB11MUX   = "ADB11",
  parameter ADB12MUX   = "ADB12",
  parameter ADB13MUX   = "ADB13",
  parameter CEBMUX     = "CEB",
  parameter OCEBMUX    = "OCEB",
  parameter CLKBMUX    = "CLKB",
  parameter WEBMUX     = "WEB",
  parameter RSTBMUX    = "RSTB",
  parameter CSB2MUX    = "CSB2",
  parameter CSB1MUX    = "CSB1",
  parameter CSB0MUX    = "CSB0",
  parameter DOB0MUX    = "DOB0",
  parameter DOB1MUX    = "DOB1",
  parameter DOB2MUX    = "DOB2",
  parameter DOB3MUX    = "DOB3",
  parameter DOB4MUX    = "DOB4",
  parameter DOB5MUX    = "DOB5",
  parameter DOB6MUX    = "DOB6",
  parameter DOB7MUX    = "DOB7",
  parameter DOB8MUX    = "DOB8",
  parameter DOB9MUX    = "DOB9",
  parameter DOB10MUX   = "DOB10",
  parameter DOB11MUX   = "DOB11",
  parameter DOB12MUX   = "DOB12",
  parameter DOB13MUX   = "DOB13",
  parameter DOB14MUX   = "DOB14",
  parameter DOB15MUX   = "DOB15",
  parameter DOB16MUX   = "DOB16",
  parameter DOB17MUX   = "DOB17",
  parameter INITVAL_00 = 320'h0,
  parameter INITVAL_01 = 320'h0,
  parameter INITVAL_02 = 320'h0,
  parameter INITVAL_03 = 320'h0,
  parameter INITVAL_04 = 320'h0,
  parameter INITVAL_05 = 320'h0,
  parameter INITVAL_06 = 320'h0,
  parameter INITVAL_07 = 320'h0,
  parameter INITVAL_08 = 320'h0,
  parameter INITVAL_09 = 320'h0,
  parameter INITVAL_0A = 320'h0,
  parameter INITVAL_0B = 320'h0,
  parameter INITVAL_0C = 320'h0,
  parameter INITVAL_0D = 320'h0,
  parameter INITVAL_0E = 320'h0,
  parameter INITVAL_0F = 320'h0,
  parameter INITVAL_10 = 320'h0,
  parameter INITVAL_11 = 320'h0,
  parameter INITVAL_12 = 320'h0,
  parameter INITVAL_13 = 320'h0,
  parameter INITVAL_14 = 320'h0,
  parameter INITVAL_15 = 320'h0,
  parameter INITVAL_16 = 320'h0,
  parameter INITVAL_17 = 320'h0,
  parameter INITVAL_18 = 320'h0,
  parameter INITVAL_19 = 320'h0,
  parameter INITVAL_1A = 320'h0,
  parameter INITVAL_1B = 320'h0,
  parameter INITVAL_1C = 320'h0,
  parameter INITVAL_1D = 320'h0,
  parameter INITVAL_1E = 320'h0,
  parameter INITVAL_1F = 320'h0,
  parameter INITVAL_20 = 320'h0,
  parameter INITVAL_21 = 320'h0,
  parameter INITVAL_22 = 320'h0,
  parameter INITVAL_23 = 320'h0,
  parameter INITVAL_24 = 320'h0,
  parameter INITVAL_25 = 320'h0,
  parameter INITVAL_26 = 320'h0,
  parameter INITVAL_27 = 320'h0,
  parameter INITVAL_28 = 320'h0,
  parameter INITVAL_29 = 320'h0,
  parameter INITVAL_2A = 320'h0,
  parameter INITVAL_2B = 320'h0,
  parameter INITVAL_2C = 320'h0,
  parameter INITVAL_2D = 320'h0,
  parameter INITVAL_2E = 320'h0,
  parameter INITVAL_2F = 320'h0,
  parameter INITVAL_30 = 320'h0,
  parameter INITVAL_31 = 320'h0,
  parameter INITVAL_32 = 320'h0,
  parameter INITVAL_33 = 320'h0,
  parameter INITVAL_34 = 320'h0,
  parameter INITVAL_35 = 320'h0,
  parameter INITVAL_36 = 320'h0,
  parameter INITVAL_37 = 320'h0,
  parameter INITVAL_38 = 320'h0,
  parameter INITVAL_39 = 320'h0,
  parameter INITVAL_3A = 320'h0,
  parameter INITVAL_3B = 320'h0,
  parameter INITVAL_3C = 320'h0,
  parameter INITVAL_3D = 320'h0,
  parameter INITVAL_3E = 320'h0,
  parameter INITVAL_3F = 320'h0
) (
  input  logic
    DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8, DIA9,
    DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17, ADA0, ADA1,
    ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11,
    ADA12, ADA13, CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8, DIB9,
    DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17, ADB0, ADB1,
    ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11,
    ADB12, ADB13, CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic
    DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8, DOA9,
    DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17, DOB0, DOB1,
    DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8, DOB9, DOB10, DOB11,
    DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam bit WIDE   = DATA_WIDTH_A == 36;
  localparam bit SLIM   = DATA_WIDTH_A == 9 || DATA_WIDTH_A == 4;
  localparam int SLIM_W = DATA_WIDTH_A == 9 ? 9 : 4;
  localparam int LOW    = DATA_WIDTH_A == 9 ? 3 : 2;

  initial begin
    if (!((DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18) || (DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36) ||
          (DATA_WIDTH_A == 9 && DATA_WIDTH_B == 9) || (DATA_WIDTH_A == 4 && DATA_WIDTH_B == 4)))
      $fatal(1, "DP16KD model: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD model: only chip-select decode 0b000 is modelled");
    if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB" || CEAMUX != "CEA" || CEBMUX != "CEB" ||
        OCEAMUX != "OCEA" || OCEBMUX != "OCEB" || WEAMUX != "WEA" || WEBMUX != "WEB" ||
        RSTAMUX != "RSTA" || RSTBMUX != "RSTB")
      $fatal(1, "DP16KD model: inverted controls are not modelled");
    if (WIDE && REGMODE_A != REGMODE_B)
      $fatal(1, "DP16KD model: 36-bit read halves with different REGMODE are not modelled");
  end

  // ==========================================================================
  // Storage
  // ==========================================================================
  // Word n of the 18-bit form, word n/2 of the 36-bit form, as in the
  // INITVAL layout of Yosys: 16 words of 20 bits per value, 18 used.
  logic [17:0] memory [1024];

  task automatic load_init(input logic [5:0] index, input logic [319:0] value);
    for (int word = 0; word < 16; word++)
      memory[index * 16 + word] = value[word * 20 +: 18];
  endtask

  initial begin
    load_init(6'h00, INITVAL_00);
    load_init(6'h01, INITVAL_01);
    load_init(6'h02, INITVAL_02);
    load_init(6'h03, INITVAL_03);
    load_init(6'h04, INITVAL_04);
    load_init(6'h05, INITVAL_05);
    load_init(6'h06, INITVAL_06);
    load_init(6'h07, INITVAL_07);
    load_init(6'h08, INITVAL_08);
    load_init(6'h09, INITVAL_09);
    load_init(6'h0A, INITVAL_0A);
    load_init(6'h0B, INITVAL_0B);
    load_init(6'h0C, INITVAL_0C);
    load_init(6'h0D, INITVAL_0D);
    load_init(6'h0E, INITVAL_0E);
    load_init(6'h0F, INITVAL_0F);
    load_init(6'h10, INITVAL_10);
    load_init(6'h11, INITVAL_11);
    load_init(6'h12, INITVAL_12);
    load_init(6'h13, INITVAL_13);
    load_init(6'h14, INITVAL_14);
    load_init(6'h15, INITVAL_15);
    load_init(6'h16, INITVAL_16);
    load_init(6'h17, INITVAL_17);
    load_init(6'h18, INITVAL_18);
    load_init(6'h19, INITVAL_19);
    load_init(6'h1A, INITVAL_1A);
    load_init(6'h1B, INITVAL_1B);
    load_init(6'h1C, INITVAL_1C);
    load_init(6'h1D, INITVAL_1D);
    load_init(6'h1E, INITVAL_1E);
    load_init(6'h1F, INITVAL_1F);
    load_init(6'h20, INITVAL_20);
    load_init(6'h21, INITVAL_21);
    load_init(6'h22, INITVAL_22);
    load_init(6'h23, INITVAL_23);
    load_init(6'h24, INITVAL_24);
    load_init(6'h25, INITVAL_25);
    load_init(6'h26, INITVAL_26);
    load_init(6'h27, INITVAL_27);
    load_init(6'h28, INITVAL_28);
    load_init(6'h29, INITVAL_29);
    load_init(6'h2A, INITVAL_2A);
    load_init(6'h2B, INITVAL_2B);
    load_init(6'h2C, INITVAL_2C);
    load_init(6'h2D, INITVAL_2D);
    load_init(6'h2E, INITVAL_2E);
    load_init(6'h2F, INITVAL_2F);
    load_init(6'h30, INITVAL_30);
    load_init(6'h31, INITVAL_31);
    load_init(6'h32, INITVAL_32);
    load_init(6'h33, INITVAL_33);
    load_init(6'h34, INITVAL_34);
    load_init(6'h35, INITVAL_35);
    load_init(6'h36, INITVAL_36);
    load_init(6'h37, INITVAL_37);
    load_init(6'h38, INITVAL_38);
    load_init(6'h39, INITVAL_39);
    load_init(6'h3A, INITVAL_3A);
    load_init(6'h3B, INITVAL_3B);
    load_init(6'h3C, INITVAL_3C);
    load_init(6'h3D, INITVAL_3D);
    load_init(6'h3E, INITVAL_3E);
    load_init(6'h3F, INITVAL_3F);

    // The bit order of a 9-bit or 4-bit word in INITVAL is not modelled
    if (SLIM)
      foreach (memory[row])
        if (memory[row] != '0)
          $fatal(1, "DP16KD model: initial contents of the %0d-bit form are not modelled",
                 DATA_WIDTH_A);
  end

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic [17:0] di_a, di_b;
  logic [13:0] ad_a, ad_b;
  logic        sel_a, sel_b;

  assign di_a  = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign di_b  = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign ad_a  = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign ad_b  = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign sel_a = {CSA2, CSA1, CSA0} == 3'b000;
  assign sel_b = {CSB2, CSB1, CSB0} == 3'b000;

  function automatic logic [17:0] merge(input logic [17:0] old, input logic [17:0] data,
                                        input logic [1:0] enable);
    return {enable[1] ? data[17:9] : old[17:9], enable[0] ? data[8:0] : old[8:0]};
  endfunction

  logic [17:0] latch_a, latch_b;
  logic [17:0] out_a, out_b;

  // Every reset input is tied low in the netlist, so the reset is modelled
  // as synchronous, and an asserted asynchronous reset stops the simulation.
  always @(posedge RSTA or posedge RSTB)
    if (RESETMODE == "ASYNC")
      $fatal(1, "DP16KD model: asynchronous reset is not modelled");

  if (WIDE) begin : g_wide
    logic [8:0] write_word;
    logic [8:0] read_word;

    assign write_word = ad_a[13:5];
    assign read_word  = ad_b[13:5];

    always @(posedge CLKA)
      if (CEA && sel_a && WEA && !RSTA) begin
        memory[{write_word, 1'b0}] <= merge(memory[{write_word, 1'b0}], di_a, ad_a[1:0]);
        memory[{write_word, 1'b1}] <= merge(memory[{write_word, 1'b1}], di_b, ad_a[3:2]);
      end

    always @(posedge CLKB)
      if (RSTB)
        {latch_b, latch_a} <= '0;
      else if (CEB && sel_b)
        {latch_b, latch_a} <= {memory[{read_word, 1'b1}], memory[{read_word, 1'b0}]};

    always @(posedge CLKB)
      if (RSTB)      {out_b, out_a} <= '0;
      else if (OCEB) {out_b, out_a} <= {latch_b, latch_a};

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
            DOA4, DOA3, DOA2, DOA1, DOA0} = REGMODE_B == "OUTREG" ? out_a : latch_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
            DOB4, DOB3, DOB2, DOB1, DOB0} = REGMODE_B == "OUTREG" ? out_b : latch_b;
  end else if (SLIM) begin : g_slim
    logic [SLIM_W-1:0] cells [1 << (14 - LOW)];
    logic [13-LOW:0]   word_a;
    logic [13-LOW:0]   word_b;
    logic [SLIM_W-1:0] cell_a, cell_b;
    logic [SLIM_W-1:0] held_a, held_b;

    assign word_a = ad_a[13:LOW];
    assign word_b = ad_b[13:LOW];

    initial
      foreach (cells[word])
        cells[word] = '0;

    always @(posedge CLKA)
      if (RSTA)
        cell_a <= '0;
      else if (CEA && sel_a) begin
        if (WEA) begin
          cells[word_a] <= di_a[SLIM_W-1:0];
          if (WRITEMODE_A == "WRITETHROUGH")
            cell_a <= di_a[SLIM_W-1:0];
          else if (WRITEMODE_A == "READBEFOREWRITE")
            cell_a <= cells[word_a];
        end else
          cell_a <= cells[word_a];
      end

    always @(posedge CLKB)
      if (RSTB)
        cell_b <= '0;
      else if (CEB && sel_b) begin
        if (WEB) begin
          cells[word_b] <= di_b[SLIM_W-1:0];
          if (WRITEMODE_B == "WRITETHROUGH")
            cell_b <= di_b[SLIM_W-1:0];
          else if (WRITEMODE_B == "READBEFOREWRITE")
            cell_b <= cells[word_b];
        end else
          cell_b <= cells[word_b];
      end

    always @(posedge CLKA)
      if (RSTA)      held_a <= '0;
      else if (OCEA) held_a <= cell_a;

    always @(posedge CLKB)
      if (RSTB)      held_b <= '0;
      else if (OCEB) held_b <= cell_b;

    assign latch_a = 18'(cell_a);
    assign latch_b = 18'(cell_b);
    assign out_a   = 18'(held_a);
    assign out_b   = 18'(held_b);

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
            DOA4, DOA3, DOA2, DOA1, DOA0} = REGMODE_A == "OUTREG" ? out_a : latch_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
            DOB4, DOB3, DOB2, DOB1, DOB0} = REGMODE_B == "OUTREG" ? out_b : latch_b;
  end else begin : g_narrow
    logic [9:0] word_a;
    logic [9:0] word_b;

    assign word_a = ad_a[13:4];
    assign word_b = ad_b[13:4];

    // One process per port, so that the other port's access in the same
    // cycle sees the memory as it was before the edge
    always @(posedge CLKA)
      if (RSTA)
        latch_a <= '0;
      else if (CEA && sel_a) begin
        if (WEA) begin
          memory[word_a] <= merge(memory[word_a], di_a, ad_a[1:0]);
          if (WRITEMODE_A == "WRITETHROUGH")
            latch_a <= merge(memory[word_a], di_a, ad_a[1:0]);
          else if (WRITEMODE_A == "READBEFOREWRITE")
            latch_a <= memory[word_a];
        end else
          latch_a <= memory[word_a];
      end

    always @(posedge CLKB)
      if (RSTB)
        latch_b <= '0;
      else if (CEB && sel_b) begin
        if (WEB) begin
          memory[word_b] <= merge(memory[word_b], di_b, ad_b[1:0]);
          if (WRITEMODE_B == "WRITETHROUGH")
            latch_b <= merge(memory[word_b], di_b, ad_b[1:0]);
          else if (WRITEMODE_B == "READBEFOREWRITE")
            latch_b <= memory[word_b];
        end else
          latch_b <= memory[word_b];
      end

    always @(posedge CLKA)
      if (RSTA)      out_a <= '0;
      else if (OCEA) out_a <= latch_a;

    always @(posedge CLKB)
      if (RSTB)      out_b <= '0;
      else if (OCEB) out_b <= latch_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
            DOA4, DOA3, DOA2, DOA1, DOA0} = REGMODE_A == "OUTREG" ? out_a : latch_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
            DOB4, DOB3, DOB2, DOB1, DOB0} = REGMODE_B == "OUTREG" ? out_b : latch_b;
  end

endmodule
