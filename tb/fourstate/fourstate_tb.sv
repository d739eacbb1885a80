// ----------------------------------------------------------------------------
// fourstate_tb.sv  Unknown-state check of the top level in Icarus
// ----------------------------------------------------------------------------
// Every checked net is armed by the release of the reset that governs it and
// from then on must never be X or Z. The host data pins are the exception:
// qspi_io is released on purpose and must read exactly Z. With +absent=a or
// +absent=b one forwarded clock never starts, and its domain must stay in
// reset while every output pin is still checked.

`timescale 1ps / 1ps

module fourstate_xcheck #(
  parameter NAME  = "net",
  parameter WIDTH = 1
) (
  input logic [WIDTH-1:0] value,
  input logic             armed
);

  int errors = 0;

  always @(value or armed) begin
    if (armed && $isunknown(value)) begin
      errors++;
      if (errors <= 3)
        $display("fourstate: FAIL %s is %b at %0.3f ns", NAME, value, $realtime / 1000.0);
    end
  end

endmodule

module fourstate_tb;

  localparam int  SLOT_COUNT = 8;
  localparam real REF_HALF   = 16666.667;
  localparam real BIT_PERIOD = 1.0e6 / 480.0;
  localparam real SKEW_B     = 700.0;
  localparam real RESET_END  = 1.0e6;
  localparam real RUN_END    = 40.0e6;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic        ref_clk           = 1'b0;
  logic        board_rst_n       = 1'b0;
  logic        lvds_a_clk        = 1'b0;
  logic        lvds_b_clk        = 1'b0;
  logic [15:0] lvds_a_data       = '0;
  logic [15:0] lvds_b_data       = '0;
  logic        radio_sweep_start = 1'b0;
  logic        radio_frame_start = 1'b0;
  logic [7:0]  radio_sector_id   = '0;
  logic [7:0]  bs_sector;
  logic [7:0]  bs_snr;
  logic        bs_strobe;
  logic        qspi_sck          = 1'b0;
  logic        qspi_cs_n         = 1'b1;
  wire  [3:0]  qspi_io;
  logic        host_irq;

  sweep_detector_top #(
    .SLOT_COUNT_RESET (SLOT_COUNT),
    .CAL_DWELL        (8)
  ) u_dut (
    .ref_clk           (ref_clk),
    .board_rst_n       (board_rst_n),
    .lvds_a_clk        (lvds_a_clk),
    .lvds_a_data       (lvds_a_data),
    .lvds_b_clk        (lvds_b_clk),
    .lvds_b_data       (lvds_b_data),
    .radio_sweep_start (radio_sweep_start),
    .radio_frame_start (radio_frame_start),
    .radio_sector_id   (radio_sector_id),
    .bs_sector         (bs_sector),
    .bs_snr            (bs_snr),
    .bs_strobe         (bs_strobe),
    .qspi_sck          (qspi_sck),
    .qspi_cs_n         (qspi_cs_n),
    .qspi_io           (qspi_io),
    .host_irq          (host_irq)
  );

  // ==========================================================================
  // Clocks and data
  // ==========================================================================
  // 30 MHz reference
  initial begin : reference
    real edge_time;
    for (int n = 1; ; n++) begin
      edge_time = n * REF_HALF;
      #(edge_time - $realtime);
      ref_clk = ~ref_clk;
    end
  end

  // Edge-aligned DDR at 480 Mb/s per lane with a counting pattern, stream B
  // a fraction of a bit behind A
  task automatic drive_stream(input int stream, input real offset);
    real         edge_time;
    logic [15:0] word;
    for (int n = 0; ; n++) begin
      edge_time = offset + n * BIT_PERIOD;
      #(edge_time - $realtime);
      word = 16'(n * 16'h0101 + stream * 16'h3c5a);
      if (stream == 0) begin
        lvds_a_clk  = ~n[0];
        lvds_a_data = word;
      end else begin
        lvds_b_clk  = ~n[0];
        lvds_b_data = word;
      end
    end
  endtask

  function automatic string absent_clock();
    string value;
    if (!$value$plusargs("absent=%s", value))
      value = "";
    return value;
  endfunction

  string absent;

  initial begin
    absent = absent_clock();
    if (absent != "" && absent != "a" && absent != "b")
      $display("fourstate: FAIL +absent=%s is neither a nor b", absent);
    if (absent != "")
      $display("fourstate: forwarded clock %s absent", absent);
  end

  initial if (absent_clock() != "a") drive_stream(0, 0.0);
  initial if (absent_clock() != "b") drive_stream(1, SKEW_B);

  // ==========================================================================
  // Board reset and one sweep
  // ==========================================================================
  // The frame starts carry no frames in the data, so every slot ends lost
  // and the sweep still closes with a beam-select burst.
  initial begin
    #(RESET_END);
    board_rst_n = 1'b1;
    wait (u_dut.rst_sys === 1'b0);
    #(5.0e6);
    radio_sweep_start = 1'b1;
    #(40000.0);
    radio_sweep_start = 1'b0;
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      #(1.0e6);
      radio_sector_id = 8'(17 * slot + 3);
      #(20000.0);
      radio_frame_start = 1'b1;
      #(40000.0);
      radio_frame_start = 1'b0;
    end
  end

  // ==========================================================================
  // Arming
  // ==========================================================================
  logic board_armed = 1'b0;
  logic sys_armed   = 1'b0;
  logic a_armed     = 1'b0;
  logic b_armed     = 1'b0;

  task automatic arm(inout logic armed, input string name);
    if (!armed) $display("fourstate: %s armed at %0.3f ns", name, $realtime / 1000.0);
    armed = 1'b1;
  endtask

  always @(posedge board_rst_n)   arm(board_armed, "board");
  always @(negedge u_dut.rst_sys) if (board_armed) arm(sys_armed, "clk_sys");
  always @(negedge u_dut.rst_a)   if (board_armed) arm(a_armed, "clk_a");
  always @(negedge u_dut.rst_b)   if (board_armed) arm(b_armed, "clk_b");

  // ==========================================================================
  // Checked nets
  // ==========================================================================
  // Output pins from the board reset release
  // The log lists checked_pins, which the make target compares with the
  // ports of the top level, so a new output fails until it is checked here.
  string checked_pins [] = '{"bs_sector", "bs_snr", "bs_strobe", "host_irq", "qspi_io"};

  fourstate_xcheck #("bs_sector", 8)       c_bs_sector     (bs_sector,              board_armed);
  fourstate_xcheck #("bs_snr", 8)          c_bs_snr        (bs_snr,                 board_armed);
  fourstate_xcheck #("bs_strobe")          c_bs_strobe     (bs_strobe,              board_armed);
  fourstate_xcheck #("host_irq")           c_host_irq      (host_irq,               board_armed);

  // Resets and lock from the board reset release
  fourstate_xcheck #("pll_locked")         c_pll_locked    (u_dut.pll_locked,       board_armed);
  fourstate_xcheck #("por_sys")            c_por_sys       (u_dut.por_sys,          board_armed);
  fourstate_xcheck #("rst_sys")            c_rst_sys       (u_dut.rst_sys,          board_armed);
  fourstate_xcheck #("rst_bus")            c_rst_bus       (u_dut.rst_bus,          board_armed);
  fourstate_xcheck #("rst_a")              c_rst_a         (u_dut.rst_a,            board_armed);
  fourstate_xcheck #("rst_b")              c_rst_b         (u_dut.rst_b,            board_armed);
  fourstate_xcheck #("por_a")              c_por_a         (u_dut.por_a,            board_armed);
  fourstate_xcheck #("por_b")              c_por_b         (u_dut.por_b,            board_armed);
  fourstate_xcheck #("por_monitor_a")      c_por_monitor_a (u_dut.por_monitor_a,    board_armed);
  fourstate_xcheck #("por_monitor_b")      c_por_monitor_b (u_dut.por_monitor_b,    board_armed);

  // Capture start-up, once clk_sys is out of reset
  fourstate_xcheck #("eclk_stop_a")        c_eclk_stop_a   (u_dut.eclk_stop_a,      sys_armed);
  fourstate_xcheck #("div_rst_a")          c_div_rst_a     (u_dut.div_rst_a,        sys_armed);
  fourstate_xcheck #("eclk_stop_b")        c_eclk_stop_b   (u_dut.eclk_stop_b,      sys_armed);
  fourstate_xcheck #("div_rst_b")          c_div_rst_b     (u_dut.div_rst_b,        sys_armed);
  fourstate_xcheck #("stopped_a")          c_stopped_a     (u_dut.stopped_a,        sys_armed);
  fourstate_xcheck #("stopped_b")          c_stopped_b     (u_dut.stopped_b,        sys_armed);

  // Scheduler handshakes
  fourstate_xcheck #("msg_valid_sys")      c_msg_valid_sys (u_dut.msg_valid_sys,    sys_armed);
  fourstate_xcheck #("msg_ready_sys")      c_msg_ready_sys (u_dut.msg_ready_sys,    sys_armed);
  fourstate_xcheck #("rec_en")             c_rec_en        (u_dut.record_take,      sys_armed);
  fourstate_xcheck #("record_empty")       c_record_empty  (u_dut.record_empty,     sys_armed);
  fourstate_xcheck #("sweep_done")         c_sweep_done    (u_dut.sweep_done,       sys_armed);
  fourstate_xcheck #("sweep_abort")        c_sweep_abort   (u_dut.sweep_abort,      sys_armed);

  // Stream A units
  fourstate_xcheck #("valid_a")            c_valid_a       (u_dut.valid_a,          a_armed);
  fourstate_xcheck #("calibrated_a")       c_calibrated_a  (u_dut.calibrated_a,     a_armed);
  fourstate_xcheck #("cal_error_a")        c_cal_error_a   (u_dut.cal_error_a,      a_armed);
  fourstate_xcheck #("msg_valid_a")        c_msg_valid_a   (u_dut.msg_valid_a,      a_armed);
  fourstate_xcheck #("record_valid")       c_record_valid  (u_dut.record_valid,     a_armed);
  fourstate_xcheck #("record_full")        c_record_full   (u_dut.record_full,      a_armed);
  fourstate_xcheck #("live_b")             c_live_b        (u_dut.live_b,           a_armed);
  fourstate_xcheck #("slip_b")             c_slip_b        (u_dut.slip_b,           a_armed);

  // Stream B capture
  fourstate_xcheck #("valid_b")            c_valid_b       (u_dut.valid_b,          b_armed);
  fourstate_xcheck #("calibrated_b")       c_calibrated_b  (u_dut.calibrated_b,     b_armed);
  fourstate_xcheck #("cal_error_b")        c_cal_error_b   (u_dut.cal_error_b,      b_armed);

  // Host data pins
  // Released on purpose, so anything but Z is a failure here.
  int qspi_errors = 0;

  always @(qspi_io or board_armed)
    if (board_armed && qspi_io !== 4'bzzzz) begin
      qspi_errors++;
      if (qspi_errors <= 3)
        $display("fourstate: FAIL qspi_io is %b at %0.3f ns, not released", qspi_io,
                 $realtime / 1000.0);
    end

  // ==========================================================================
  // Activity and verdict
  // ==========================================================================
  int strobes = 0;
  int messages = 0;
  int records = 0;

  always @(posedge bs_strobe)           strobes++;
  always @(posedge u_dut.msg_valid_sys) messages++;
  always @(posedge u_dut.record_take)   records++;

  initial begin
    int errors;
    #(RUN_END);
    errors = qspi_errors
           + c_bs_sector.errors + c_bs_snr.errors + c_bs_strobe.errors + c_host_irq.errors
           + c_pll_locked.errors + c_por_sys.errors + c_rst_sys.errors + c_rst_bus.errors
           + c_rst_a.errors + c_rst_b.errors + c_por_a.errors + c_por_b.errors
           + c_por_monitor_a.errors + c_por_monitor_b.errors
           + c_eclk_stop_a.errors + c_div_rst_a.errors + c_eclk_stop_b.errors + c_div_rst_b.errors
           + c_stopped_a.errors + c_stopped_b.errors
           + c_msg_valid_sys.errors + c_msg_ready_sys.errors + c_rec_en.errors
           + c_record_empty.errors + c_sweep_done.errors + c_sweep_abort.errors
           + c_valid_a.errors + c_calibrated_a.errors + c_cal_error_a.errors
           + c_msg_valid_a.errors + c_record_valid.errors + c_record_full.errors
           + c_live_b.errors + c_slip_b.errors
           + c_valid_b.errors + c_calibrated_b.errors + c_cal_error_b.errors;

    $display("fourstate: armed board %0d sys %0d a %0d b %0d", board_armed, sys_armed,
             a_armed, b_armed);
    $display("fourstate: %0d messages, %0d records taken, %0d beam-select strobes",
             messages, records, strobes);
    $display("fourstate: %0d failures on 38 checked nets over %0.1f us", errors,
             RUN_END / 1.0e6);
    foreach (checked_pins[pin])
      $display("fourstate: pin %s checked", checked_pins[pin]);

    // A domain that never left reset leaves its nets unchecked, and a domain
    // without its clock must never leave reset.
    if (!(board_armed && sys_armed))
      $display("fourstate: FAIL a domain reset was never released");
    else if ((absent != "a" && !a_armed) || (absent != "b" && !b_armed))
      $display("fourstate: FAIL a domain reset was never released");
    else if (absent == "a" && (a_armed || u_dut.rst_a !== 1'b1 || u_dut.por_a !== 1'b1))
      $display("fourstate: FAIL clk_a domain left reset without its clock");
    else if (absent == "b" && (b_armed || u_dut.rst_b !== 1'b1 || u_dut.por_b !== 1'b1))
      $display("fourstate: FAIL clk_b domain left reset without its clock");
    else if (errors != 0)
      $display("fourstate: FAIL");
    else
      $display("fourstate: PASS");
    $finish;
  end

endmodule
