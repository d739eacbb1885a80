# ----------------------------------------------------------------------------
# test_check_crossings.py  Crossing check on good and doctored timing reports
# ----------------------------------------------------------------------------
import json
import sys

import pytest
from conftest import LPF, ROOT, run

SCRIPT = ROOT / "scripts" / "check_crossings.py"
SPEC = ROOT / "doc" / "specification.rst"

CLOCK = {"clk_a": "posedge $glbnet$clk_a", "clk_b": "posedge $glbnet$clk_b",
         "clk_sys": "posedge $glbnet$clk_sys", "clk_bus": "posedge $glbnet$clk_bus",
         "qspi_sck": "posedge $glbnet$qspi_sck$TRELLIS_IO_IN",
         "lvds_a_clk": "posedge $glbnet$lvds_a_clk$TRELLIS_IO_IN", "pins": "<async>"}


# ============================================================================
# Report and log in the form nextpnr-ecp5 0.11 writes them
# ============================================================================
def net(name, driver, port, launch, endpoints):
    return {"net": name, "driver": driver, "port": port, "event": CLOCK[launch], "sources": [],
            "endpoints": [{"cell": cell, "port": pin, "event": CLOCK[capture],
                           "delay": [delay - 0.07, delay]}
                          for cell, pin, capture, delay in endpoints]}


def good_nets():
    nets = []
    for bit in range(5):
        nets.append(net(f"u_rec_fifo.wr_gray[{bit}]", f"u_rec_fifo.wr_gray_TRELLIS_FF_Q_{bit}", "Q",
                        "clk_a", [(f"u_rec_fifo.u_sync_to_rd.stage[0]_TRELLIS_FF_Q_{bit}", "M",
                                   "clk_sys", 1.0 + 0.05 * bit)]))
        nets.append(net(f"u_rec_fifo.rd_gray[{bit}]", f"u_rec_fifo.rd_gray_TRELLIS_FF_Q_{bit}", "Q",
                        "clk_sys", [(f"u_rec_fifo.u_sync_to_wr.stage[0]_TRELLIS_FF_Q_{bit}", "M",
                                     "clk_a", 0.9 + 0.05 * bit)]))
    nets.append(net("u_msg_cdc.src_toggle", "u_msg_cdc.src_toggle_TRELLIS_FF_Q", "Q", "clk_sys",
                    [("u_msg_cdc.u_sync_to_dst.stage[0]_TRELLIS_FF_Q_1", "M", "clk_a", 0.92)]))
    nets.append(net("u_msg_cdc.src_hold[0]", "u_msg_cdc.src_hold_TRELLIS_FF_Q", "Q", "clk_sys",
                    [("u_msg_cdc.dst_data_TRELLIS_FF_Q", "M", "clk_a", 1.15)]))
    # Stream B crossing, pin synchronizers and a stop detector
    nets.append(net("u_cross_b.u_fifo.wr_gray[0]", "u_cross_b.u_fifo.wr_gray_TRELLIS_FF_Q", "Q",
                    "clk_b", [("u_cross_b.u_fifo.u_sync_to_rd.stage[0]_TRELLIS_FF_Q_0", "M",
                               "clk_a", 1.1)]))
    nets.append(net("radio_frame_start", "radio_frame_start$tr_io", "O", "pins",
                    [("u_receive.u_windows.u_frame_start_sync.stage[0]_TRELLIS_FF_Q", "M",
                      "clk_a", 2.9),
                     ("u_sys.u_sync_control.stage[0]_TRELLIS_FF_Q", "M", "clk_sys", 2.7)]))
    nets.append(net("radio_sector_id[0]", "radio_sector_id[0]$tr_io", "O", "pins",
                    [("u_sys.u_sync_sector.stage[0]_TRELLIS_FF_Q", "M", "clk_sys", 2.4)]))
    nets.append(net("u_mon_a.u_sync.d", "u_mon_a.u_sync.d_TRELLIS_FF_Q", "Q", "lvds_a_clk",
                    [("u_mon_a.u_sync.stage[0]_TRELLIS_FF_Q", "M", "clk_sys", 0.9)]))
    nets.append(net("u_mon_a.u_sync_fabric.d", "u_mon_a.u_sync_fabric.d_TRELLIS_FF_Q", "Q",
                    "clk_a", [("u_mon_a.u_sync_fabric.stage[0]_TRELLIS_FF_Q", "M", "clk_sys",
                               1.1)]))
    nets += host_nets()
    # Clock monitor's power-on synchronizer on the forwarded clock
    nets.append(net("u_resets.request_monitor_a", "u_resets.request_monitor_a_TRELLIS_FF_Q", "Q",
                    "clk_sys", [("u_resets.u_sync_monitor_a.stage_TRELLIS_FF_Q", "LSR",
                                 "lvds_a_clk", 1.12)]))
    # Power-on synchronizer reached from the board reset pin on two routes,
    # and a stream reset synchronizer driven by its request flop in clk_sys
    nets.append(net("board_rst_n_LUT4_C_Z", "board_rst_n_LUT4_C", "F", "pins",
                    [("por_sys_TRELLIS_FF_Q", "LSR", "clk_sys", 7.74),
                     ("por_sys_TRELLIS_FF_Q", "LSR", "clk_sys", 2.10),
                     ("u_resets.u_sync_por_sys.stage_TRELLIS_FF_Q", "LSR", "clk_sys", 7.70)]))
    nets.append(net("u_resets.request_a", "u_resets.request_a_TRELLIS_FF_Q", "Q", "clk_sys",
                    [("rst_a_TRELLIS_FF_Q", "LSR", "clk_a", 2.03),
                     ("u_resets.u_sync_a.stage_TRELLIS_FF_Q", "LSR", "clk_a", 1.98)]))
    nets.append(net("div_rst_a", "div_rst_a_TRELLIS_FF_Q", "Q", "clk_sys",
                    [("lvds_a_data[0]$tr_io$IOL", "LSR", "clk_a", 1.45)]))
    # A path inside one domain, which is no crossing
    nets.append(net("u_sys.count[0]", "u_sys.count_TRELLIS_FF_Q", "Q", "clk_sys",
                    [("u_sys.count_TRELLIS_FF_Q_1", "DI", "clk_sys", 3.0)]))
    return nets


