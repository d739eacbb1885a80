#!/bin/bash
# ----------------------------------------------------------------------------
# planted.sh  Planted faults that the capture testbench must catch
# ----------------------------------------------------------------------------
# Each row copies rtl/capture.sv with one edit and runs seed 1. A row passes
# when the run fails. An edit that no longer applies is an error.

set -u
source "$(dirname "$0")/../plant_common.sh"
build=${BUILD:-$root/build/unit_capture/planted}
files=${CAPTURE_FILES:?run through make planted}

plant() {
  local name=$1 from=$2 to=$3
  plant_copy "$name" capture.sv "$from" "$to" || return
  plant_build tb_capture $files || return
  plant_run 1
  plant_report ""
}

plant centre_quarter \
  "target             <= best_start + 7'(best_length >> 1);" \
  "target             <= best_start + 7'(best_length >> 2);"
plant prbs_wrong_tap \
  "history[8+j] ^ history[2+j] ^ history[1+j]" \
  "history[8+j] ^ history[3+j] ^ history[1+j]"
plant no_cycle_delay \
  "lane_out[k] <= line[k][lane_sel[k][3:2]];" \
  "lane_out[k] <= line[k][0];"
plant rst_clears_calibration \
  "    if (por_local) begin
      cal_pending    <= 1'b1;" \
  "    if (por_local || rst_local) begin
      cal_pending    <= 1'b1;"
plant eye_accepts_short_run \
  "eye_pass[k] <= best_length >= 8'(EYE_MIN_TAPS);" \
  "eye_pass[k] <= best_length >= 8'(EYE_MIN_TAPS - 1);"
plant eye_rejects_minimum \
  "eye_pass[k] <= best_length >= 8'(EYE_MIN_TAPS);" \
  "eye_pass[k] <= best_length > 8'(EYE_MIN_TAPS);"
plant centre_rounds_up \
  "target             <= best_start + 7'(best_length >> 1);" \
  "target             <= best_start + 7'((best_length + 8'd1) >> 1);"
plant direction_kept_after_failure \
  "          delay_direction <= '0;
          lane            <= '0;" \
  "          lane            <= '0;"
plant request_keeps_step \
  "      delay_move     <= '0;
      pulse          <= '0;
    end" \
  "    end"

exit $status
