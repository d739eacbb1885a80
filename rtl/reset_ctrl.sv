// ----------------------------------------------------------------------------
// reset_ctrl.sv  Power-on reset, capture start-up and domain resets
// ----------------------------------------------------------------------------

module reset_ctrl #(
  parameter int STEP_CYCLES   = 8,
  parameter int SETTLE_CYCLES = 32,
  parameter int UP_GUARD      = 12,
  parameter int PROBATION     = 12
) (
  input  logic       board_rst_n,
  input  logic       pll_locked,

  input  logic       clk_sys,
  input  logic       clk_bus,
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       lvds_a_clk,
  input  logic       lvds_b_clk,

  input  logic       hold_sys,
  input  logic       hold_bus,
  input  logic       hold_a,
  input  logic       hold_b,
  input  logic       stopped_a,
  input  logic       stopped_b,
  input  logic       gap_a,
  input  logic       gap_b,

  output logic       por_sys,
  output logic       por_bus,
  output logic       down_a,
  output logic       rst_sys,
  output logic       rst_bus,
  output logic       rst_a,
  output logic       rst_b,
  output logic       por_a,
  output logic       por_b,
  output logic       por_monitor_a,
  output logic       por_monitor_b,
  output logic       por_fabric_a,
  output logic       por_fabric_b,
  output logic       settled_a,
  output logic       settled_b,
  output logic [7:0] restart_a,

  output logic       eclk_stop_a,
  output logic       div_rst_a,
  output logic       eclk_stop_b,
  output logic       div_rst_b
);

  // ==========================================================================
  // Power-on reset
  // ==========================================================================
  // The board reset and the PLL lock meet in the one synchronizer below.
  // Every other domain reset is driven from a request flop in clk_sys.
  logic por_n;

  assign por_n = board_rst_n & pll_locked;

  reset_sync u_sync_por_sys (
    .clk    (clk_sys),
    .arst_n (por_n),
    .rst    (por_sys)
  );

  // Soft-reset holds
  // The holds come from clk_bus registers and are taken into clk_sys before
  // they are used by the sequencers or the request flops.
  logic hold_sync_a;
  logic hold_sync_b;
  logic hold_sync_sys;
  logic hold_sync_bus;

  sync_bits #(.WIDTH(4)) u_sync_hold (
    .clk (clk_sys),
    .d   ({hold_bus, hold_sys, hold_b, hold_a}),
    .q   ({hold_sync_bus, hold_sync_sys, hold_sync_b, hold_sync_a})
  );

  // ==========================================================================
  // Capture start-up, one sequencer per stream
  // ==========================================================================
  // The edge clock is stopped while the divider is reset, so that CLKDIVF
  // and every IDDRX2F start on the same edge. This runs at power-on and
  // after a stopped forwarded clock returns, while a soft reset only holds
  // the domain. A hold (soft reset or stopped clock) keeps the domain in
  // reset with its clocks running and is obeyed only outside the sequence.
  // The sequencers run on the power-on reset of clk_sys, so that a reset of
  // clk_sys alone leaves the streams running.
  //
  // A gap of the forwarded clock in any phase from CLOCK_STOPPED to the end
  // of the probation, or a loss from settling on, sends the sequencer back
  // to HELD with the start-up due again, and HELD waits for the clock to
  // run. The whole start-up then follows the last return. The first
  // start-up after power-on does not wait for the clock to be seen, so that
  // the release keeps its power-on timing. A clock not yet seen when
  // settling begins pauses it there.
  typedef enum logic [2:0] {
    HELD,
    CLOCK_STOPPED,
    DIVIDER_RESET,
    DIVIDER_RELEASED,
    SETTLING,
    RUNNING
  } phase_t;

  localparam int COUNT_BITS = $clog2(SETTLE_CYCLES + STEP_CYCLES);
  localparam int GUARD_BITS = $clog2(UP_GUARD + 1);
  localparam int FRESH_BITS = $clog2(PROBATION + 1);

  logic [1:0] stopped_stream;
  logic [1:0] gap_stream;
  logic [1:0] hold_sync_stream;
  logic [1:0] hold_stream;
  logic [1:0] settled;
  logic [1:0] eclk_stop;
  logic [1:0] div_rst;
  logic [1:0] ready_next;

  assign stopped_stream = {stopped_b, stopped_a};
  assign gap_stream     = {gap_b, gap_a};
  assign hold_sync_stream = {hold_sync_b, hold_sync_a};
  assign hold_stream      = hold_sync_stream | stopped_stream;

  for (genvar stream = 0; stream < 2; stream++) begin : g_stream
    phase_t                phase;
    logic [COUNT_BITS-1:0] count;
    logic                  step_done;
    logic                  resync;
    logic                  paused;
    logic                  watched;
    logic                  power_on;
    logic                  waiting;
    logic [FRESH_BITS-1:0] fresh;

    assign watched = phase == SETTLING || (phase == RUNNING && fresh != '0);
    assign paused  = ((watched || phase == CLOCK_STOPPED || phase == DIVIDER_RESET
                       || phase == DIVIDER_RELEASED) && gap_stream[stream])
                     || (watched && stopped_stream[stream]);
    assign waiting = hold_sync_stream[stream] || gap_stream[stream]
                     || (stopped_stream[stream] && !power_on);

    assign step_done = (phase == SETTLING) ? (count == COUNT_BITS'(SETTLE_CYCLES - 1))
                                           : (count == COUNT_BITS'(STEP_CYCLES - 1));

    always_ff @(posedge clk_sys) begin
      if (por_sys) begin
        phase <= HELD;
        count <= '0;
      end else if (paused) begin
        phase <= HELD;
        count <= '0;
      end else begin
        case (phase)
          HELD: begin
            count <= '0;
            if (waiting)
              phase <= HELD;
            else if (resync)
              phase <= CLOCK_STOPPED;
            else
              phase <= RUNNING;
          end
          RUNNING: begin
            count <= '0;
            if (hold_stream[stream])
              phase <= HELD;
          end
          default: begin
            count <= step_done ? '0 : count + 1'b1;
            if (step_done && phase == SETTLING && hold_stream[stream])
              phase <= HELD;
            else if (step_done)
              phase <= phase_t'(phase + 3'd1);
          end
        endcase
      end
    end

    // The sequence's own stop of the edge clock is not a clock loss.
    always_ff @(posedge clk_sys)
      if (por_sys)
        resync <= 1'b1;
      else if (paused || (stopped_stream[stream] && (phase == HELD || phase == RUNNING)))
        resync <= 1'b1;
      else if (phase == DIVIDER_RESET)
        resync <= 1'b0;

    always_ff @(posedge clk_sys)
      if (por_sys)
        power_on <= 1'b1;
      else if (phase != HELD)
        power_on <= 1'b0;

    always_ff @(posedge clk_sys)
      if (phase != RUNNING)
        fresh <= FRESH_BITS'(PROBATION);
      else if (fresh != '0)
        fresh <= fresh - 1'b1;

    always_ff @(posedge clk_sys)
      settled[stream] <= phase == RUNNING && fresh == '0 && !por_sys;

    assign ready_next[stream] = (phase == RUNNING) && !por_sys && !hold_stream[stream]
                                && !paused;

    always_ff @(posedge clk_sys) begin
      eclk_stop[stream] <= (phase == CLOCK_STOPPED) || (phase == DIVIDER_RESET)
                           || (phase == DIVIDER_RELEASED);
      div_rst[stream]   <= (phase == DIVIDER_RESET);
    end
  end

  // Stream A seen up by the scheduler
  // The scheduler takes clk_a as up UP_GUARD cycles after the release
  // request, because the window unit leaves reset up to 25 ns after it. A
  // frame start that the scheduler saw with the domain up but the window
  // unit missed would get no stamp, and its slot would wait for the backstop
  // timeout. Going down is seen in the next cycle.
  logic                  ready_a;
  logic [GUARD_BITS-1:0] up_count;

  always_ff @(posedge clk_sys)
    if (!ready_next[0]) begin
      up_count <= '0;
      ready_a  <= 1'b0;
    end else begin
      if (up_count != GUARD_BITS'(UP_GUARD))
        up_count <= up_count + 1'b1;
      ready_a <= up_count == GUARD_BITS'(UP_GUARD);
    end

  assign down_a      = !ready_a;
  assign eclk_stop_a = eclk_stop[0];
  assign div_rst_a   = div_rst[0];
  assign eclk_stop_b = eclk_stop[1];
  assign div_rst_b   = div_rst[1];
  assign settled_a   = settled[0];
  assign settled_b   = settled[1];

  // ==========================================================================
  // Reset requests
  // ==========================================================================
  // Each synchronizer below takes its asynchronous input from a flop of its
  // own, so that no LUT sits on that route and the placer keeps the flop
  // beside the synchronizer. The route is a crossing bounded by one period
  // of the destination clock. por_sys sets every request at once, so the
  // resets still assert without a clock. keep stops synthesis from merging
  // the power-on copies into one flop with routes to every side of the die.
  /* verilator lint_off PROCASSINIT */
  logic request_sys     = 1'b1;
  logic request_bus     = 1'b1;
  logic request_por_bus = 1'b1;
  logic request_a       = 1'b1;
  logic request_b       = 1'b1;
  logic request_por_a   = 1'b1;
  logic request_por_b   = 1'b1;
  logic request_monitor_a = 1'b1;
  logic request_monitor_b = 1'b1;
  /* verilator lint_on PROCASSINIT */

  /* verilator lint_off SYNCASYNCNET */
  (* keep *)
  always_ff @(posedge clk_sys or posedge por_sys)
    if (por_sys) begin
      request_sys     <= 1'b1;
      request_bus     <= 1'b1;
      request_por_bus <= 1'b1;
      request_a       <= 1'b1;
      request_b       <= 1'b1;
      request_por_a   <= 1'b1;
      request_por_b   <= 1'b1;
      request_monitor_a <= 1'b1;
      request_monitor_b <= 1'b1;
    end else begin
      request_sys     <= hold_sync_sys;
      request_bus     <= hold_sync_bus;
      request_por_bus <= 1'b0;
      request_a       <= !ready_next[0];
      request_b       <= !ready_next[1];
      request_por_a   <= 1'b0;
      request_por_b   <= 1'b0;
      request_monitor_a <= 1'b0;
      request_monitor_b <= 1'b0;
    end
  /* verilator lint_on SYNCASYNCNET */

  // ==========================================================================
  // Domain resets
  // ==========================================================================
  // rst_x follows every restart of the stream and por_x only the power-on
  // reset, so that state kept through a clock loss is cleared once. The
  // clock monitors' dividers get copies of their own on the forwarded clock
  // and on the fabric clock, which they use as an asynchronous clear.
  // por_bus clears what the clk_bus reset keeps, such as the holds.
  reset_sync u_sync_sys (
    .clk    (clk_sys),
    .arst_n (!request_sys),
    .rst    (rst_sys)
  );

  reset_sync u_sync_bus (
    .clk    (clk_bus),
    .arst_n (!request_bus),
    .rst    (rst_bus)
  );

  reset_sync u_sync_por_bus (
    .clk    (clk_bus),
    .arst_n (!request_por_bus),
    .rst    (por_bus)
  );

  reset_sync u_sync_a (
    .clk    (clk_a),
    .arst_n (!request_a),
    .rst    (rst_a)
  );

  reset_sync u_sync_b (
    .clk    (clk_b),
    .arst_n (!request_b),
    .rst    (rst_b)
  );

  reset_sync u_sync_por_a (
    .clk    (clk_a),
    .arst_n (!request_por_a),
    .rst    (por_a)
  );

  reset_sync u_sync_por_b (
    .clk    (clk_b),
    .arst_n (!request_por_b),
    .rst    (por_b)
  );

  reset_sync u_sync_monitor_a (
    .clk    (lvds_a_clk),
    .arst_n (!request_monitor_a),
    .rst    (por_monitor_a)
  );

  reset_sync u_sync_monitor_b (
    .clk    (lvds_b_clk),
    .arst_n (!request_monitor_b),
    .rst    (por_monitor_b)
  );

  reset_sync u_sync_fabric_a (
    .clk    (clk_a),
    .arst_n (!request_por_a),
    .rst    (por_fabric_a)
  );

  reset_sync u_sync_fabric_b (
    .clk    (clk_b),
    .arst_n (!request_por_b),
    .rst    (por_fabric_b)
  );

  // ==========================================================================
  // Stream A restart count
  // ==========================================================================
  // Every release of rst_a after the first is a restart of stream A. Stream
  // B counts its restarts in its crossing.
  logic released_a;
  logic rst_a_last;

  always_ff @(posedge clk_a)
    if (por_a) begin
      restart_a  <= '0;
      released_a <= 1'b0;
      rst_a_last <= 1'b1;
    end else begin
      rst_a_last <= rst_a;
      if (rst_a_last && !rst_a) begin
        released_a <= 1'b1;
        if (released_a)
          restart_a <= restart_a + 1'b1;
      end
    end

endmodule
