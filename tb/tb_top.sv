// ----------------------------------------------------------------------------
// tb_top.sv  Top-level testbench of the sweep detector
// ----------------------------------------------------------------------------
// The stimulus comes from tb/scenario.py (build/tb/<scenario>/stim) and the
// logs go to build/tb/<scenario>/log for tb/check.py. The scenario folder is
// given as +scenario=<folder>.

`timescale 1ps/1fs

`include "qspi_host.sv"

module tb_top #(
  parameter int SLOT_COUNT = 8,
  parameter int CAL_DWELL  = 8
);

  // Room for 35 ms of each stream, so that a calibration at the shipped
  // dwell of 1024 cycles fits before the payload
  localparam int  MAX_SAMPLES = 1 << 24;
  localparam int  MAX_STOPS   = 32;
  localparam real TWO_PI      = 6.283185307179586;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic        ref_clk           = 1'b0;
  logic        board_rst_n       = 1'b1;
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
  logic        qspi_sck;
  logic        qspi_cs_n;
  wire  [3:0]  qspi_io;
  logic        host_irq;

  pullup (qspi_io[0]);
  pullup (qspi_io[1]);
  pullup (qspi_io[2]);
  pullup (qspi_io[3]);

  // A synthesized netlist has no parameters: its slot count and calibration
  // dwell are set at synthesis and must match SLOT_COUNT and CAL_DWELL.
