// ----------------------------------------------------------------------------
// rx_frontend.sv  DC removal and channel filter, four lanes
// ----------------------------------------------------------------------------

module rx_frontend
  import sweep_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic [INDEX_BITS-1:0]   in_index,
  input  logic [LANES*16-1:0]     in_words,
  output logic [INDEX_BITS-1:0]   out_index,
  output logic [LANES*16-1:0]     out_f,
  output logic [LANES*2*(SAMPLE_BITS+NOISE_FRAC)-1:0] out_fine
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int BLOCK_BITS   = SAMPLE_BITS + 2;
  localparam int MEAN_SHIFT   = DC_FRAC - DC_Y_FRAC;
  localparam int Y_BITS       = SAMPLE_BITS + DC_Y_FRAC + 1;
  localparam int PAIR_BITS    = Y_BITS + 1;
  localparam int TAP_BITS     = 8;
  localparam int ACC_BITS     = 19;
  localparam int HISTORY      = FIR_TAPS - 1;
  localparam int WINDOW       = LANES + HISTORY;
  localparam int LATENCY      = 8;
  localparam int FINE_BITS    = SAMPLE_BITS + NOISE_FRAC;
  localparam int FILTER_SHIFT = FIR_SHIFT + DC_Y_FRAC;
  localparam int FINE_SHIFT   = FILTER_SHIFT - NOISE_FRAC;

  function automatic logic signed [TAP_BITS-1:0] tap(input int k);
    case (k)
      0:       return TAP_BITS'(FIR_H0);
      1:       return TAP_BITS'(FIR_H1);
      2:       return TAP_BITS'(FIR_H2);
      default: return TAP_BITS'(FIR_H3);
    endcase
  endfunction

  // ==========================================================================
  // Index
  // ==========================================================================
  // The index advances by LANES every cycle, so the output index is derived
  // from the input index instead of being carried through the pipeline.
  always_ff @(posedge clk)
    out_index <= in_index - INDEX_BITS'(LANES * (LATENCY - 1));

  // ==========================================================================
  // DC removal
  // ==========================================================================
  // Rail 0 is I, rail 1 is Q. The state register holds D + 2^(MEAN_SHIFT-1),
  // so that the mean rounded to nearest is a plain shift and no carry chain
  // lies ahead of the pair adders that y_next feeds.
  logic signed [SAMPLE_BITS-1:0]   x      [2][LANES];
  logic signed [SAMPLE_BITS-1:0]   x_held [2][LANES];
  logic signed [BLOCK_BITS-1:0]    block  [2];
  logic signed [DC_STATE_BITS-1:0] state  [2];
  logic signed [Y_BITS-1:0]        mean   [2];
  logic signed [Y_BITS-1:0]        y      [2][LANES];
  logic signed [Y_BITS-1:0]        y_next [2][LANES];

  always_comb
    for (int rail = 0; rail < 2; rail++) begin
      mean[rail] = Y_BITS'(state[rail] >>> MEAN_SHIFT);
      for (int lane = 0; lane < LANES; lane++)
        y_next[rail][lane] = $signed({x_held[rail][lane], DC_Y_FRAC'(0)}) - mean[rail];
    end

  always_ff @(posedge clk)
    for (int rail = 0; rail < 2; rail++) begin
      for (int lane = 0; lane < LANES; lane++)
        if (rst) begin
          x[rail][lane]      <= '0;
          x_held[rail][lane] <= '0;
          y[rail][lane]      <= '0;
        end else begin
          x[rail][lane]      <= in_words[16*lane + 8*(1-rail) +: 8];
          x_held[rail][lane] <= x[rail][lane];
          y[rail][lane]      <= y_next[rail][lane];
        end

      // Block sum, then the state takes the block mean of y
      if (rst) begin
        block[rail] <= '0;
        state[rail] <= DC_STATE_BITS'(1 << (MEAN_SHIFT - 1));
      end else begin
        block[rail] <= (BLOCK_BITS'(x[rail][0]) + BLOCK_BITS'(x[rail][1])) +
                       (BLOCK_BITS'(x[rail][2]) + BLOCK_BITS'(x[rail][3]));
        state[rail] <= state[rail] + DC_STATE_BITS'(block[rail]) - DC_STATE_BITS'(mean[rail]);
      end
    end

  // ==========================================================================
  // Multipliers
  // ==========================================================================
  // Operands and products are registered inside the MULT18X18D. Without its
  // registers the multiplier takes half of the clock period and the fabric
  // routing on both sides does not fit in the rest.
  localparam int MULTS = 2 * LANES * 4;

  logic signed [17:0] mult_a [MULTS];
  logic signed [17:0] mult_b [MULTS];
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] mult_p [MULTS];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar m = 0; m < MULTS; m++) begin : mult
    mult18 #(
      .INPUT_REG (1'b1),
      .USE_RESET (1'b1)
    ) unit (
      .clk (clk),
      .rst (rst),
      .a   (mult_a[m]),
      .b   (mult_b[m]),
      .p   (mult_p[m])
    );
  end

  // ==========================================================================
  // Channel filter
  // ==========================================================================
  // Window entry j holds sample 4c - HISTORY + j of the current cycle c
  logic signed [Y_BITS-1:0]       past        [2][HISTORY];
  logic signed [Y_BITS-1:0]       window      [2][WINDOW];
  logic signed [Y_BITS-1:0]       window_next [2][WINDOW];
  logic signed [PAIR_BITS-1:0]    pair        [2][LANES][4];
  logic signed [ACC_BITS-1:0]     half        [2][LANES][2];
  logic signed [ACC_BITS-1:0]     sum         [2][LANES];
  logic signed [SAMPLE_BITS-1:0]  f           [2][LANES];
  logic signed [FINE_BITS-1:0]    fine        [2][LANES];

  always_comb
    for (int rail = 0; rail < 2; rail++) begin
      for (int j = 0; j < HISTORY; j++)
        window[rail][j] = past[rail][j];
      for (int lane = 0; lane < LANES; lane++)
        window[rail][HISTORY+lane] = y[rail][lane];
    end

  // Symmetric pairs, tap 3 alone. Each pair is formed a cycle early from the
  // next window and registered, so that the multiplier's input register is
  // fed by a flop and not by the adder. The pair of cycle c is the same as
  // the one the window of cycle c would give, and the latency is unchanged.
  always_comb
    for (int rail = 0; rail < 2; rail++) begin
      for (int j = 0; j < HISTORY; j++)
        window_next[rail][j] = window[rail][j+LANES];
      for (int lane = 0; lane < LANES; lane++)
        window_next[rail][HISTORY+lane] = y_next[rail][lane];
    end

  always_ff @(posedge clk)
    for (int rail = 0; rail < 2; rail++)
      for (int lane = 0; lane < LANES; lane++)
        if (rst)
          for (int k = 0; k < 4; k++)
            pair[rail][lane][k] <= '0;
        else begin
          for (int k = 0; k < 3; k++)
            pair[rail][lane][k] <= PAIR_BITS'(window_next[rail][lane+HISTORY-k]) +
                                   PAIR_BITS'(window_next[rail][lane+k]);
          pair[rail][lane][3] <= PAIR_BITS'(window_next[rail][lane+3]);
        end

  always_comb
    for (int rail = 0; rail < 2; rail++)
      for (int lane = 0; lane < LANES; lane++)
        for (int k = 0; k < 4; k++) begin
          mult_a[(rail*LANES+lane)*4+k] = 18'(pair[rail][lane][k]);
          mult_b[(rail*LANES+lane)*4+k] = 18'(tap(k));
        end

  function automatic logic signed [ACC_BITS-1:0] term(input int rail, input int lane, input int k);
    return $signed(mult_p[(rail*LANES+lane)*4+k][ACC_BITS-1:0]);
  endfunction

  // The clamps test the bits above the result instead of comparing, to keep
  // a second carry chain off the path into f and fine. A rounded value fits
  // when those bits and its sign are all equal. The limits are 127 and -128,
  // and NOISE_FRAC bits more for fine.
  localparam int FILTER_ROUND_BITS = ACC_BITS - FILTER_SHIFT + 1;
  localparam int FINE_ROUND_BITS   = ACC_BITS - FINE_SHIFT + 1;

  function automatic logic signed [SAMPLE_BITS-1:0] round_clamp_filter(
    input logic signed [ACC_BITS-1:0] value
  );
    logic signed [FILTER_ROUND_BITS-1:0]             rounded;
    logic [FILTER_ROUND_BITS-SAMPLE_BITS:0]          upper;
    rounded = FILTER_ROUND_BITS'(value >>> FILTER_SHIFT) + FILTER_ROUND_BITS'(value[FILTER_SHIFT-1]);
    upper   = rounded[FILTER_ROUND_BITS-1:SAMPLE_BITS-1];
    if (upper == '0 || upper == '1)
      return SAMPLE_BITS'(rounded);
    else if (rounded[FILTER_ROUND_BITS-1])
      return {1'b1, (SAMPLE_BITS-1)'(0)};
    else
      return {1'b0, {(SAMPLE_BITS-1){1'b1}}};
  endfunction

  // the same with NOISE_FRAC more bits, for the noise sums only
  function automatic logic signed [FINE_BITS-1:0] round_clamp_fine(
    input logic signed [ACC_BITS-1:0] value
  );
    logic signed [FINE_ROUND_BITS-1:0]               rounded;
    logic [FINE_ROUND_BITS-FINE_BITS:0]              upper;
    rounded = FINE_ROUND_BITS'(value >>> FINE_SHIFT) + FINE_ROUND_BITS'(value[FINE_SHIFT-1]);
    upper   = rounded[FINE_ROUND_BITS-1:FINE_BITS-1];
    if (upper == '0 || upper == '1)
      return FINE_BITS'(rounded);
    else if (rounded[FINE_ROUND_BITS-1])
      return {1'b1, (FINE_BITS-1)'(0)};
    else
      return {1'b0, {(FINE_BITS-1){1'b1}}};
  endfunction

  always_ff @(posedge clk)
    for (int rail = 0; rail < 2; rail++) begin
      for (int j = 0; j < HISTORY; j++)
        if (rst)
          past[rail][j] <= '0;
        else
          past[rail][j] <= window[rail][j+LANES];

      // Sum, round and clamp
      for (int lane = 0; lane < LANES; lane++)
        if (rst) begin
          half[rail][lane][0] <= '0;
          half[rail][lane][1] <= '0;
          sum[rail][lane]     <= '0;
          f[rail][lane]       <= '0;
          fine[rail][lane]    <= '0;
        end else begin
          half[rail][lane][0] <= term(rail, lane, 0) + term(rail, lane, 1);
          half[rail][lane][1] <= term(rail, lane, 2) + term(rail, lane, 3);
          sum[rail][lane]     <= half[rail][lane][0] + half[rail][lane][1];
          f[rail][lane]       <= round_clamp_filter(sum[rail][lane]);
          fine[rail][lane]    <= round_clamp_fine(sum[rail][lane]);
        end
    end

  always_comb
    for (int lane = 0; lane < LANES; lane++) begin
      out_f[16*lane +: 16]                      = {f[0][lane], f[1][lane]};
      out_fine[2*FINE_BITS*lane +: 2*FINE_BITS] = {fine[0][lane], fine[1][lane]};
    end

endmodule
