// ----------------------------------------------------------------------------
// reset_ctrl_tb.sv  Self-check of the reset and start-up sequence
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module reset_ctrl_tb;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL: %s", message);
    end
  endtask

  logic clk_sys = 1'b0;
  logic clk_bus = 1'b0;
  logic eclk_a  = 1'b0;
  logic eclk_b  = 1'b0;
  logic clk_a;
  logic clk_b;

  always #5556 clk_sys = ~clk_sys;
  always #8333 clk_bus = ~clk_bus;
  logic run_a = 1'b1;

  always #2083 eclk_a  = run_a & ~eclk_a;
  always #2090 eclk_b  = ~eclk_b;

  // Both start high and fall at once, so that two-state simulators see the
  // edge that the asynchronous resets wait for.
  logic board_rst_n = 1'b1;
  logic pll_locked  = 1'b1;

  initial #1000 {board_rst_n, pll_locked} = 2'b00;
  logic hold_a      = 1'b0;
  logic hold_sys    = 1'b0;
  logic stopped_a;
  logic gap_a;
  logic por_sys, rst_sys, rst_bus, rst_a, rst_b, por_a, por_b, por_monitor_a, por_monitor_b;
  logic por_fabric_a, por_fabric_b, settled_a, settled_b;
  logic down_a;
  logic [7:0] restart_a;
  logic eclk_stop_a, div_rst_a, eclk_stop_b, div_rst_b;

  reset_ctrl u_resets (
    .board_rst_n   (board_rst_n),
    .pll_locked    (pll_locked),
    .clk_sys       (clk_sys),
    .clk_bus       (clk_bus),
    .clk_a         (clk_a),
    .clk_b         (clk_b),
    .lvds_a_clk    (eclk_a),
    .lvds_b_clk    (eclk_b),
    .hold_sys      (hold_sys),
    .hold_bus      (1'b0),
    .hold_a        (hold_a),
    .hold_b        (1'b0),
    .stopped_a     (stopped_a),
    .stopped_b     (1'b0),
    .gap_a         (gap_a),
    .gap_b         (1'b0),
    .por_sys       (por_sys),
    .down_a        (down_a),
    .rst_sys       (rst_sys),
    .rst_bus       (rst_bus),
    .rst_a         (rst_a),
    .rst_b         (rst_b),
    .por_a         (por_a),
    .por_b         (por_b),
    .por_monitor_a (por_monitor_a),
    .por_monitor_b (por_monitor_b),
    .por_fabric_a  (por_fabric_a),
    .por_fabric_b  (por_fabric_b),
    .settled_a     (settled_a),
    .settled_b     (settled_b),
    .restart_a     (restart_a),
    .eclk_stop_a   (eclk_stop_a),
    .div_rst_a     (div_rst_a),
    .eclk_stop_b   (eclk_stop_b),
    .div_rst_b     (div_rst_b)
  );

  logic gated_a;
  logic gated_b;

  ECLKSYNCB u_sync_a (.ECLKI(eclk_a), .STOP(eclk_stop_a), .ECLKO(gated_a));
  ECLKSYNCB u_sync_b (.ECLKI(eclk_b), .STOP(eclk_stop_b), .ECLKO(gated_b));
  CLKDIVF u_div_a (.CLKI(gated_a), .RST(div_rst_a), .ALIGNWD(1'b0), .CDIVX(clk_a));
  CLKDIVF u_div_b (.CLKI(gated_b), .RST(div_rst_b), .ALIGNWD(1'b0), .CDIVX(clk_b));

  // Clock monitor of stream A as the image has it
  clock_activity u_mon_a (
    .src_clk    (eclk_a),
    .por        (por_monitor_a),
    .fabric_clk (clk_a),
    .fabric_por (por_fabric_a),
    .clk        (clk_sys),
    .rst        (por_sys),
    .settled    (settled_a),
    .stopped    (stopped_a),
    .gap        (gap_a)
  );

  // Order of the start-up steps, seen from clk_sys
  int step_a = 0;

  always @(posedge clk_sys) begin
    if (div_rst_a && !eclk_stop_a) begin
      errors++;
      $display("FAIL: divider reset while the edge clock runs");
    end
    case (step_a)
      0: if (eclk_stop_a && !div_rst_a) step_a <= 1;
      1: if (eclk_stop_a && div_rst_a) step_a <= 2;
      2: if (eclk_stop_a && !div_rst_a) step_a <= 3;
      3: if (!eclk_stop_a && !div_rst_a) step_a <= 4;
      default: ;
    endcase
  end

  realtime released_a;

  initial begin
    #100000;
    check(rst_sys === 1'b1 && rst_a === 1'b1 && por_a === 1'b1, "resets held before lock");
    board_rst_n = 1'b1;
    #100000;
    check(rst_sys === 1'b1, "clk_sys reset held until lock");
    pll_locked = 1'b1;

    wait (por_a === 1'b0);
    check(rst_a === 1'b1, "por_a released ahead of rst_a");
    wait (rst_a === 1'b0);
    released_a = $realtime;
    check(step_a == 4, "start-up steps in order before rst_a release");
    check(div_rst_a === 1'b0 && eclk_stop_a === 1'b0, "edge clock running at rst_a release");
    check(down_a === 1'b1, "stream A still reported down at the rst_a release");
    wait (down_a === 1'b0);
    check($realtime - released_a >= 50000.0 && $realtime - released_a <= 150000.0,
          $sformatf("stream A reported up %0.1f ns after the rst_a release, not 50 to 150 ns",
                    ($realtime - released_a) / 1000.0));
    wait (rst_b === 1'b0 && por_b === 1'b0);
    check(rst_bus === 1'b0, "clk_bus reset released");

    // Soft reset of stream A: domain held, edge clock left alone
    #100000;
    @(posedge clk_sys) hold_a <= 1'b1;
    step_a = 0;
    #200000;
    check(rst_a === 1'b1, "rst_a asserted while held");
    check(down_a === 1'b1, "stream A reported down while held");
    check(por_a === 1'b0, "por_a stays released while held");
    check(rst_b === 1'b0, "rst_b unaffected by stream A");
    @(posedge clk_sys) hold_a <= 1'b0;
    wait (rst_a === 1'b0);
    check(step_a == 0, "edge clock left running through a soft reset");
    repeat (2) @(posedge clk_a);
    #1 check(restart_a == 8'd1, $sformatf("soft reset of stream A counted as a restart (%0d)", restart_a));

    // Stopped clock: domain held, divider resynchronized on return
    run_a = 1'b0;
    #500000;
    check(stopped_a === 1'b1, "monitor reports the stop");
    check(rst_a === 1'b1, "rst_a asserted while the clock is stopped");
    check(down_a === 1'b1, "stream A reported down while its clock is stopped");
    check(por_a === 1'b0, "por_a stays released while the clock is stopped");
    run_a = 1'b1;
    wait (rst_a === 1'b0);
    check(step_a == 4, "restart steps in order after a stop");
    repeat (2) @(posedge clk_a);
    #1 check(restart_a == 8'd2, $sformatf("return of the clock counted as a restart (%0d)", restart_a));

    // A reset of clk_sys alone leaves the streams running
    hold_sys = 1'b1;
    #200000;
    check(rst_sys === 1'b1, "rst_sys asserted by its hold");
    check(rst_a === 1'b0 && rst_b === 1'b0, "streams run through a clk_sys reset");
    hold_sys = 1'b0;
    #100000;
    check(rst_sys === 1'b0 && rst_a === 1'b0, "clk_sys released, stream A still running");

    // Board reset clears everything at once
    board_rst_n = 1'b0;
    #1 check(rst_sys === 1'b1 && rst_a === 1'b1 && por_a === 1'b1 && rst_b === 1'b1,
             "board reset asserts every reset at once");

    if (errors == 0)
      $display("PASS reset_ctrl");
    else
      $display("FAIL reset_ctrl, %0d errors", errors);
    $finish;
  end

  initial begin
    #50000000;
    $display("FAIL reset_ctrl, time-out");
    $finish;
  end

endmodule