`ifdef GATE_NETLIST
  sweep_detector_top u_dut (
`else
  sweep_detector_top #(
    .SLOT_COUNT_RESET (SLOT_COUNT),
    .CAL_DWELL        (CAL_DWELL)
  ) u_dut (
`endif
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
  // Host
  // ==========================================================================
  logic host_idle;

  qspi_host u_host (
    .sck         (qspi_sck),
    .cs_n        (qspi_cs_n),
    .io          (qspi_io),
    .irq         (host_irq),
    .bus_reset   (u_dut.u_resets.rst_bus),
    .published   (u_dut.u_sys.table_published),
    .host_buffer (u_dut.u_sys.host_buffer),
    .idle        (host_idle)
  );

  // ==========================================================================
  // Scenario configuration
  // ==========================================================================
  string dir;

  real   bit_start    [2];
  real   bit_period   [2];
  real   wander_amp   [2];
  real   wander_len   [2];
  int    sample_count [2];
  real   skew         [2][16];
  real   zone         [2][16];
  int    stop_count   [2];
  real   stop_begin   [2][MAX_STOPS];
  real   stop_end     [2][MAX_STOPS];
  real   stop_period  [2][MAX_STOPS];
  real   ref_half     = 16666.666666667;
  real   payload_time = 0.0;
  real   time_limit   = 0.0;
  real   wrap_time    = 0.0;

  logic [15:0] samples_a [MAX_SAMPLES];
  logic [15:0] samples_b [MAX_SAMPLES];

  function automatic void fail(input string message);
    $display("TB FAIL: %s", message);
    $fflush();
    $fatal(1, message);
  endfunction

  task automatic read_config();
    int    fd;
    int    rc;
    string name;
    real   value;
    int    stream;
    int    index;

    fd = $fopen({dir, "/stim/config.txt"}, "r");
    if (fd == 0) fail({"cannot open ", dir, "/stim/config.txt"});
    stop_count = '{0, 0};
    while (!$feof(fd)) begin
      rc = $fscanf(fd, "%s %f\n", name, value);
      if (rc != 2) begin
        if ($feof(fd)) break;
        fail({"unparsed line in ", dir, "/stim/config.txt"});
      end
      if (name.len() > 2 && name[1] == "_" && (name[0] == "a" || name[0] == "b")) begin
        stream = (name[0] == "a") ? 0 : 1;
        name   = name.substr(2, name.len() - 1);
        if (name.len() > 5 && name.substr(0, 4) == "skew_") begin
          index = name.substr(5, name.len() - 1).atoi();
          skew[stream][index] = value;
        end else if (name.len() > 5 && name.substr(0, 4) == "zone_") begin
          index = name.substr(5, name.len() - 1).atoi();
          zone[stream][index] = value;
        end else if (name == "bit_start") bit_start[stream] = value;
        else if (name == "bit_period")   bit_period[stream]   = value;
        else if (name == "wander_amp")   wander_amp[stream]   = value;
        else if (name == "wander_len")   wander_len[stream]   = value;
        else if (name == "samples")      sample_count[stream] = int'(value);
        else if (name == "stop_begin") begin
          if (stop_count[stream] == MAX_STOPS) fail("more clock stops than MAX_STOPS");
          stop_begin[stream][stop_count[stream]] = value;
        end
        else if (name == "stop_end") begin
          stop_end[stream][stop_count[stream]]    = value;
          stop_period[stream][stop_count[stream]] = 0.0;
          stop_count[stream]++;
        end else if (name == "stop_period") begin
          if (stop_count[stream] == 0) fail("stop_period before its stop");
          stop_period[stream][stop_count[stream] - 1] = value;
        end else fail({"unknown stream key ", name});
      end else if (name == "ref_half") ref_half     = value;
      else if (name == "payload_time") payload_time = value;
      else if (name == "time_limit")   time_limit   = value;
      else if (name == "index_wrap")   wrap_time    = value;
      else if (name == "slot_count") begin
        if (int'(value) != SLOT_COUNT)
          fail($sformatf("scenario needs slot count %0d, model built with %0d",
                         int'(value), SLOT_COUNT));
      end else fail({"unknown key ", name});
    end
    $fclose(fd);

    if (sample_count[0] > MAX_SAMPLES || sample_count[1] > MAX_SAMPLES)
      fail("scenario longer than the sample memory");
    $readmemh({dir, "/stim/stream_a.hex"}, samples_a, 0, sample_count[0] - 1);
    $readmemh({dir, "/stim/stream_b.hex"}, samples_b, 0, sample_count[1] - 1);
  endtask

  // ==========================================================================
  // Stream timing
  // ==========================================================================
  // Bit n of stream s starts at bit_start + n * bit_period plus a sinusoidal
  // wander; tb/scenario.py uses the same formula to place the frames.
  function automatic real bit_time(input int s, input int n);
    real t;
    t = bit_start[s] + n * bit_period[s];
    if (wander_amp[s] != 0.0) t += wander_amp[s] * $sin(TWO_PI * n / wander_len[s]);
    return t;
  endfunction

  function automatic bit stopped(input int s, input real t);
    for (int i = 0; i < stop_count[s]; i++)
      if (t >= stop_begin[s][i] && t < stop_end[s][i]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [15:0] sample(input int s, input int n);
    return (s == 0) ? samples_a[n] : samples_b[n];
  endfunction

  // ==========================================================================
  // LVDS drivers
  // ==========================================================================
  // Edge-aligned DDR: the forwarded clock toggles at every bit start and is
  // high during even bits. A stopped stream skips its bits, so clock and data
  // hold and the radio's samples of that time are lost.
  task automatic drive_clock(input int s);
    real t;
    for (int n = 0; n < sample_count[s]; n++) begin
      t = bit_time(s, n);
      if (stopped(s, t)) continue;
      if (t > $realtime) #(t - $realtime);
      if (s == 0) lvds_a_clk = ~n[0];
      else        lvds_b_clk = ~n[0];
    end
  endtask

  // Transition zone
  // A lane with a zone makes an odd number of changes spread evenly across
  // it at every change of its value, at most 190 ps apart, so that every
  // sampling edge within the IDDRX2F window of the zone reads a random bit.
  // The lane's eye closes by the zone width.
  task automatic set_lane(input int s, input int k, input logic value);
    if (s == 0) lvds_a_data[k] = value;
    else        lvds_b_data[k] = value;
  endtask

  task automatic drive_lane(input int s, input int k);
    real         t;
    real         step;
    int          changes;
    logic [15:0] word;
    logic        level;

    changes = 2 * int'($ceil(zone[s][k] / 380.0));
    step    = (changes > 0) ? zone[s][k] / changes : 0.0;
    level   = 1'b0;
    for (int n = 0; n < sample_count[s]; n++) begin
      t = bit_time(s, n);
      if (stopped(s, t)) continue;
      t += skew[s][k];
      word = sample(s, n);
      if (changes > 0 && word[k] != level) begin
        t -= zone[s][k] / 2.0;
        for (int j = 0; j <= changes; j++) begin
          if (t > $realtime) #(t - $realtime);
          set_lane(s, k, word[k] ^ j[0]);
          t += step;
        end
      end else begin
        if (t > $realtime) #(t - $realtime);
        set_lane(s, k, word[k]);
      end
      level = word[k];
    end
  endtask

  // Wrong-frequency clock in place of a stop
  // The stream's own drivers skip the stop, so this one toggles the
  // forwarded clock at its own bit period and holds the data lanes at zero.
  task automatic drive_wrong_clock(input int s, input int i);
    real t;
    t = stop_begin[s][i];
    if (t > $realtime) #(t - $realtime);
    if (s == 0) lvds_a_data = '0;
    else        lvds_b_data = '0;
    while (t + stop_period[s][i] < stop_end[s][i]) begin
      t += stop_period[s][i];
      #(t - $realtime);
      if (s == 0) lvds_a_clk = ~lvds_a_clk;
      else        lvds_b_clk = ~lvds_b_clk;
    end
  endtask

  // 30 MHz reference
  task automatic drive_reference();
    real t;
    for (longint n = 1; ; n++) begin
      t = n * ref_half;
      #(t - $realtime);
      ref_clk = ~ref_clk;
    end
  endtask

  // ==========================================================================
  // Radio control, board reset and domain resets
  // ==========================================================================
  // events.txt holds "time code value" lines in time order.
  localparam int EV_SWEEP_START = 1;
  localparam int EV_FRAME_START = 2;
  localparam int EV_SECTOR_ID   = 3;
  localparam int EV_BOARD_RESET = 4;
  localparam int EV_DOMAIN_RST  = 5;
  localparam int EV_ON_RELEASE  = 6;
  localparam int EV_END         = 9;

  logic [3:0] domain_reset = '0;

  task automatic play_events();
    int  fd;
    int  rc;
    real t;
    int  code;
    int  value;

    fd = $fopen({dir, "/stim/events.txt"}, "r");
    if (fd == 0) fail({"cannot open ", dir, "/stim/events.txt"});
    forever begin
      rc = $fscanf(fd, "%f %d %d\n", t, code, value);
      if (rc != 3) fail("events.txt ended without an end event");
      if (t > $realtime) #(t - $realtime);
      case (code)
        EV_SWEEP_START: radio_sweep_start = value[0];
        EV_FRAME_START: radio_frame_start = value[0];
        EV_SECTOR_ID:   radio_sector_id   = value[7:0];
        EV_BOARD_RESET: board_rst_n       = value[0];
        EV_DOMAIN_RST:  domain_reset[value[5:4]] = value[0];
        EV_ON_RELEASE:
          fork
            automatic int domain = value[5:4];
            automatic int line   = value[3:0];
            pulse_on_release(domain, line);
          join_none
        EV_END: begin
          if (!host_idle) begin
            $fwrite(log_status, "host_busy %0.3f\n", $realtime);
            wait (host_idle);
          end
          finish_run("end");
          return;
        end
        default: fail($sformatf("unknown event code %0d", code));
      endcase
    end
  endtask

  `include "tb_resets.svh"

  // ==========================================================================
  // Logs
  // ==========================================================================
  int log_cycles;
  int log_stamps;
  int log_receive;
  int log_detect;
  int log_records;
  int log_table;
  int log_beams;
  int log_status;

  function automatic int open_log(input string name);
    int fd;
    fd = $fopen({dir, "/log/", name}, "w");
    if (fd == 0) fail({"cannot create ", dir, "/log/", name});
    return fd;
  endfunction

  task automatic open_logs();
    log_cycles  = open_log("cycles.txt");
    log_stamps  = open_log("stamps.txt");
    log_receive = open_log("receive.txt");
    log_detect  = open_log("detections.txt");
    log_records = open_log("records.txt");
    log_table   = open_log("table.txt");
    log_beams   = open_log("beams.txt");
    log_status  = open_log("status.txt");
    log_control = open_log("control.txt");
  endtask

  bit logging = 1'b0;

  // Every clk_a cycle out of reset, with the samples exactly as the DSP sees them.
  // Cycles before the first reset of clk_a are not logged, so a domain that
  // never sees its power-on reset leaves an empty log.
  bit reset_seen_a = 1'b0;

  always @(posedge u_dut.u_receive.rst)
    reset_seen_a = 1'b1;

  // The receive core leaves reset one cycle after its rst input, on its own copy
  always @(posedge u_dut.u_receive.clk) begin
    if (logging && reset_seen_a && !u_dut.u_receive.rst_index) begin
      $fwrite(log_cycles, "%0.3f %0d %h %h %0d %0d %0d %0d\n", $realtime,
              u_dut.u_receive.sample_index, u_dut.u_receive.words_a, u_dut.u_receive.words_b,
              u_dut.u_receive.restart_a, u_dut.u_receive.restart_b,
              u_dut.u_receive.present_a, u_dut.u_receive.present_b);
      if (u_dut.u_receive.stamp_valid)
        $fwrite(log_stamps, "%0.3f %0d\n", $realtime, u_dut.u_receive.stamp);
      if (u_dut.u_receive.u_dsp_a.det_valid)
        $fwrite(log_detect, "%0.3f 0 %0d %0d %0d\n", $realtime, u_dut.u_receive.u_dsp_a.det_peak,
                u_dut.u_receive.u_dsp_a.det_snr, $signed(u_dut.u_receive.u_dsp_a.det_cfo));
      if (u_dut.u_receive.u_dsp_b.det_valid)
        $fwrite(log_detect, "%0.3f 1 %0d %0d %0d\n", $realtime, u_dut.u_receive.u_dsp_b.det_peak,
                u_dut.u_receive.u_dsp_b.det_snr, $signed(u_dut.u_receive.u_dsp_b.det_cfo));
      if (u_dut.u_receive.record_valid)
        $fwrite(log_receive, "%0.3f %h %0d\n", $realtime, u_dut.u_receive.record,
                u_dut.u_receive.record_ready);
    end
  end

  // Records taken and table writes in clk_sys
  always @(posedge u_dut.u_sys.clk) begin
    if (logging && !u_dut.u_sys.rst) begin
      if (u_dut.u_sys.rec_en)
        $fwrite(log_records, "%0.3f %h\n", $realtime, u_dut.u_sys.rec_data);
      if (u_dut.u_sys.table_we)
        $fwrite(log_table, "%0.3f %0d %h\n", $realtime, u_dut.u_sys.table_addr,
                u_dut.u_sys.table_wdata);
    end
  end

`ifndef GATE_NETLIST
  // The scheduler loads a result on its match alone, which holds only while
  // no record matches the window opening in the same cycle.
  always @(posedge u_dut.u_sys.clk)
    if (!u_dut.u_sys.rst && u_dut.u_sys.open_window
        && u_dut.u_sys.match[u_dut.u_sys.tail])
      fail("record matched the window opening in the same cycle");
`endif

  // Beam-select entries as the radio takes them
  always @(posedge bs_strobe) begin
    if (logging)
      $fwrite(log_beams, "%0.3f %0d %0d\n", $realtime, bs_sector, bs_snr);
  end

  // Calibration state when the payload starts
  // DELAYF settings are read from the simulation models, not from the RTL.
`ifndef GATE_NETLIST
  int delay_tap [2][16];

  for (genvar k = 0; k < 16; k++) begin : g_tap
    assign delay_tap[0][k] = int'(u_dut.u_phy_a.g_lane[k].u_delay.step);
    assign delay_tap[1][k] = int'(u_dut.u_phy_b.g_lane[k].u_delay.step);
  end
`endif

  task automatic note_calibration();
    $fwrite(log_status, "cal_dwell %0d\n", CAL_DWELL);
    if (payload_time > $realtime) #(payload_time - $realtime);
    $fwrite(log_status, "payload %0.3f cal_a %0d cal_b %0d err_a %0d err_b %0d\n", $realtime,
            u_dut.u_cap_a.calibrated, u_dut.u_cap_b.calibrated,
            u_dut.u_cap_a.cal_error, u_dut.u_cap_b.cal_error);
`ifndef GATE_NETLIST
    for (int s = 0; s < 2; s++) begin
      $fwrite(log_status, "taps %0d", s);
      for (int k = 0; k < 16; k++) $fwrite(log_status, " %0d", delay_tap[s][k]);
      $fwrite(log_status, "\n");
    end
`endif
  endtask

  // Pin time of every 1024th bit, so the checker can confirm its timing formula
  task automatic note_bit_times();
    for (int s = 0; s < 2; s++)
      for (int n = 0; n < sample_count[s]; n += 1024)
        $fwrite(log_status, "bit %0d %0d %0.3f\n", s, n, bit_time(s, n));
  endtask

  task automatic finish_run(input string why);
    $fwrite(log_status, "done %s %0.3f\n", why, $realtime);
    $fflush();
    $fclose(log_cycles);
    $fclose(log_stamps);
    $fclose(log_receive);
    $fclose(log_detect);
    $fclose(log_records);
    $fclose(log_table);
    $fclose(log_beams);
    $fclose(log_status);
    $fclose(log_control);
    $finish;
  endtask

  // ==========================================================================
  // Sample index preset
  // ==========================================================================
  // Testbench only. The receive core's index is loaded once, PRESET_CYCLES
  // after the core first leaves reset, with the value that makes it wrap at
  // wrap_time. Both streams still present zero samples then, so the receive
  // path holds only a zero history, the same at any index, and the checker
  // starts the model at the preset.
  localparam int PRESET_CYCLES = 1024;

  task automatic preset_index();
    longint      cycles;
    logic [31:0] value;

    if (wrap_time == 0.0) return;
`ifdef GATE_NETLIST
    fail("index_wrap needs the RTL: a netlist has no sample index to load");
`else
    wait (reset_seen_a && !u_dut.u_receive.rst_index);
    repeat (PRESET_CYCLES) @(posedge u_dut.u_receive.clk);
    @(negedge u_dut.u_receive.clk);

    // The value loaded is the index logged at the next rising edge
    cycles = longint'($floor((wrap_time - $realtime) / (4.0 * bit_period[0])));
    if (cycles <= 0) fail("index_wrap lies before the index preset");
    value = 32'(-4 * cycles);
    u_dut.u_receive.sample_index = value;
    $fwrite(log_status, "preset %0.3f %0d\n", $realtime, value);
`endif
  endtask

  `include "tb_startup.svh"

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    if (!$value$plusargs("scenario=%s", dir)) fail("no +scenario=<folder>");
    read_config();
    open_logs();
    note_bit_times();
    logging = 1'b1;

    fork
      drive_reference();
      drive_clock(0);
      drive_clock(1);
      note_calibration();
      play_events();
      preset_index();
    join_none
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < stop_count[s]; i++)
        if (stop_period[s][i] > 0.0)
          fork
            automatic int stream = s;
            automatic int stop   = i;
            drive_wrong_clock(stream, stop);
          join_none
    for (int k = 0; k < 16; k++) begin
      fork
        automatic int lane = k;
        begin
          drive_lane(0, lane);
        end
        begin
          drive_lane(1, lane);
        end
      join_none
    end

    if (time_limit > $realtime) #(time_limit - $realtime);
    $fwrite(log_status, "timeout %0.3f\n", $realtime);
    fail("time limit reached before the end event");
  end

endmodule
