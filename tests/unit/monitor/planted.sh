#!/bin/bash
# ----------------------------------------------------------------------------
# planted.sh  Planted faults that the clock monitor testbench must catch
# ----------------------------------------------------------------------------
# Each row copies rtl/clock_activity.sv with one edit and runs a few seeds.
# A row passes when at least one seed fails. An edit that no longer applies
# is an error.

set -u
source "$(dirname "$0")/../plant_common.sh"
here=$root/tests/unit/monitor
build=${BUILD:-$root/build/unittests/monitor/planted}
seeds=${SEEDS:-2}
plant_flags=(-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")

plant() {
  local name=$1 from=$2 to=$3
  plant_copy "$name" clock_activity.sv "$from" "$to" || return
  plant_build tb_clock_activity "$here/tb_clock_activity.sv" "$rtl/clock_activity.sv" \
    "$rtl/sync_bits.sv" || return
  plant_run "$seeds"
  plant_report "on $plant_failed of $seeds seeds"
}

plant short_window \
  "assign window_end   = window_cycle == WINDOW_BITS'(WINDOW - 1);" \
  "assign window_end   = window_cycle == WINDOW_BITS'(WINDOW - 2);"
plant wide_good_range \
  "|| window_edges > COUNT_BITS'(GOOD_MAX);" \
  "|| window_edges > COUNT_BITS'(GOOD_MAX + 1);"
plant slow_stop_flag \
  "parameter int LIMIT       = 5," \
  "parameter int LIMIT       = 8,"
plant window_kept_after_stop \
  "stop_seen    <= !window_end && (stop_seen || stopped);" \
  "stop_seen    <= 1'b0;"
plant fabric_check_off \
  "if (settled && fabric_quiet == QUIET_BITS'(LIMIT)) begin" \
  "if (1'b0) begin"
plant fabric_check_early \
  "if (settled && fabric_quiet == QUIET_BITS'(LIMIT)) begin" \
  "if (fabric_quiet == QUIET_BITS'(LIMIT)) begin"
plant stopped_low_at_power_on \
  "      stopped     <= 1'b1;" \
  "      stopped     <= 1'b0;"
plant gap_before_first_clock \
  "assign gap = running && stopped;" \
  "assign gap = stopped;"
plant event_level \
  "loss_event <= lost && !lost_prev;" \
  "loss_event <= lost;"

exit $status