def host_nets():
    nets = []
    # Requests, release and snapshots between clk_bus and the other domains
    nets.append(net("u_host.u_command_sys.src_toggle", "u_host.u_command_sys.src_toggle_TRELLIS_FF_Q",
                    "Q", "clk_bus", [("u_host.u_command_sys.u_sync_to_dst.stage[0]_TRELLIS_FF_Q_2",
                                      "M", "clk_sys", 1.31)]))
    nets.append(net("u_host.u_command_sys.src_hold[3]", "u_host.u_command_sys.src_hold_TRELLIS_FF_Q_3",
                    "Q", "clk_bus", [("u_host.u_command_sys.dst_data_TRELLIS_FF_Q_3", "M", "clk_sys",
                                      1.62)]))
    nets.append(net("u_host.u_calibrate_b.dst_echo", "u_host.u_calibrate_b.dst_echo_TRELLIS_FF_Q",
                    "Q", "clk_b", [("u_host.u_calibrate_b.u_sync_to_src.stage[0]_TRELLIS_FF_Q", "M",
                                    "clk_bus", 0.95)]))
    nets.append(net("release_level", "u_host.u_registers.release_level_TRELLIS_FF_Q", "Q", "clk_bus",
                    [("u_sys.u_table.u_sync_release.stage[0]_TRELLIS_FF_Q", "M", "clk_sys", 2.21)]))
    nets.append(net("u_host.u_snapshot_sys.u_handshake.src_hold[40]",
                    "u_host.u_snapshot_sys.u_handshake.src_hold_TRELLIS_FF_Q_40", "Q", "clk_sys",
                    [("u_host.u_snapshot_sys.u_handshake.dst_data_TRELLIS_FF_Q_40", "M", "clk_bus",
                      1.44)]))
    nets.append(net("rst_b", "rst_b_TRELLIS_FF_Q", "Q", "clk_b",
                    [("u_host.u_sync_b.stage[0]_TRELLIS_FF_Q_1", "M", "clk_bus", 1.92),
                     ("u_cap_b.calibrated_TRELLIS_FF_Q", "LSR", "clk_b", 2.60)]))
    nets.append(net("u_host.u_restarts.src_req", "u_host.u_restarts.src_req_TRELLIS_FF_Q", "Q",
                    "clk_a", [("u_host.u_restarts.u_sync_to_dst.stage[0]_TRELLIS_FF_Q_1", "M",
                               "clk_sys", 1.08)]))
    nets.append(net("rst_bus", "rst_bus_TRELLIS_FF_Q", "Q", "clk_bus",
                    [("u_host.u_sync_bus_reset.stage[0]_TRELLIS_FF_Q", "M", "clk_sys", 2.47)]))
    nets.append(net("snip_idle", "snip_idle_TRELLIS_FF_Q", "Q", "clk_a",
                    [("u_sync_snip_idle.stage[0]_TRELLIS_FF_Q", "M", "clk_sys", 1.63)]))
    # Calibration results of both streams
    nets.append(net("u_host.u_cal_a.u_handshake.src_hold[12]",
                    "u_host.u_cal_a.u_handshake.src_hold_TRELLIS_FF_Q_12", "Q", "clk_a",
                    [("u_host.u_cal_a.u_handshake.dst_data_TRELLIS_FF_Q_12", "M", "clk_bus", 1.37)]))
    nets.append(net("u_host.u_cal_b.u_handshake.src_toggle",
                    "u_host.u_cal_b.u_handshake.src_toggle_TRELLIS_FF_Q", "Q", "clk_b",
                    [("u_host.u_cal_b.u_handshake.u_sync_to_dst.stage[0]_TRELLIS_FF_Q_2", "M",
                      "clk_bus", 1.12)]))
    nets.append(net("u_host.u_cal_b.u_handshake.dst_echo",
                    "u_host.u_cal_b.u_handshake.dst_echo_TRELLIS_FF_Q", "Q", "clk_bus",
                    [("u_host.u_cal_b.u_handshake.u_sync_to_src.stage[0]_TRELLIS_FF_Q", "M",
                      "clk_b", 0.88)]))
    # Quad-SPI command toggle, held address, readout FIFO pointers and CS_n
    nets.append(net("u_qspi.hold_toggle", "u_qspi.hold_toggle_TRELLIS_FF_Q", "Q", "qspi_sck",
                    [("u_qspi.u_sync_toggle.stage[0]_TRELLIS_FF_Q", "M", "clk_bus", 1.13)]))
    nets.append(net("u_qspi.hold_address[5]", "u_qspi.hold_address_TRELLIS_FF_Q_5", "Q", "qspi_sck",
                    [("u_qspi.cmd_addr_TRELLIS_FF_Q_4", "M", "clk_bus", 0.96)]))
    nets.append(net("u_qspi.u_fifo.wr_gray[0]", "u_qspi.u_fifo.wr_gray_TRELLIS_FF_Q_3", "Q",
                    "clk_bus", [("u_qspi.u_fifo.u_sync_to_rd.stage[0]_TRELLIS_FF_Q_4", "M",
                                 "qspi_sck", 0.92)]))
    nets.append(net("u_qspi.u_fifo.rd_bin[4]", "u_qspi.u_fifo.rd_bin_TRELLIS_FF_Q_1", "Q",
                    "qspi_sck", [("u_qspi.u_fifo.u_sync_to_wr.stage[0]_TRELLIS_FF_Q_4", "M",
                                  "clk_bus", 0.95)]))
    nets.append(net("qspi_cs_n", "qspi_cs_n$tr_io", "O", "pins",
                    [("u_qspi.u_sync_deselect.stage[0]_TRELLIS_FF_Q", "M", "clk_bus", 1.95),
                     ("u_qspi.u_fifo.rd_gray_TRELLIS_FF_Q_2", "LSR", "qspi_sck", 2.28)]))
    # Host data into the shifter and out of the IO drivers
    nets.append(net("qspi_io_in[0]", "g_qspi_io[0].u_buffer", "O", "pins",
                    [("u_qspi.shift_TRELLIS_FF_Q_1", "M", "qspi_sck", 2.29)]))
    nets.append(net("u_qspi.drive_nibble[1]", "u_qspi.drive_nibble_TRELLIS_FF_Q_1", "Q", "qspi_sck",
                    [("g_qspi_io[0].u_buffer", "I", "pins", 2.17)]))
    return nets


