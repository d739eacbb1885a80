#!/bin/bash
# ----------------------------------------------------------------------------
# planted.sh  Planted faults that the snippet store testbench must catch
# ----------------------------------------------------------------------------
# Each row copies rtl/snippet_store.sv with one edit and runs a few seeds at
# the default slot count. A row passes when at least one seed fails. An edit
# that no longer applies is an error.

set -u
source "$(dirname "$0")/../plant_common.sh"
here=$root/tests/unit/snippet
build=${BUILD:-$root/build/unittests/snippet/planted}
seeds=${SEEDS:-2}
plant_flags=(-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")

plant() {
  local name=$1 from=$2 to=$3
  plant_copy "$name" snippet_store.sv "$from" "$to" || return
  plant_build tb_snippet_store "$rtl/sweep_pkg.sv" "$rtl/sync_bits.sv" "$rtl/snippet_store.sv" \
    "$here/tb_snippet_store.sv" || return
  plant_run "$seeds"
  plant_report "on $plant_failed of $seeds seeds"
}

# snippet four samples late
plant lead_short \
  "taken_start   <= record.peak[INDEX_BITS-1:2] - BLOCK_BITS'(SNIPPET_LEAD / 4);" \
  "taken_start   <= record.peak[INDEX_BITS-1:2] - BLOCK_BITS'(SNIPPET_LEAD / 4 - 1);"

# buffer of the latest message instead of the record's tag
plant buffer_of_latest_message \
  "taken_buffer  <= tag_buffer[record.tag];" \
  "taken_buffer  <= msg.buffer;"

# idle high while a copy runs (MC-4)
plant idle_during_copy \
  "queue_count != '0 || loaded ||
                     running ||" \
  "queue_count != '0 || loaded ||"

# a clk_a reset leaves the running copy going (MC-5)
plant reset_keeps_copy \
  "    if (rst || flush) begin
      loaded  <= 1'b0;
      running <= 1'b0;" \
  "    if (flush) begin
      loaded  <= 1'b0;
      running <= 1'b0;"

# miss and lost records copied too
plant copies_misses \
  "assign take = record_valid && record.stream == STREAM && record.kind == KIND_DETECT;" \
  "assign take = record_valid && record.stream == STREAM;"

# host word halves swapped
plant word_halves \
  "assign rd_data = host_half ? host_words[63:32] : host_words[31:0];" \
  "assign rd_data = host_half ? host_words[31:0] : host_words[63:32];"

exit $status
