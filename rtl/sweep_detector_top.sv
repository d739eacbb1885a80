// ----------------------------------------------------------------------------
// sweep_detector_top.sv  Sweep detector image top level
// ----------------------------------------------------------------------------

module sweep_detector_top
  import sweep_pkg::*;
#(
  parameter int SLOT_COUNT_RESET = 140,
  parameter int CAL_DWELL        = 1024
) (
  input  logic        ref_clk,
  input  logic        board_rst_n,

  input  logic        lvds_a_clk,
  input  logic [15:0] lvds_a_data,
  input  logic        lvds_b_clk,
  input  logic [15:0] lvds_b_data,

  input  logic        radio_sweep_start,
  input  logic        radio_frame_start,
  input  logic [7:0]  radio_sector_id,

  output logic [7:0]  bs_sector,
  output logic [7:0]  bs_snr,
  output logic        bs_strobe,

  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output logic        host_irq
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk_sys;
  logic clk_bus;
  logic pll_locked;
  logic clk_a;
  logic clk_b;

  logic por_sys;
  logic por_bus;
  logic rst_sys;
  logic rst_bus;
  logic rst_a;
  logic rst_b;
  logic por_a;
  logic por_b;
  logic por_monitor_a;
  logic por_monitor_b;
  logic por_fabric_a;
  logic por_fabric_b;
  logic settled_a;
  logic settled_b;

  logic eclk_stop_a;
  logic div_rst_a;
  logic eclk_stop_b;
  logic div_rst_b;
  logic stopped_a;
  logic gap_a;
  logic gap_b;
  logic fabric_stopped_a;
  logic fabric_stopped_b;
  logic down_a;
  logic stopped_b;
  logic lost_a;
  logic lost_b;
  logic loss_event_a;
  logic loss_event_b;
  logic [7:0] edges_a;
  logic [7:0] edges_b;
  logic [7:0] restart_a;
  logic hold_a;
  logic hold_b;
  logic hold_sys;
  logic hold_bus;

  clock_gen u_clocks (
    .ref_clk (ref_clk),
    .clk_sys (clk_sys),
    .clk_bus (clk_bus),
    .locked  (pll_locked)
  );

  reset_ctrl u_resets (
    .board_rst_n   (board_rst_n),
    .pll_locked    (pll_locked),
    .clk_sys       (clk_sys),
    .clk_bus       (clk_bus),
    .clk_a         (clk_a),
    .clk_b         (clk_b),
    .lvds_a_clk    (lvds_a_clk),
    .lvds_b_clk    (lvds_b_clk),
    .hold_sys      (hold_sys),
    .hold_bus      (hold_bus),
    .hold_a        (hold_a),
    .hold_b        (hold_b),
    .stopped_a     (lost_a),
    .down_a        (down_a),
    .stopped_b     (lost_b),
    .gap_a         (gap_a),
    .gap_b         (gap_b),
    .por_sys       (por_sys),
    .por_bus       (por_bus),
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

  // Forwarded clock monitors
  // A stopped clock, or one off its frequency, holds its stream's domain in
  // reset until it returns, and the reset controller then restarts the
  // capture. Each monitor counts its forwarded clock ahead of ECLKSYNCB and
  // checks the fabric clock once the domain is up. The monitors run on the
  // power-on reset of clk_sys, so that a reset of clk_sys alone does not
  // report a loss.
  clock_activity u_mon_a (
    .src_clk        (lvds_a_clk),
    .por            (por_monitor_a),
    .fabric_clk     (clk_a),
    .fabric_por     (por_fabric_a),
    .clk            (clk_sys),
    .rst            (por_sys),
    .settled        (settled_a),
    .stopped        (stopped_a),
    .gap            (gap_a),
    .fabric_stopped (fabric_stopped_a),
    .lost           (lost_a),
    .edges          (edges_a),
    .loss_event     (loss_event_a)
  );

  clock_activity u_mon_b (
    .src_clk        (lvds_b_clk),
    .por            (por_monitor_b),
    .fabric_clk     (clk_b),
    .fabric_por     (por_fabric_b),
    .clk            (clk_sys),
    .rst            (por_sys),
    .settled        (settled_b),
    .stopped        (stopped_b),
    .gap            (gap_b),
    .fabric_stopped (fabric_stopped_b),
    .lost           (lost_b),
    .edges          (edges_b),
    .loss_event     (loss_event_b)
  );

  // Loss flags and counts
  logic       loss_flag_a;
  logic       loss_flag_b;
  logic       clear_loss;
  logic [7:0] loss_count_a;
  logic [7:0] loss_count_b;

  always_ff @(posedge clk_sys)
    if (rst_sys) begin
      loss_flag_a  <= 1'b0;
      loss_flag_b  <= 1'b0;
      loss_count_a <= '0;
      loss_count_b <= '0;
    end else begin
      loss_flag_a  <= loss_event_a || (loss_flag_a && !clear_loss);
      loss_flag_b  <= loss_event_b || (loss_flag_b && !clear_loss);
      loss_count_a <= loss_count_a + 8'(loss_event_a);
      loss_count_b <= loss_count_b + 8'(loss_event_b);
    end

  // ==========================================================================
  // Stream A capture
  // ==========================================================================
  logic [63:0] raw_a;
  logic        delay_loadn_a;
  logic [15:0] delay_move_a;
  logic [15:0] delay_direction_a;
  logic [15:0] delay_cflag_a;
  logic [63:0] words_a;
  logic        valid_a;
  logic        calibrated_a;
  logic        cal_error_a;
  logic        cal_fallback_a;
  logic        cal_start_a;
  logic [3:0]  cal_lane_a;
  logic [3:0]  cal_index_a;
  logic [31:0] cal_word_a;

  lvds_rx_phy u_phy_a (
    .clk_in          (lvds_a_clk),
    .data_in         (lvds_a_data),
    .eclk_stop       (eclk_stop_a),
    .div_rst         (div_rst_a),
    .sclk            (clk_a),
    .raw             (raw_a),
    .delay_loadn     (delay_loadn_a),
    .delay_move      (delay_move_a),
    .delay_direction (delay_direction_a),
    .delay_cflag     (delay_cflag_a)
  );

  capture #(
    .CAL_DWELL (CAL_DWELL)
  ) u_cap_a (
    .clk             (clk_a),
    .rst             (rst_a),
    .rst_por         (por_a),
    .raw             (raw_a),
    .delay_loadn     (delay_loadn_a),
    .delay_move      (delay_move_a),
    .delay_direction (delay_direction_a),
    .delay_cflag     (delay_cflag_a),
    .cal_start       (cal_start_a),
    .words           (words_a),
    .valid           (valid_a),
    .calibrated      (calibrated_a),
    .cal_error       (cal_error_a),
    .cal_fallback    (cal_fallback_a),
    .result_lane     (cal_lane_a),
    .result_index    (cal_index_a),
    .result_word     (cal_word_a)
  );

  // ==========================================================================
  // Stream B capture and crossing into clk_a
  // ==========================================================================
  logic [63:0] raw_b;
  logic        delay_loadn_b;
  logic [15:0] delay_move_b;
  logic [15:0] delay_direction_b;
  logic [15:0] delay_cflag_b;
  logic [63:0] words_b_capture;
  logic        valid_b;
  logic        calibrated_b;
  logic        cal_error_b;
  logic        cal_fallback_b;
  logic        cal_start_b;
  logic [3:0]  cal_lane_b;
  logic [3:0]  cal_index_b;
  logic [31:0] cal_word_b;
  logic [63:0] words_b;
  logic        live_b;
  logic [7:0]  restart_b;
  logic        slip_b;

  lvds_rx_phy u_phy_b (
    .clk_in          (lvds_b_clk),
    .data_in         (lvds_b_data),
    .eclk_stop       (eclk_stop_b),
    .div_rst         (div_rst_b),
    .sclk            (clk_b),
    .raw             (raw_b),
    .delay_loadn     (delay_loadn_b),
    .delay_move      (delay_move_b),
    .delay_direction (delay_direction_b),
    .delay_cflag     (delay_cflag_b)
  );

  capture #(
    .CAL_DWELL (CAL_DWELL)
  ) u_cap_b (
    .clk             (clk_b),
    .rst             (rst_b),
    .rst_por         (por_b),
    .raw             (raw_b),
    .delay_loadn     (delay_loadn_b),
    .delay_move      (delay_move_b),
    .delay_direction (delay_direction_b),
    .delay_cflag     (delay_cflag_b),
    .cal_start       (cal_start_b),
    .words           (words_b_capture),
    .valid           (valid_b),
    .calibrated      (calibrated_b),
    .cal_error       (cal_error_b),
    .cal_fallback    (cal_fallback_b),
    .result_lane     (cal_lane_b),
    .result_index    (cal_index_b),
    .result_word     (cal_word_b)
  );

  b_crossing u_cross_b (
    .clk_b         (clk_b),
    .rst_b         (rst_b),
    .words_b_in    (words_b_capture),
    .valid_b_in    (valid_b),
    .clk_a         (clk_a),
    .rst_a         (rst_a),
    .words_out     (words_b),
    .live          (live_b),
    .restart_count (restart_b),
    .slip          (slip_b)
  );

  // ==========================================================================
  // Receive path in clk_a
  // ==========================================================================
  // The record FIFO's write side and each snippet store take a registered
  // copy of rst_a, like the parts of the receive core. The FIFO's full flag
  // gates the record path of the window unit and both stores, and rst_a
  // itself comes from a synchronizer across the die. Every copy is one
  // cycle late, so all of them leave reset with the window unit.
  /* verilator lint_off PROCASSINIT */
  logic rst_record_a = 1'b1;
  logic rst_snip_a   = 1'b1;
  logic rst_snip_b   = 1'b1;
  /* verilator lint_on PROCASSINIT */

  (* keep *)
  always_ff @(posedge clk_a) begin
    rst_record_a <= rst_a;
    rst_snip_a   <= rst_a;
    rst_snip_b   <= rst_a;
  end

  window_msg_t   msg_sys;
  logic          msg_valid_sys;
  logic          msg_ready_sys;
  window_msg_t   msg_a;
  logic          msg_valid_a;
  frame_record_t record;
  logic          record_valid;
  logic          record_full;
  logic          record_peer_reset;
  logic [15:0]   receive_counts [11];
  logic [INDEX_BITS-1:0] sample_index;

  receive_core u_receive (
    .clk                (clk_a),
    .rst                (rst_a),
    .words_a            (words_a),
    .words_b            (words_b),
    .present_a          (valid_a),
    .present_b          (live_b),
    .restart_a          (restart_a),
    .restart_b          (restart_b),
    .frame_start_pin    (radio_frame_start),
    .index              (sample_index),
    .msg_valid          (msg_valid_a),
    .msg                (msg_a),
    .record_valid       (record_valid),
    .record             (record),
    .record_ready       (!record_full),
    .record_peer_reset  (record_peer_reset),
    .detect_count_a     (receive_counts[0]),
    .detect_count_b     (receive_counts[1]),
    .extra_count_a      (receive_counts[2]),
    .extra_count_b      (receive_counts[3]),
    .unassigned_count_a (receive_counts[4]),
    .unassigned_count_b (receive_counts[5]),
    .overflow_count_a   (receive_counts[6]),
    .overflow_count_b   (receive_counts[7]),
    .drop_count_a       (receive_counts[8]),
    .drop_count_b       (receive_counts[9]),
    .unstamped_count    (receive_counts[10])
  );

  // ==========================================================================
  // Crossings between clk_a and clk_sys
  // ==========================================================================
  frame_record_t record_sys;
  logic          record_empty;
  logic          record_take;
  logic [4:0]    record_level_a;
  logic [4:0]    record_level_sys;

  toggle_handshake #(
    .WIDTH ($bits(window_msg_t))
  ) u_msg_cdc (
    .src_clk   (clk_sys),
    .src_rst   (rst_sys),
    .src_valid (msg_valid_sys),
    .src_data  (msg_sys),
    .src_ready (msg_ready_sys),
    .dst_clk   (clk_a),
    .dst_rst   (rst_a),
    .dst_valid (msg_valid_a),
    .dst_data  (msg_a)
  );

  async_fifo #(
    .WIDTH     ($bits(frame_record_t)),
    .ADDR_BITS (4)
  ) u_rec_fifo (
    .wr_clk   (clk_a),
    .wr_rst   (rst_record_a),
    .wr_en    (record_valid),
    .wr_data  (record),
    .wr_full  (record_full),
    .wr_peer_reset (record_peer_reset),
    .wr_level (record_level_a),
    .rd_clk   (clk_sys),
    .rd_rst   (rst_sys),
    .rd_en    (record_take),
    .rd_data  (record_sys),
    .rd_empty (record_empty),
    .rd_level (record_level_sys)
  );

  // ==========================================================================
  // Snippet stores, write side in clk_a
  // ==========================================================================
  // Each store copies its stream's detections out of a sample history. The
  // A store is placed on the left of the die and the B store on the right
  // (scripts/floorplan.py). Both report by their idle levels, which the
  // metric table waits for before it publishes a sweep.
  logic        record_taken;
  logic        snip_idle_a;
  logic        snip_idle_b;
  logic        snip_idle;
  logic [15:0] snip_cut_a;
  logic [15:0] snip_cut_b;
  logic        snip_rd_en;
  logic        snip_rd_buffer;
  logic [SLOT_BITS-1:0] snip_rd_slot;
  logic [6:0]  snip_rd_word;
  logic [31:0] snip_a_rd_data;
  logic [31:0] snip_b_rd_data;

  assign record_taken = record_valid && !record_full;

  snippet_store #(
    .SLOTS  (SLOTS_MAX),
    .STREAM (1'b0)
  ) u_snip_a (
    .clk          (clk_a),
    .rst          (rst_snip_a),
    .flush        (record_peer_reset),
    .sample_index (sample_index),
    .words        (words_a),
    .msg_valid    (msg_valid_a),
    .msg          (msg_a),
    .record_valid (record_taken),
    .record       (record),
    .idle         (snip_idle_a),
    .cut_count    (snip_cut_a),
    .rd_clk       (clk_bus),
    .rd_en        (snip_rd_en),
    .rd_buffer    (snip_rd_buffer),
    .rd_slot      (snip_rd_slot),
    .rd_word      (snip_rd_word),
    .rd_data      (snip_a_rd_data)
  );

  snippet_store #(
    .SLOTS  (SLOTS_MAX),
    .STREAM (1'b1)
  ) u_snip_b (
    .clk          (clk_a),
    .rst          (rst_snip_b),
    .flush        (record_peer_reset),
    .sample_index (sample_index),
    .words        (words_b),
    .msg_valid    (msg_valid_a),
    .msg          (msg_a),
    .record_valid (record_taken),
    .record       (record),
    .idle         (snip_idle_b),
    .cut_count    (snip_cut_b),
    .rd_clk       (clk_bus),
    .rd_en        (snip_rd_en),
    .rd_buffer    (snip_rd_buffer),
    .rd_slot      (snip_rd_slot),
    .rd_word      (snip_rd_word),
    .rd_data      (snip_b_rd_data)
  );

  always_ff @(posedge clk_a)
    snip_idle <= snip_idle_a && snip_idle_b;

  // Slips of the B crossing
  logic [15:0] slip_count_b;

  always_ff @(posedge clk_a)
    if (rst_a)
      slip_count_b <= '0;
    else if (slip_b && slip_count_b != '1)
      slip_count_b <= slip_count_b + 1'b1;

  // ==========================================================================
  // Sweep scheduler in clk_sys
  // ==========================================================================
  logic [7:0]  slot_count;
  logic        release_level;
  logic        snip_idle_sys;
  logic        snippets_done;
  logic        host_buffer;
  logic        host_holds;
  logic        handover_busy;
  logic [TAG_BITS-1:0]  host_tag;
  logic [SLOT_BITS-1:0] host_slots;
  logic [15:0] handover_count;
  logic        sweep_active;
  logic        table_published;
  logic        inject_arm;
  logic [15:0] inject_bits;
  logic [1:0]  inject_word;
  logic        inject_armed;
  logic        table_rd_en;
  logic [$clog2(SLOTS_MAX)+2:0] table_rd_addr;
  logic [63:0] table_rd_data;
  logic        table_rd_single;
  logic        table_rd_double;
  logic        sweep_done;
  logic        sweep_abort;
  logic        abort_flag;
  logic [15:0] count_abort;
  logic [15:0] count_extra;
  logic [15:0] count_dropped;
  logic [15:0] count_lost;
  logic [15:0] count_unmatched;
  logic [15:0] count_overwrite;

  // The writers' idle level reports every window whose record has passed
  // them. A clk_a domain that is down writes nothing, so it counts as done.
  sync_bits #(.WIDTH(1)) u_sync_snip_idle (
    .clk (clk_sys),
    .d   (snip_idle),
    .q   (snip_idle_sys)
  );

  assign snippets_done = snip_idle_sys || down_a;

  sweep_scheduler u_sys (
    .clk               (clk_sys),
    .rst               (rst_sys),
    .por               (por_sys),
    .radio_sweep_start (radio_sweep_start),
    .radio_frame_start (radio_frame_start),
    .radio_sector_id   (radio_sector_id),
    .slot_count        (slot_count),
    .b_live            (1'b1),
    .a_down            (down_a),
    .msg_valid         (msg_valid_sys),
    .msg               (msg_sys),
    .msg_ready         (msg_ready_sys),
    .rec_empty         (record_empty),
    .rec_en            (record_take),
    .rec_data          (record_sys),
    .bs_sector         (bs_sector),
    .bs_snr            (bs_snr),
    .bs_strobe         (bs_strobe),
    .host_release      (release_level),
    .snippets_done     (snippets_done),
    .host_buffer       (host_buffer),
    .host_holds        (host_holds),
    .handover_busy     (handover_busy),
    .host_tag          (host_tag),
    .host_slots        (host_slots),
    .handover_count    (handover_count),
    .sweep_active      (sweep_active),
    .table_published   (table_published),
    .inject_arm        (inject_arm),
    .inject_bits       (inject_bits),
    .inject_word       (inject_word),
    .inject_armed      (inject_armed),
    .table_rd_clk      (clk_bus),
    .table_rd_en       (table_rd_en),
    .table_rd_addr     (table_rd_addr),
    .table_rd_data     (table_rd_data),
    .table_rd_single   (table_rd_single),
    .table_rd_double   (table_rd_double),
    .sweep_done        (sweep_done),
    .sweep_abort       (sweep_abort),
    .abort_flag        (abort_flag),
    .count_abort       (count_abort),
    .count_extra       (count_extra),
    .count_dropped     (count_dropped),
    .count_lost        (count_lost),
    .count_unmatched   (count_unmatched),
    .count_overwrite   (count_overwrite)
  );

  // ==========================================================================
  // Host port
  // ==========================================================================
  logic [3:0]  qspi_io_in;
  logic [3:0]  qspi_io_out;
  logic [3:0]  qspi_io_tristate;
  logic        cmd_valid;
  logic        cmd_write;
  logic [23:0] cmd_addr;
  logic [31:0] cmd_data;
  logic        cmd_end;
  logic        rd_push;
  logic [31:0] rd_word;
  logic        rd_full;

  // The buffers are instantiated because the SystemVerilog front end of the
  // synthesis flow does not infer tristate drivers.
  for (genvar line = 0; line < 4; line++) begin : g_qspi_io
    BB u_buffer (
      .I (qspi_io_out[line]),
      .T (qspi_io_tristate[line]),
      .O (qspi_io_in[line]),
      .B (qspi_io[line])
    );
  end

  qspi_target u_qspi (
    .sck         (qspi_sck),
    .cs_n        (qspi_cs_n),
    .io_in       (qspi_io_in),
    .io_out      (qspi_io_out),
    .io_tristate (qspi_io_tristate),
    .clk         (clk_bus),
    .rst         (rst_bus),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_data    (cmd_data),
    .cmd_end     (cmd_end),
    .rd_push     (rd_push),
    .rd_word     (rd_word),
    .rd_full     (rd_full)
  );

  // Status and counters by source domain, at their STATUS bit positions
  logic [15:0] status_sys;
  logic [17:0] status_a;
  logic [17:0] status_b;
  logic [15:0] counters_sys [10];
  logic [15:0] counters_a [14];

  assign status_sys = {abort_flag, sweep_active, handover_busy, host_holds, host_buffer,
                       loss_flag_b, loss_flag_a, 4'b0000, !lost_b, !lost_a, 3'b000};
  assign status_a   = {1'b0, cal_fallback_a, 8'h00, cal_error_a, 1'b0, calibrated_a, live_b, 4'b0000};
  assign status_b   = {cal_fallback_b, 1'b0, 7'h00, cal_error_b, 1'b0, calibrated_b, 6'b000000};

  assign counters_sys[0] = {host_slots, 6'b000000, host_tag};
  assign counters_sys[1] = handover_count;
  assign counters_sys[2] = count_abort;
  assign counters_sys[3] = count_extra;
  assign counters_sys[4] = count_dropped;
  assign counters_sys[5] = count_lost;
  assign counters_sys[6] = count_unmatched;
  assign counters_sys[7] = count_overwrite;
  assign counters_sys[8] = {loss_count_b, loss_count_a};
  assign counters_sys[9] = {edges_b, edges_a};

  // Each clk_a counter feeds one register beside it rather than the
  // snapshot's payload flops by the host port. The counters are held at
  // zero for the whole of a clk_a reset, so the copies read zero when the
  // snapshot restarts.
  logic [15:0] counts_a [14];

  for (genvar k = 0; k < 11; k++) begin : g_counts_a
    assign counts_a[k] = receive_counts[k];
  end
  assign counts_a[11] = slip_count_b;
  assign counts_a[12] = snip_cut_a;
  assign counts_a[13] = snip_cut_b;

  always_ff @(posedge clk_a)
    for (int k = 0; k < 14; k++)
      counters_a[k] <= counts_a[k];

  host_bus #(
    .SLOTS            (SLOTS_MAX),
    .SLOT_COUNT_RESET (SLOT_COUNT_RESET)
  ) u_host (
    .clk_bus          (clk_bus),
    .rst_bus          (rst_bus),
    .por_bus          (por_bus),
    .host_irq         (host_irq),
    .hold_a           (hold_a),
    .hold_b           (hold_b),
    .hold_sys         (hold_sys),
    .hold_bus         (hold_bus),
    .cmd_valid        (cmd_valid),
    .cmd_write        (cmd_write),
    .cmd_addr         (cmd_addr),
    .cmd_data         (cmd_data),
    .cmd_end          (cmd_end),
    .rd_push          (rd_push),
    .rd_word          (rd_word),
    .rd_full          (rd_full),
    .clk_sys          (clk_sys),
    .rst_sys          (rst_sys),
    .por_sys          (por_sys),
    .slot_count_sys   (slot_count),
    .release_level    (release_level),
    .inject_arm_sys   (inject_arm),
    .inject_bits_sys  (inject_bits),
    .inject_word_sys  (inject_word),
    .clear_loss_sys   (clear_loss),
    .inject_armed_sys (inject_armed),
    .published_sys    (table_published),
    .host_buffer_sys  (host_buffer),
    .status_sys       (status_sys),
    .counters_sys     (counters_sys),
    .clk_a            (clk_a),
    .rst_a            (rst_a),
    .cal_start_a      (cal_start_a),
    .status_a         (status_a),
    .counters_a       (counters_a),
    .restarts_a       ({restart_b, restart_a}),
    .cal_lane_a       (cal_lane_a),
    .cal_index_a      (cal_index_a),
    .cal_word_a       (cal_word_a),
    .clk_b            (clk_b),
    .rst_b            (rst_b),
    .cal_start_b      (cal_start_b),
    .status_b         (status_b),
    .cal_lane_b       (cal_lane_b),
    .cal_index_b      (cal_index_b),
    .cal_word_b       (cal_word_b),
    .table_rd_en      (table_rd_en),
    .table_rd_addr    (table_rd_addr),
    .table_rd_data    (table_rd_data),
    .table_rd_single  (table_rd_single),
    .table_rd_double  (table_rd_double),
    .snip_rd_en       (snip_rd_en),
    .snip_rd_buffer   (snip_rd_buffer),
    .snip_rd_slot     (snip_rd_slot),
    .snip_rd_word     (snip_rd_word),
    .snip_a_rd_data   (snip_a_rd_data),
    .snip_b_rd_data   (snip_b_rd_data)
  );

  // Signals kept for the testbench and for bring-up
  logic unused_status;

  assign unused_status = &{1'b0, record_level_a, record_level_sys, stopped_a, stopped_b,
                           fabric_stopped_a, fabric_stopped_b,
                           sweep_done, sweep_abort};

endmodule