def worst_block(launch, capture, sink, port, total):
    return [f"Info: Critical path report for cross-domain path '{CLOCK[launch]}' -> '{CLOCK[capture]}':",
            "Info:       type curr  total name",
            "Info:   clk-to-q  0.40  0.40 Source source_TRELLIS_FF_Q.Q",
            f"Info:    routing  {total - 0.40:.2f}  {total:.2f} Net some_net (1,1) -> (2,2)",
            f"Info:                          Sink {sink}.{port}",
            f"Info:      setup  0.00  {total:.2f} Source {sink}.{port}",
            "Info: 0.40 ns logic, 0.60 ns routing", ""]


def good_log():
    worst = [("clk_a", "clk_sys", "u_rec_fifo.u_sync_to_rd.stage[0]_TRELLIS_FF_Q_4", "M", 1.20),
             ("clk_sys", "clk_a", "rst_a_TRELLIS_FF_Q", "LSR", 2.32),
             ("pins", "clk_sys", "por_sys_TRELLIS_FF_Q", "LSR", 8.03)]
    lines = ["Info: Routing complete.", ""]
    for item in worst:
        lines += worst_block(*item)
    for launch, capture, *_, total in worst:
        left = "<async>" if launch == "pins" else CLOCK[launch]
        right = "<async>" if capture == "pins" else CLOCK[capture]
        lines.append(f"Info: Max delay {left:<24}-> {right:<24}: {total:.2f} ns")
    lines += ["", "Info: Program finished normally."]
    return "\n".join(lines) + "\n"


