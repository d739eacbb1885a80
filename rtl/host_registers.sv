// ----------------------------------------------------------------------------
// host_registers.sv  Host register file in clk_bus
// ----------------------------------------------------------------------------

module host_registers #(
  parameter logic [31:0] ID          = 32'h5357_0104,
  parameter int          HOLD_CYCLES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        por,

  // register port, word index of the byte address
  input  logic        write_en,
  input  logic [5:0]  write_index,
  input  logic [17:0] write_data,
  input  logic [5:0]  read_index,
  output logic [31:0] read_data,

  // domains, bit 0 clk_sys, bit 1 clk_a, bit 2 clk_b
  input  logic [2:0]  ready,
  input  logic [2:0]  accept,

  // held values from clk_sys
  input  logic        sys_fresh,
  input  logic        sys_update,
  input  logic [15:0] sys_status,
  input  logic [15:0] sys_counts [10],
  input  logic [15:0] restarts,
  input  logic [7:0]  slot_count,
  input  logic [15:0] bus_resets,
  input  logic [18:0] ecc_inject,
  input  logic        publish,

  // held values from clk_a and clk_b
  input  logic [17:0] a_status,
  input  logic [15:0] a_counts [14],
  input  logic [17:0] b_status,

  // host reads of the metric table
  input  logic        ecc_single,
  input  logic        ecc_double,

  // requests into the other domains
  output logic        sys_valid,
  output logic        sys_slot_count,
  output logic        sys_inject,
  output logic        sys_clear_loss,
  output logic [17:0] sys_data,
  output logic        calibrate_a,
  output logic        calibrate_b,
  output logic        release_level,
  output logic [2:0]  hold,
  output logic        hold_bus,
  output logic        host_irq
);

  // ==========================================================================
  // Register indices
  // ==========================================================================
  localparam logic [5:0] ID_INDEX            = 6'h00;
  localparam logic [5:0] STATUS_INDEX        = 6'h01;
  localparam logic [5:0] CONTROL_INDEX       = 6'h02;
  localparam logic [5:0] SOFT_RESET_INDEX    = 6'h03;
  localparam logic [5:0] SLOT_COUNT_INDEX    = 6'h04;
  localparam logic [5:0] HOST_SWEEP_INDEX    = 6'h05;
  localparam logic [5:0] IRQ_STATUS_INDEX    = 6'h06;
  localparam logic [5:0] IRQ_MASK_INDEX      = 6'h07;
  localparam logic [5:0] SYS_FIRST_INDEX     = 6'h08;   // SWEEPS_ABORTED
  localparam logic [5:0] SYS_LAST_INDEX      = 6'h0D;   // SWEEPS_OVERWRITTEN
  localparam logic [5:0] A_FIRST_INDEX       = 6'h0E;   // DETECTIONS_A
  localparam logic [5:0] A_LAST_INDEX        = 6'h18;   // UNSTAMPED
  localparam logic [5:0] RESTARTS_INDEX      = 6'h19;
  localparam logic [5:0] SLIPS_B_INDEX       = 6'h1A;
  localparam logic [5:0] CORRECTED_INDEX     = 6'h1B;
  localparam logic [5:0] UNCORRECTABLE_INDEX = 6'h1C;
  localparam logic [5:0] REFUSED_INDEX       = 6'h1D;
  localparam logic [5:0] BUS_RESETS_INDEX    = 6'h1E;
  localparam logic [5:0] LOSSES_INDEX        = 6'h1F;
  localparam logic [5:0] ECC_INJECT_INDEX    = 6'h20;
  localparam logic [5:0] EDGES_INDEX         = 6'h21;
  localparam logic [5:0] CUTS_INDEX          = 6'h22;   // SNIPPETS_CUT

  // Array entries read out of address order
  localparam int HOST_SWEEP_LOW  = 0;
  localparam int HOST_SWEEP_HIGH = 1;
  localparam int SYS_FIRST_COUNT = 2;
  localparam int LOSSES_COUNT    = 8;
  localparam int EDGES_COUNT     = 9;
  localparam int SLIPS_B_COUNT   = 11;
  localparam int CUTS_A_COUNT    = 12;
  localparam int CUTS_B_COUNT    = 13;

  // STATUS bits owned by each domain
  localparam logic [17:0] SYS_STATUS_BITS = 18'h0FE08;
  localparam logic [17:0] A_STATUS_BITS   = 18'h100A0;
  localparam logic [17:0] B_STATUS_BITS   = 18'h20140;
  localparam logic [17:0] LIVE_B_BIT      = 18'h00010;

  // ==========================================================================
  // Write decode
  // ==========================================================================
  logic control_write, soft_reset_write, slot_count_write, irq_status_write;
  logic irq_mask_write, ecc_inject_write;
  logic need_sys, need_a, need_b, refused, release_write;

  assign control_write    = write_en && write_index == CONTROL_INDEX;
  assign soft_reset_write = write_en && write_index == SOFT_RESET_INDEX;
  assign slot_count_write = write_en && write_index == SLOT_COUNT_INDEX;
  assign irq_status_write = write_en && write_index == IRQ_STATUS_INDEX;
  assign irq_mask_write   = write_en && write_index == IRQ_MASK_INDEX;
  assign ecc_inject_write = write_en && write_index == ECC_INJECT_INDEX;
  assign release_write    = control_write && write_data[0];

  assign need_sys = slot_count_write || ecc_inject_write || (control_write && write_data[3]);
  assign need_a   = control_write && write_data[1];
  assign need_b   = control_write && write_data[2];
  assign refused  = (need_sys && !accept[0]) || (need_a && !accept[1]) || (need_b && !accept[2]);

  // Each part of a write goes ahead on its own crossing, so a CONTROL write
  // can start a calibration of A while the one of B is refused.
  assign sys_valid      = need_sys && accept[0];
  assign sys_slot_count = slot_count_write;
  assign sys_inject     = ecc_inject_write;
  assign sys_clear_loss = control_write && write_data[3];
  assign sys_data       = write_data[17:0];
  assign calibrate_a    = need_a && accept[1];
  assign calibrate_b    = need_b && accept[2];

  // ==========================================================================
  // Soft reset, cleared at power-on only
  // ==========================================================================
  // The holds leave the unit straight from flops, because the reset
  // controller synchronizes them on its side. The clk_bus pulse is long
  // enough for two clk_sys flops to see it.
  logic [$clog2(HOLD_CYCLES+1)-1:0] hold_count;

  always_ff @(posedge clk)
    if (por) begin
      hold       <= '0;
      hold_bus   <= 1'b0;
      hold_count <= '0;
    end else if (soft_reset_write) begin
      hold <= write_data[2:0];
      if (write_data[3]) begin
        hold_bus   <= 1'b1;
        hold_count <= ($clog2(HOLD_CYCLES+1))'(HOLD_CYCLES - 1);
      end
    end else if (hold_count != '0)
      hold_count <= hold_count - 1'b1;
    else
      hold_bus <= 1'b0;

  // ==========================================================================
  // Release level
  // ==========================================================================
  // A publish lowers the level even when a release is written in the same
  // cycle, because that release cannot be for the buffer just published.
  always_ff @(posedge clk)
    if (rst || publish)
      release_level <= 1'b0;
    else if (release_write)
      release_level <= 1'b1;

  // ==========================================================================
  // Interrupts
  // ==========================================================================
  logic [15:0] losses, losses_last;
  logic        losses_known;
  logic [3:0]  irq_status, irq_mask, irq_set, irq_clear;

  always_ff @(posedge clk) begin
    if (sys_update)
      losses_last <= losses;

    if (rst || !(sys_fresh || sys_update))
      losses_known <= 1'b0;
    else if (sys_update)
      losses_known <= 1'b1;
  end

  assign losses     = sys_counts[LOSSES_COUNT];
  assign irq_set[0] = publish;
  assign irq_set[1] = sys_update && losses_known && losses[7:0] != losses_last[7:0];
  assign irq_set[2] = sys_update && losses_known && losses[15:8] != losses_last[15:8];
  assign irq_set[3] = ecc_double;

  assign irq_clear = (irq_status_write ? write_data[3:0] : 4'b0) | {3'b0, release_write};

  always_ff @(posedge clk)
    if (rst) begin
      irq_status <= '0;
      irq_mask   <= 4'b0001;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (irq_mask_write)
        irq_mask <= write_data[3:0];
    end

  // host_irq is cleared asynchronously, so that it is low for the whole time
  // rst_bus is high, also before the first clk_bus edge of an asserted reset.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or posedge rst)
    if (rst) host_irq <= 1'b0;
    else     host_irq <= |(irq_status & irq_mask);
  /* verilator lint_on SYNCASYNCNET */

  // ==========================================================================
  // Counters
  // ==========================================================================
  logic [15:0] corrected, uncorrectable, writes_refused;

  always_ff @(posedge clk)
    if (rst) begin
      corrected      <= '0;
      uncorrectable  <= '0;
      writes_refused <= '0;
    end else begin
      if (ecc_single && corrected != '1)
        corrected <= corrected + 1'b1;
      if (ecc_double && uncorrectable != '1)
        uncorrectable <= uncorrectable + 1'b1;
      if (refused && writes_refused != '1)
        writes_refused <= writes_refused + 1'b1;
    end

  // ==========================================================================
  // Read mux
  // ==========================================================================
  // Stream B is live only when its clock is good in clk_sys and its crossing
  // is live in clk_a, so bit 4 takes both domains.
  logic [17:0] status_word;
  logic [17:0] live_b;
  logic [31:0] ecc_inject_word;

  assign live_b = ({2'b00, sys_status} & a_status & LIVE_B_BIT) & {18{ready[0] & ready[1]}};

  assign status_word = {15'b0, ready}
                     | ({2'b00, sys_status} & SYS_STATUS_BITS & {18{ready[0]}})
                     | (a_status & A_STATUS_BITS & {18{ready[1]}})
                     | (b_status & B_STATUS_BITS & {18{ready[2]}})
                     | live_b;

  assign ecc_inject_word = {ecc_inject[18], 13'b0, ecc_inject[17:0]};

  logic [2:0]  domain;
  logic [31:0] value;

  always_comb begin
    domain = 3'b000;
    value  = '0;
    if (read_index >= SYS_FIRST_INDEX && read_index <= SYS_LAST_INDEX) begin
      domain = 3'b001;
      value  = {16'b0, sys_counts[4'(read_index - SYS_FIRST_INDEX) + 4'(SYS_FIRST_COUNT)]};
    end else if (read_index >= A_FIRST_INDEX && read_index <= A_LAST_INDEX) begin
      domain = 3'b010;
      value  = {16'b0, a_counts[4'(read_index - A_FIRST_INDEX)]};
    end else
      case (read_index)
        ID_INDEX:            value = ID;
        STATUS_INDEX:        value = {14'b0, status_word};
        SOFT_RESET_INDEX:    value = {29'b0, hold};
        IRQ_STATUS_INDEX:    value = {28'b0, irq_status};
        IRQ_MASK_INDEX:      value = {28'b0, irq_mask};
        CORRECTED_INDEX:     value = {16'b0, corrected};
        UNCORRECTABLE_INDEX: value = {16'b0, uncorrectable};
        REFUSED_INDEX:       value = {16'b0, writes_refused};
        SLOT_COUNT_INDEX:    begin domain = 3'b001; value = {24'b0, slot_count}; end
        HOST_SWEEP_INDEX:    begin
          domain = 3'b001;
          value  = {sys_counts[HOST_SWEEP_HIGH], sys_counts[HOST_SWEEP_LOW]};
        end
        RESTARTS_INDEX:      begin domain = 3'b001; value = {16'b0, restarts}; end
        SLIPS_B_INDEX:       begin domain = 3'b010; value = {16'b0, a_counts[SLIPS_B_COUNT]}; end
        CUTS_INDEX:          begin
          domain = 3'b010;
          value  = {a_counts[CUTS_B_COUNT], a_counts[CUTS_A_COUNT]};
        end
        BUS_RESETS_INDEX:    begin domain = 3'b001; value = {16'b0, bus_resets}; end
        LOSSES_INDEX:        begin domain = 3'b001; value = {16'b0, sys_counts[LOSSES_COUNT]}; end
        ECC_INJECT_INDEX:    begin domain = 3'b001; value = ecc_inject_word; end
        EDGES_INDEX:         begin domain = 3'b001; value = {16'b0, sys_counts[EDGES_COUNT]}; end
        default:             value = '0;
      endcase
  end

  // Values of a domain that is down read zero
  assign read_data = (domain & ~ready) == 3'b000 ? value : '0;

endmodule
