#!/bin/bash
# ----------------------------------------------------------------------------
# planted.sh  Planted faults that the ECC testbenches must catch
# ----------------------------------------------------------------------------
# Each row copies one RTL file with one edit and runs one seed of the named
# testbench. A row passes when the run fails. An edit that no longer applies
# is an error.

set -u
source "$(dirname "$0")/../plant_common.sh"
here=$root/tests/unit/ecc
build=${BUILD:-$root/build/unittests/ecc/planted}
plant_flags=(-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")

plant() {
  local name=$1 tb=$2 file=$3 from=$4 to=$5
  plant_copy "$name" "$file" "$from" "$to" || return
  if [ "$tb" = tb_secded ]; then
    plant_build "$tb" "$rtl/secded.sv" "$here/tb_secded.sv" || return
  else
    plant_build "$tb" "$rtl/sweep_pkg.sv" "$rtl/sync_bits.sv" "$rtl/secded.sv" \
      "$rtl/metric_table.sv" "$here/tb_metric_table_ecc.sv" || return
  fi
  plant_run 1
  plant_report "by $tb"
}

plant check_bit_as_double tb_secded secded.sv \
  "assign heavy = \$countones(syndrome[7:4]) >= 2 && \$countones(syndrome[3:0]) >= 2;" \
  "assign heavy = \$countones(syndrome[7:4]) >= 1 && \$countones(syndrome[3:0]) >= 1;"
plant repeated_columns tb_secded secded.sv \
  "data_columns[8*(60 + place) +: 8] = 8'h0f | 8'(16 << place);" \
  "data_columns[8*(60 + place) +: 8] = 8'h0f | 8'(16 << 0);"
plant inject_any_word tb_metric_table_ecc metric_table.sv \
  "assign inject_hit = inject_armed && wr_en && wr_addr[1:0] == inject_target;" \
  "assign inject_hit = inject_armed && wr_en;"
plant read_uncorrected tb_metric_table_ecc metric_table.sv \
  "rd_data <= read_data;" \
  "rd_data <= read_word[63:0];"
plant stays_armed tb_metric_table_ecc metric_table.sv \
  "    end else if (inject_hit)
      inject_armed <= 1'b0;" \
  "    end"
plant disarm_ignored tb_metric_table_ecc metric_table.sv \
  "inject_armed  <= inject_bits[7] || inject_bits[15];" \
  "inject_armed  <= inject_armed || inject_bits[7] || inject_bits[15];"
plant replace_ignored tb_metric_table_ecc metric_table.sv \
  "else if (inject_arm) begin" \
  "else if (inject_arm && !inject_armed) begin"
plant arm_lost_at_hit tb_metric_table_ecc metric_table.sv \
  "else if (inject_arm) begin" \
  "else if (inject_arm && !inject_hit) begin"

exit $status