def check(tmp_path, nets, log=None, drop_section=False, spec=SPEC):
    report = {"utilization": {}, "fmax": {}, "critical_paths": []}
    if not drop_section:
        report["detailed_net_timings"] = nets
    (tmp_path / "report.json").write_text(json.dumps(report))
    (tmp_path / "pnr.log").write_text(log if log is not None else good_log())
    result = run([sys.executable, str(SCRIPT), "--report", str(tmp_path / "report.json"),
                  "--log", str(tmp_path / "pnr.log"), "--spec", str(spec), "--lpf", str(LPF),
                  "--out", str(tmp_path / "crossings.txt")], check=False)
    return result.returncode, (tmp_path / "crossings.txt").read_text()


def replace_net(nets, name, **changes):
    """Copy of the nets with one net's driver or first endpoint changed."""
    nets = [dict(item) for item in nets]
    for item in nets:
        if item["net"] == name:
            item.update({key: value for key, value in changes.items() if key != "delay"})
            if "delay" in changes:
                item["endpoints"] = [dict(item["endpoints"][0], delay=changes["delay"]),
                                     *item["endpoints"][1:]]
            return nets
    raise AssertionError(f"no net {name}")


def with_net(*extra):
    return good_nets() + list(extra)


def with_delay(index, delay):
    nets = good_nets()
    nets[index]["endpoints"][0]["delay"] = delay
    return nets


def with_worst(old, new):
    """Log whose worst path of total old ns is new ns instead."""
    log = good_log()
    for before, after in [(f"{old:.2f} ns", f"{new:.2f} ns"),
                          (f"  {old:.2f} Source", f"  {new:.2f} Source"),
                          (f"{old - 0.40:.2f}  {old:.2f}", f"{new - 0.40:.2f}  {new:.2f}")]:
        log = log.replace(before, after)
    return log


def with_pin_endpoint(cell, capture, delay):
    nets = good_nets()
    nets[-4]["endpoints"].append({"cell": cell, "port": "LSR", "event": CLOCK[capture],
                                  "delay": delay})
    return nets


def result_line(text, row, group):
    return next(line for line in text.splitlines() if line.split()[:1] == [row] and group in line)


# ============================================================================
# Tests
# ============================================================================
def test_good_report_passes(tmp_path):
    status, text = check(tmp_path, good_nets())
    assert status == 0, text
    assert "Result: PASS" in text
    assert "u_rec_fifo.u_sync_to_rd" in text and "1 endpoints are reached from several" in text


def test_host_crossings_match_their_rows(tmp_path):
    status, text = check(tmp_path, good_nets())
    assert status == 0, text
    for row, group in [("C12", "u_host.u_command_sys.u_sync_to_dst"),
                       ("C12", "u_sys.u_table.u_sync_release"),
                       ("C13", "u_host.u_snapshot_sys.u_handshake.dst_data"),
                       ("C13", "u_host.u_sync_bus_reset"),
                       ("C14", "u_qspi.u_sync_toggle"), ("C14", "u_qspi.cmd_addr"),
                       ("C15", "u_qspi.u_fifo.u_sync_to_wr"), ("C16", "into qspi_sck"),
                       ("C17", "u_sync_snip_idle"),
                       ("C18", "u_host.u_cal_a.u_handshake.dst_data"),
                       ("C18", "u_host.u_cal_b.u_handshake.u_sync_to_dst"),
                       ("C18", "u_host.u_cal_b.u_handshake.u_sync_to_src")]:
        assert "PASS" in result_line(text, row, group), (row, group)
    for row in ("C10", "C11"):
        assert "no path through the array" in result_line(text, row, "array")
    assert "paths from the quad-SPI data pins into SCK flops" in text
    assert "unknown crossing" not in text


