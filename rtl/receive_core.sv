// ----------------------------------------------------------------------------
// receive_core.sv  Both receive streams, sample index and windows
// ----------------------------------------------------------------------------

module receive_core
  import sweep_pkg::*;
#(
  parameter int COUNT_BITS = 16
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [16*LANES-1:0]     words_a,
  input  logic [16*LANES-1:0]     words_b,
  input  logic                    present_a,
  input  logic                    present_b,
  input  logic [RESTART_BITS-1:0] restart_a,
  input  logic [RESTART_BITS-1:0] restart_b,
  input  logic                    frame_start_pin,
  output logic [INDEX_BITS-1:0]   index,
  input  logic                    record_peer_reset,

  input  logic                    msg_valid,
  input  window_msg_t             msg,

  output logic                    record_valid,
  output frame_record_t           record,
  input  logic                    record_ready,

  // status
  output logic [COUNT_BITS-1:0]   detect_count_a,
  output logic [COUNT_BITS-1:0]   detect_count_b,
  output logic [COUNT_BITS-1:0]   extra_count_a,
  output logic [COUNT_BITS-1:0]   extra_count_b,
  output logic [COUNT_BITS-1:0]   unassigned_count_a,
  output logic [COUNT_BITS-1:0]   unassigned_count_b,
  output logic [COUNT_BITS-1:0]   overflow_count_a,
  output logic [COUNT_BITS-1:0]   overflow_count_b,
  output logic [COUNT_BITS-1:0]   drop_count_a,
  output logic [COUNT_BITS-1:0]   drop_count_b,
  output logic [COUNT_BITS-1:0]   unstamped_count
);

  // ==========================================================================
  // Reset copies
  // ==========================================================================
  // rst reaches both receive chains, which are placed far apart, so each
  // part takes a registered copy of its own. Every copy is one cycle late,
  // so the whole core leaves reset on one edge. keep stops synthesis from
  // merging the copies back into one flop. Each correlator takes several,
  // because one copy did not reach its 4,000 flops within the period. Each
  // correlator copy has a process of its own, because synthesis reduces
  // equal bits of one register to a single flop, keep or not.
  /* verilator lint_off PROCASSINIT */
  logic                         rst_index        = 1'b1;
  logic                         rst_frontend_a   = 1'b1;
  logic [CORRELATOR_RESETS-1:0] rst_correlator_a = '1;
  logic                         rst_detector_a   = 1'b1;
  logic                         rst_frontend_b   = 1'b1;
  logic [CORRELATOR_RESETS-1:0] rst_correlator_b = '1;
  logic                         rst_detector_b   = 1'b1;
  /* verilator lint_on PROCASSINIT */

  (* keep *)
  always_ff @(posedge clk) begin
    rst_index      <= rst;
    rst_frontend_a <= rst;
    rst_detector_a <= rst;
    rst_frontend_b <= rst;
    rst_detector_b <= rst;
  end

  for (genvar k = 0; k < CORRELATOR_RESETS; k++) begin : g_correlator_reset
    (* keep *)
    always_ff @(posedge clk) begin
      rst_correlator_a[k] <= rst;
      rst_correlator_b[k] <= rst;
    end
  end

  // ==========================================================================
  // Sample index
  // ==========================================================================

  logic [INDEX_BITS-1:0] sample_index;

  always_ff @(posedge clk)
    if (rst_index) sample_index <= '0;
    else           sample_index <= sample_index + INDEX_BITS'(LANES);

  assign index = sample_index;

  // ==========================================================================
  // Streams
  // ==========================================================================

  logic                  det_valid_a, det_valid_b;
  logic [INDEX_BITS-1:0] det_peak_a, det_peak_b;
  logic [7:0]            det_snr_a, det_snr_b;
  logic [15:0]           det_cfo_a, det_cfo_b;
  logic [INDEX_BITS-1:0] progress_a, progress_b;
  logic                  stamp_valid;
  logic [INDEX_BITS-1:0] stamp;

  stream_dsp u_dsp_a (
    .clk            (clk),
    .rst_frontend   (rst_frontend_a),
    .rst_correlator (rst_correlator_a),
    .rst_detector   (rst_detector_a),
    .in_index       (sample_index),
    .in_words       (words_a),
    .in_present     (present_a),
    .stamp_valid    (stamp_valid),
    .stamp          (stamp),
    .msg_valid      (msg_valid),
    .msg_tag        (msg.tag),
    .flush          (record_peer_reset),
    .det_valid      (det_valid_a),
    .det_peak       (det_peak_a),
    .det_snr        (det_snr_a),
    .det_cfo        (det_cfo_a),
    .progress_index (progress_a)
  );

  stream_dsp u_dsp_b (
    .clk            (clk),
    .rst_frontend   (rst_frontend_b),
    .rst_correlator (rst_correlator_b),
    .rst_detector   (rst_detector_b),
    .in_index       (sample_index),
    .in_words       (words_b),
    .in_present     (present_b),
    .stamp_valid    (stamp_valid),
    .stamp          (stamp),
    .msg_valid      (msg_valid),
    .msg_tag        (msg.tag),
    .flush          (record_peer_reset),
    .det_valid      (det_valid_b),
    .det_peak       (det_peak_b),
    .det_snr        (det_snr_b),
    .det_cfo        (det_cfo_b),
    .progress_index (progress_b)
  );

  always_ff @(posedge clk)
    if (rst_index) begin
      detect_count_a <= '0;
      detect_count_b <= '0;
    end else begin
      if (det_valid_a && detect_count_a != '1) detect_count_a <= detect_count_a + 1'b1;
      if (det_valid_b && detect_count_b != '1) detect_count_b <= detect_count_b + 1'b1;
    end

  // ==========================================================================
  // Windows and records
  // ==========================================================================

  window_unit #(
    .COUNT_BITS (COUNT_BITS)
  ) u_windows (
    .clk                (clk),
    .rst                (rst_index),
    .sample_index       (sample_index),
    .flush              (record_peer_reset),
    .frame_start_pin    (frame_start_pin),
    .stamp_valid        (stamp_valid),
    .stamp              (stamp),
    .msg_valid          (msg_valid),
    .msg                (msg),
    .restart_a          (restart_a),
    .det_valid_a        (det_valid_a),
    .det_peak_a         (det_peak_a),
    .det_snr_a          (det_snr_a),
    .det_cfo_a          (det_cfo_a),
    .progress_a         (progress_a),
    .restart_b          (restart_b),
    .det_valid_b        (det_valid_b),
    .det_peak_b         (det_peak_b),
    .det_snr_b          (det_snr_b),
    .det_cfo_b          (det_cfo_b),
    .progress_b         (progress_b),
    .record_valid       (record_valid),
    .record             (record),
    .record_ready       (record_ready),
    .extra_count_a      (extra_count_a),
    .extra_count_b      (extra_count_b),
    .unassigned_count_a (unassigned_count_a),
    .unassigned_count_b (unassigned_count_b),
    .overflow_count_a   (overflow_count_a),
    .overflow_count_b   (overflow_count_b),
    .drop_count_a       (drop_count_a),
    .drop_count_b       (drop_count_b),
    .unstamped_count    (unstamped_count)
  );

endmodule
