// ----------------------------------------------------------------------------
// tb_resets.svh  Domain resets and their logs for tb_top
// ----------------------------------------------------------------------------
// A domain is reset alone through its hold input of the reset controller,
// the path that the host soft-reset bits take. domain_reset bits are a, b,
// sys and bus. The hold is released again after the reset, so that the host
// port's soft-reset bits drive it in between.

  always @(domain_reset[0])
    if (domain_reset[0]) force u_dut.u_resets.hold_a = 1'b1;
    else                 release u_dut.u_resets.hold_a;

  always @(domain_reset[1])
    if (domain_reset[1]) force u_dut.u_resets.hold_b = 1'b1;
    else                 release u_dut.u_resets.hold_b;

  always @(domain_reset[2])
    if (domain_reset[2]) force u_dut.u_resets.hold_sys = 1'b1;
    else                 release u_dut.u_resets.hold_sys;

  always @(domain_reset[3])
    if (domain_reset[3]) force u_dut.u_resets.hold_bus = 1'b1;
    else                 release u_dut.u_resets.hold_bus;

  // Access on release
  // Waits for the domain reset to end and raises a radio control line at
  // once, so that the first edge the synchronizer can see falls in the
  // domain's first cycle after release.
  task automatic pulse_on_release(input int domain, input int line);
    case (domain)
      0: @(negedge u_dut.u_resets.rst_a);
      1: @(negedge u_dut.u_resets.rst_b);
      2: @(negedge u_dut.u_resets.rst_sys);
      default: @(negedge u_dut.u_resets.rst_bus);
    endcase
    if (line == 1) radio_sweep_start = 1'b1;
    else           radio_frame_start = 1'b1;
    #(40000.0);
    if (line == 1) radio_sweep_start = 1'b0;
    else           radio_frame_start = 1'b0;
  endtask

  // ==========================================================================
  // Control and reset log
  // ==========================================================================
  int log_control;

  always @(radio_sweep_start)
    if (logging) $fwrite(log_control, "%0.3f sweep_start %0d\n", $realtime, radio_sweep_start);

  always @(radio_frame_start)
    if (logging) $fwrite(log_control, "%0.3f frame_start %0d %0d\n", $realtime,
                         radio_frame_start, radio_sector_id);

  always @(board_rst_n)
    if (logging) $fwrite(log_control, "%0.3f board_rst_n %0d\n", $realtime, board_rst_n);

  always @(u_dut.u_resets.rst_a)
    if (logging) $fwrite(log_control, "%0.3f rst_a %0d\n", $realtime, u_dut.u_resets.rst_a);

  always @(u_dut.u_resets.rst_b)
    if (logging) $fwrite(log_control, "%0.3f rst_b %0d\n", $realtime, u_dut.u_resets.rst_b);

  always @(u_dut.u_resets.rst_sys)
    if (logging) $fwrite(log_control, "%0.3f rst_sys %0d\n", $realtime, u_dut.u_resets.rst_sys);

  always @(u_dut.u_resets.rst_bus)
    if (logging) $fwrite(log_control, "%0.3f rst_bus %0d\n", $realtime, u_dut.u_resets.rst_bus);

  always @(u_dut.u_cap_a.calibrated)
    if (logging) $fwrite(log_control, "%0.3f cal_a %0d\n", $realtime, u_dut.u_cap_a.calibrated);

  always @(u_dut.u_cap_b.calibrated)
    if (logging) $fwrite(log_control, "%0.3f cal_b %0d\n", $realtime, u_dut.u_cap_b.calibrated);

  always @(u_dut.u_cap_a.cal_error)
    if (logging) $fwrite(log_control, "%0.3f cal_err_a %0d\n", $realtime, u_dut.u_cap_a.cal_error);

  always @(u_dut.u_cap_b.cal_error)
    if (logging) $fwrite(log_control, "%0.3f cal_err_b %0d\n", $realtime, u_dut.u_cap_b.cal_error);

`ifndef GATE_NETLIST
  // Calibration failure flags, not kept in the netlist build
  always @(u_dut.u_cap_a.cal_error)
    if (logging) $fwrite(log_control, "%0.3f cal_error_a %0d\n", $realtime, u_dut.u_cap_a.cal_error);

  always @(u_dut.u_cap_b.cal_error)
    if (logging) $fwrite(log_control, "%0.3f cal_error_b %0d\n", $realtime, u_dut.u_cap_b.cal_error);

  always @(u_dut.u_cap_a.cal_fallback)
    if (logging) $fwrite(log_control, "%0.3f cal_fb_a %0d\n", $realtime, u_dut.u_cap_a.cal_fallback);

  always @(u_dut.u_cap_b.cal_fallback)
    if (logging) $fwrite(log_control, "%0.3f cal_fb_b %0d\n", $realtime, u_dut.u_cap_b.cal_fallback);
`endif

`ifndef GATE_NETLIST
  // clk_a release as the scheduler and the window unit see it
  // Left out of the netlist build, which does not keep the internal nets of
  // reset_ctrl and sweep_scheduler.
  always @(u_dut.u_resets.request_a)
    if (logging) $fwrite(log_control, "%0.3f request_a %0d\n", $realtime, u_dut.u_resets.request_a);

  always @(u_dut.u_resets.down_a)
    if (logging) $fwrite(log_control, "%0.3f down_a %0d\n", $realtime, u_dut.u_resets.down_a);

  always @(u_dut.u_receive.rst_index)
    if (logging) $fwrite(log_control, "%0.3f window_rst %0d\n", $realtime,
                         u_dut.u_receive.rst_index);

  // Scheduler window openings, logged on the clk_sys edge that writes the entry
  always @(posedge u_dut.u_sys.clk)
    if (logging && !u_dut.u_sys.rst && u_dut.u_sys.open_window)
      $fwrite(log_control, "%0.3f window_open %0d %0d\n", $realtime, u_dut.u_sys.next_slot,
              u_dut.u_sys.tag);
`endif