# Each case doctors one crossing of the good report: the nets, the log if it
# must change with them, the lines the result must hold and the rows whose
# group must read FAIL.
FAILING_CASES = [
    pytest.param(lambda: replace_net(good_nets(), "u_host.u_snapshot_sys.u_handshake.src_hold[40]",
                                     delay=[8.3, 8.4]), None,
                 ["C13 u_host.u_snapshot_sys.u_handshake.dst_data: worst 8.40 ns against 8.333 ns"],
                 [], id="snapshot_payload_over_bound"),
    pytest.param(lambda: replace_net(good_nets(), "u_qspi.hold_toggle", delay=[16.6, 16.7]), None,
                 ["C14 u_qspi.u_sync_toggle: worst 16.70 ns against 16.667 ns"],
                 [], id="command_toggle_bound_is_the_clk_bus_period"),
    pytest.param(lambda: replace_net(good_nets(), "snip_idle", delay=[8.4, 8.5]), None,
                 ["C17 u_sync_snip_idle: worst 8.50 ns against 8.333 ns"],
                 [], id="snippet_idle_over_bound"),
    pytest.param(lambda: replace_net(good_nets(), "u_host.u_cal_a.u_handshake.src_hold[12]",
                                     delay=[8.3, 8.4]), None,
                 ["C18 u_host.u_cal_a.u_handshake.dst_data: worst 8.40 ns against 8.333 ns"],
                 [("C18", "u_host.u_cal_a.u_handshake.dst_data")], id="calibration_payload_over_bound"),
    pytest.param(lambda: with_net(net("u_cap_b.result_word[3]", "u_cap_b.result_word_TRELLIS_FF_Q_3",
                                      "Q", "clk_b", [("u_host.calibration_2_TRELLIS_FF_Q_3", "DI",
                                                      "clk_bus", 2.0)])),
                 None, ["unknown crossing clk_b -> clk_bus"],
                 [], id="calibration_word_without_handshake"),
    pytest.param(lambda: with_net(net("abort_flag", "u_sys.abort_flag_TRELLIS_FF_Q", "Q", "clk_sys",
                                      [("u_host.value_1_TRELLIS_FF_Q_15", "DI", "clk_bus", 2.1)])),
                 None, ["unknown crossing clk_sys -> clk_bus"],
                 [], id="status_bit_without_synchronizer"),
    pytest.param(lambda: replace_net(good_nets(), "release_level",
                                     driver="u_host.u_registers.release_level_LUT4_Z", port="F"),
                 None, ["unknown crossing clk_bus -> clk_sys"],
                 [], id="release_through_a_lut"),
    pytest.param(lambda: with_net(net("u_qspi.cmd_write", "u_qspi.cmd_write_TRELLIS_FF_Q", "Q",
                                      "clk_bus", [("u_qspi.shift_TRELLIS_FF_Q_3", "DI", "qspi_sck",
                                                   1.4)])),
                 None, ["unknown crossing clk_bus -> qspi_sck"],
                 [], id="bus_data_into_the_shifter"),
    pytest.param(lambda: with_net(net("table_rd_data[5]", "u_sys.u_table.mem.0.0", "DOB5", "clk_sys",
                                      [("u_host.held_high_TRELLIS_FF_Q_5", "DI", "clk_bus", 3.2)])),
                 None, ["C10 into clk_bus: 1 paths between the clocks of the array, none allowed"],
                 [("C10", "into clk_bus")], id="path_through_the_table_array"),
    pytest.param(lambda: with_net(net("u_snip_b.host_address[4]", "u_snip_b.copy_slot_TRELLIS_FF_Q_2",
                                      "Q", "clk_a", [("u_snip_b.g_lane[2].lane.0.1", "ADB7",
                                                      "clk_bus", 2.6)])),
                 None, ["C11 into clk_bus: 1 paths between the clocks of the array, none allowed"],
                 [("C11", "into clk_bus")], id="snippet_read_address_from_clk_a"),
    pytest.param(lambda: with_net(net("u_sys.flag", "u_sys.flag_TRELLIS_FF_Q", "Q", "clk_sys",
                                      [("u_receive.flag_TRELLIS_FF_Q", "DI", "clk_a", 1.0)])),
                 None, ["unknown crossing clk_sys -> clk_a"],
                 [], id="unknown_crossing"),
    pytest.param(lambda: with_delay(0, [9.0, 9.1]), None,
                 ["C2 u_rec_fifo.u_sync_to_rd", "against 8.333 ns"],
                 [], id="gray_bound_exceeded"),
    pytest.param(lambda: replace_net(good_nets(), "u_mon_a.u_sync.d", delay=[4.2, 4.3]), None,
                 ["C9 into clk_sys", "against 4.167 ns"],
                 [], id="monitor_bound_is_the_forwarded_period"),
    pytest.param(lambda: replace_net(good_nets(), "u_mon_a.u_sync.d",
                                     event=CLOCK["clk_bus"]), None,
                 ["unknown crossing clk_bus -> clk_sys"],
                 [], id="monitor_bit_from_another_clock"),
    pytest.param(lambda: with_delay(-3, [8.4, 8.5]), lambda: with_worst(2.32, 8.79),
                 ["C7 into clk_a", "against 8.333 ns"],
                 [], id="reset_bound_is_the_capturing_period"),
    pytest.param(lambda: with_delay(-4, [11.0, 11.2]), lambda: with_worst(8.03, 11.49),
                 ["C7 into clk_sys", "against 11.111 ns"],
                 [], id="power_on_bound_is_the_clk_sys_period"),
    pytest.param(lambda: with_net(net("rst_b_lsr", "rst_b_TRELLIS_FF_Q_LSR_LUT4_Z", "F", "clk_sys",
                                      [("rst_b_TRELLIS_FF_Q", "LSR", "clk_b", 1.4)])),
                 None, ["unknown crossing clk_sys -> clk_b"],
                 [], id="reset_term_through_a_lut"),
    pytest.param(lambda: with_pin_endpoint("por_b_TRELLIS_FF_Q", "clk_b", [6.0, 6.1]), None,
                 ["unknown crossing pins -> clk_b"],
                 [], id="stream_reset_from_the_pin"),
    pytest.param(lambda: [item for item in good_nets() if not item["net"].startswith("u_msg_cdc.")],
                 None, ["C3 is built but the routed design has no path for it"],
                 [], id="built_row_without_paths"),
    pytest.param(lambda: [item for item in good_nets() if item["net"] != "board_rst_n_LUT4_C_Z"],
                 None, ["path to por_sys_TRELLIS_FF_Q.LSR (8.03 ns) is not in the report"],
                 [], id="worst_path_missing_from_report"),
]


