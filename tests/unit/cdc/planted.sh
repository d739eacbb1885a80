#!/bin/bash
# ----------------------------------------------------------------------------
# planted.sh  Planted faults that the crossing testbenches must catch
# ----------------------------------------------------------------------------
# Each row copies one RTL file with one edit and runs its testbench on a few
# seeds with the skewed synchronizer model. A row passes when at least one
# seed fails. An edit that no longer applies is an error.

set -u
source "$(dirname "$0")/../plant_common.sh"
here=$root/tests/unit/cdc
build=${BUILD:-$root/build/unit_cdc/planted}
sync=${SYNC:-$here/sync_bits_skew.sv}
seeds=${SEEDS:-10}

# plant NAME TESTBENCH FILE FROM TO RTL...
plant() {
  local name=$1 tb=$2 file=$3 from=$4 to=$5
  shift 5
  plant_copy "$name" "$file" "$from" "$to" || return
  plant_build "$tb" "$here/$tb.sv" "$sync" "${@/#/$rtl/}" || return
  plant_run "$seeds"
  plant_report "on $plant_failed of $seeds seeds"
}

# ============================================================================
# async_fifo
# ============================================================================
fifo_rtl=(gray_pkg.sv pair_reset_side.sv async_fifo.sv)
plant fifo_no_peer_clear tb_async_fifo pair_reset_side.sv \
  "assign clear = (req & peer_ack) | peer_req;" \
  "assign clear = req & peer_ack;" "${fifo_rtl[@]}"
plant fifo_request_not_held tb_async_fifo async_fifo.sv \
  "    else if (wr_rd_ack) wr_req <= 1'b0;" \
  "    else                wr_req <= 1'b0;" "${fifo_rtl[@]}"
plant fifo_peer_reset_never tb_async_fifo async_fifo.sv \
  "assign wr_peer_reset = wr_rd_req;" \
  "assign wr_peer_reset = 1'b0;" "${fifo_rtl[@]}"
plant fifo_peer_reset_own tb_async_fifo async_fifo.sv \
  "assign wr_peer_reset = wr_rd_req;" \
  "assign wr_peer_reset = wr_rd_ack;" "${fifo_rtl[@]}"

# ============================================================================
# toggle_handshake
# ============================================================================
toggle_rtl=(pair_reset_side.sv toggle_handshake.sv)
plant toggle_no_reference tb_toggle_handshake toggle_handshake.sv \
  "    dst_echo  <= dst_toggle;" \
  "    if (!dst_block) dst_echo <= dst_toggle;" "${toggle_rtl[@]}"
plant toggle_no_open tb_toggle_handshake toggle_handshake.sv \
  "assign src_ready = ~src_block & src_dst_open & (src_toggle == src_echo);" \
  "assign src_ready = ~src_block & (src_toggle == src_echo);" "${toggle_rtl[@]}"
plant toggle_clear_at_reset tb_toggle_handshake pair_reset_side.sv \
  "assign clear = (req & peer_ack) | peer_req;" \
  "assign clear = rst | peer_req;" "${toggle_rtl[@]}"

# ============================================================================
# b_crossing
# ============================================================================
plant bx_no_overflow tb_b_crossing b_crossing.sv \
  "assign overflow = reading && (overflow_sync != overflow_seen);" \
  "assign overflow = 1'b0;" "${fifo_rtl[@]}" b_crossing.sv
plant bx_count_first tb_b_crossing b_crossing.sv \
  "recentred    <= centred_once;" \
  "recentred    <= 1'b1;" "${fifo_rtl[@]}" b_crossing.sv

exit $status
