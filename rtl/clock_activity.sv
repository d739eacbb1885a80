// ----------------------------------------------------------------------------
// clock_activity.sv  Forwarded-clock stop and frequency monitor for clk_sys
// ----------------------------------------------------------------------------

module clock_activity #(
  parameter int DIV_BITS    = 4,
  parameter int FABRIC_BITS = 3,
  parameter int LIMIT       = 5,
  parameter int WINDOW      = 90,
  parameter int GOOD_MIN    = 29,
  parameter int GOOD_MAX    = 31
) (
  input  logic       src_clk,
  input  logic       por,
  input  logic       fabric_clk,
  input  logic       fabric_por,
  input  logic       clk,
  input  logic       rst,
  input  logic       settled,
  output logic       stopped,
  output logic       gap,
  output logic       fabric_stopped,
  output logic       lost,
  output logic [7:0] edges,
  output logic       loss_event
);

  localparam int QUIET_BITS  = $clog2(LIMIT + 1);
  localparam int WINDOW_BITS = $clog2(WINDOW);
  localparam int COUNT_BITS  = $clog2(WINDOW + 1);

  if (COUNT_BITS > 8) begin : g_check_window
    $error("clock_activity: WINDOW must fit the 8-bit edge count");
  end

  // Dividers
  // Both are cleared at power-on only, so they run again as soon as their
  // clock returns. The forwarded clock is taken ahead of ECLKSYNCB, so the
  // start-up's own stop of the edge clock never reaches this divider.
  logic [DIV_BITS-1:0]    divider;
  logic [FABRIC_BITS-1:0] fabric_divider;

  always_ff @(posedge src_clk or posedge por)
    if (por)
      divider <= '0;
    else
      divider <= divider + 1'b1;

  always_ff @(posedge fabric_clk or posedge fabric_por)
    if (fabric_por)
      fabric_divider <= '0;
    else
      fabric_divider <= fabric_divider + 1'b1;

  // ==========================================================================
  // Stop detector
  // ==========================================================================
  // toggle_prev follows the synchronizer through reset, so the first cycle
  // after a reset does not count a false edge. A stop ends only at a change
  // that follows the one before within LIMIT - 1 cycles. A clock too slow
  // for that reads as one long stop instead of a stop at every half period.
  logic                  toggle, toggle_prev;
  logic                  change;
  logic [QUIET_BITS-1:0] quiet;
  logic                  running;

  sync_bits #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (divider[DIV_BITS-1]),
    .q   (toggle)
  );

  assign change = toggle != toggle_prev;

  always_ff @(posedge clk)
    if (rst) begin
      toggle_prev <= toggle;
      quiet       <= QUIET_BITS'(LIMIT);
      stopped     <= 1'b1;
      running     <= 1'b0;
    end else begin
      toggle_prev <= toggle;
      if (change)
        quiet <= '0;
      else if (quiet != QUIET_BITS'(LIMIT))
        quiet <= quiet + 1'b1;

      if (quiet == QUIET_BITS'(LIMIT - 1) && !change) begin
        stopped <= 1'b1;
      end else if (change && quiet < QUIET_BITS'(LIMIT - 1)) begin
        stopped <= 1'b0;
        running <= 1'b1;
      end
    end

  // The stop flag is high from power-on until the clock is first seen. gap
  // leaves out that initial flag, so that it cannot throw back the power-on
  // start-up.
  assign gap = running && stopped;

  // Fabric clock activity
  // Judged only once the sequencer has released the domain and its
  // probation has passed, so that an edge clock or divider that fails to
  // restart is flagged although the forwarded clock runs. A stop of the
  // forwarded clock may reach this check first, so its flag is kept until
  // two more changes of the forwarded clock, and one stop gives one loss.
  logic                  fabric_toggle, fabric_toggle_prev;
  logic [QUIET_BITS-1:0] fabric_quiet;
  logic                  fabric_seen;

  sync_bits #(.WIDTH(1)) u_sync_fabric (
    .clk (clk),
    .d   (fabric_divider[FABRIC_BITS-1]),
    .q   (fabric_toggle)
  );

  always_ff @(posedge clk)
    if (rst) begin
      fabric_toggle_prev <= fabric_toggle;
      fabric_quiet       <= QUIET_BITS'(LIMIT);
      fabric_stopped     <= 1'b0;
      fabric_seen        <= 1'b0;
    end else begin
      fabric_toggle_prev <= fabric_toggle;
      if (fabric_toggle != fabric_toggle_prev)
        fabric_quiet <= '0;
      else if (fabric_quiet != QUIET_BITS'(LIMIT))
        fabric_quiet <= fabric_quiet + 1'b1;

      if (settled && fabric_quiet == QUIET_BITS'(LIMIT)) begin
        fabric_stopped <= 1'b1;
        fabric_seen    <= 1'b0;
      end else if (fabric_stopped && !settled && change) begin
        fabric_stopped <= !fabric_seen;
        fabric_seen    <= 1'b1;
      end
    end

  // ==========================================================================
  // Edge count per window
  // ==========================================================================
  // A window in which the stop detector fired decides nothing. A stop clears
  // the frequency verdict, so a clock that returns is taken back at once and
  // judged again by its first whole window, which keeps the resume time of a
  // plain stop short.
  logic [WINDOW_BITS-1:0] window_cycle;
  logic [COUNT_BITS-1:0]  count, window_edges;
  logic                   window_end;
  logic                   stop_seen;
  logic                   bad;
  logic                   lost_prev;

  assign window_end   = window_cycle == WINDOW_BITS'(WINDOW - 1);
  assign window_edges = count + COUNT_BITS'(change);

  always_ff @(posedge clk)
    if (rst) begin
      window_cycle <= '0;
      count        <= '0;
      edges        <= '0;
      stop_seen    <= 1'b0;
      bad          <= 1'b1;
    end else begin
      window_cycle <= window_end ? '0 : window_cycle + 1'b1;
      count        <= window_end ? '0 : window_edges;
      stop_seen    <= !window_end && (stop_seen || stopped);

      if (window_end)
        edges <= 8'(window_edges);

      if (stopped)
        bad <= 1'b0;
      else if (window_end && !stop_seen)
        bad <= window_edges < COUNT_BITS'(GOOD_MIN) || window_edges > COUNT_BITS'(GOOD_MAX);
    end

  // Loss flag and event
  // lost starts high, so a reset raises no event.
  assign lost = stopped || bad || fabric_stopped;

  always_ff @(posedge clk)
    if (rst) begin
      lost_prev  <= 1'b1;
      loss_event <= 1'b0;
    end else begin
      lost_prev  <= lost;
      loss_event <= lost && !lost_prev;
    end

endmodule