@pytest.mark.parametrize("nets, log, expected, failed_rows", FAILING_CASES)
def test_doctored_report_fails(tmp_path, nets, log, expected, failed_rows):
    status, text = check(tmp_path, nets(), log() if log else None)
    assert status == 1, text
    for line in expected:
        assert line in text
    for row, group in failed_rows:
        assert "FAIL" in result_line(text, row, group)


def test_specification_without_the_snippet_idle_row_fails(tmp_path):
    lines = SPEC.read_text().splitlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("C17 "))
    end = next(i for i in range(start + 1, len(lines)) if lines[i][:1] in ("=", "C"))
    spec = tmp_path / "specification.rst"
    spec.write_text("\n".join(lines[:start] + lines[end:]) + "\n")
    status, text = check(tmp_path, good_nets(), spec=spec)
    assert status == 1
    assert "rule for C17 but the specification has no such row" in text


def test_missing_section_fails(tmp_path):
    status, text = check(tmp_path, good_nets(), drop_section=True)
    assert status == 1
    assert "no 'detailed_net_timings' section" in text


def test_log_without_pairs_fails(tmp_path):
    status, text = check(tmp_path, good_nets(), log="Info: Program finished normally.\n")
    assert status == 1
    assert "no 'Max delay' lines" in text


def test_probe_report_is_read(probe_run, tmp_path):
    # The flow probe mixes clk_a, clk_bus and pin data into clk_sys registers
    # without synchronizers and has none of the image's crossing instances
    result = run([sys.executable, str(SCRIPT), "--report", str(probe_run / "report.json"),
                  "--log", str(probe_run / "pnr.log"), "--spec", str(SPEC), "--lpf", str(LPF),
                  "--out", str(tmp_path / "crossings.txt")], check=False)
    text = (tmp_path / "crossings.txt").read_text()
    assert result.returncode == 1
    assert "unknown crossing several domains -> clk_sys" in text
    assert "C2 is built but the routed design has no path for it" in text
    assert "not recognised" not in text and "not in the report" not in text
