# ----------------------------------------------------------------------------
# host_map.py  Host address map and register fields
# ----------------------------------------------------------------------------

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

from model.params import PARAMS as P  # noqa: E402

ID_VALUE  = 0x53570104
READY     = 0xA5
NOT_READY = 0x00

# Operation kinds, as in tb/qspi_host.sv
KIND_READ  = 0
KIND_WRITE = 1
KIND_OTHER = 2
KIND_WAIT  = 3

# Triggers, as in tb/qspi_host.sv
ON_TIME    = 0
ON_AFTER   = 1
ON_IRQ     = 2
ON_RELEASE = 3

# SCK rises of a transfer
READ_EDGES   = 26
WRITE_EDGES  = 22
ADDRESS_EDGE = 14

# ============================================================================
# Registers
# ============================================================================
REGISTERS = {
    "ID":                 0x00,
    "STATUS":             0x04,
    "CONTROL":            0x08,
    "SOFT_RESET":         0x0C,
    "SLOT_COUNT":         0x10,
    "HOST_SWEEP":         0x14,
    "IRQ_STATUS":         0x18,
    "IRQ_MASK":           0x1C,
    "SWEEPS_ABORTED":     0x20,
    "FRAMES_EXTRA":       0x24,
    "FRAMES_DROPPED":     0x28,
    "RECORDS_LOST":       0x2C,
    "RECORDS_UNMATCHED":  0x30,
    "SWEEPS_OVERWRITTEN": 0x34,
    "DETECTIONS_A":       0x38,
    "DETECTIONS_B":       0x3C,
    "EXTRA_A":            0x40,
    "EXTRA_B":            0x44,
    "UNASSIGNED_A":       0x48,
    "UNASSIGNED_B":       0x4C,
    "WINDOW_OVERFLOW_A":  0x50,
    "WINDOW_OVERFLOW_B":  0x54,
    "RECORD_DROP_A":      0x58,
    "RECORD_DROP_B":      0x5C,
    "UNSTAMPED":          0x60,
    "RESTARTS":           0x64,
    "SLIPS_B":            0x68,
    "ECC_CORRECTED":      0x6C,
    "ECC_UNCORRECTABLE":  0x70,
    "WRITES_REFUSED":     0x74,
    "BUS_RESETS":         0x78,
    "CLOCK_LOSSES":       0x7C,
    "ECC_INJECT":         0x80,
    "CLOCK_EDGES":        0x84,
    "SNIPPETS_CUT":       0x88,
}
NAMES = {address: name for name, address in REGISTERS.items()}

# Owning clock domain of each register
DOMAIN = {name: "sys" for name in REGISTERS}
DOMAIN.update({name: "bus" for name in ("ID", "STATUS", "CONTROL", "SOFT_RESET", "IRQ_STATUS",
                                         "IRQ_MASK", "ECC_CORRECTED", "ECC_UNCORRECTABLE",
                                         "WRITES_REFUSED")})
DOMAIN.update({name: "a" for name in ("DETECTIONS_A", "DETECTIONS_B", "EXTRA_A", "EXTRA_B",
                                       "UNASSIGNED_A", "UNASSIGNED_B", "WINDOW_OVERFLOW_A",
                                       "WINDOW_OVERFLOW_B", "RECORD_DROP_A", "RECORD_DROP_B",
                                       "UNSTAMPED", "SLIPS_B", "SNIPPETS_CUT")})

# Counters are 16 bits wide and read zero above
COUNTERS = [name for name, address in REGISTERS.items() if 0x20 <= address <= 0x7C]

# Bits that read zero in the other registers
ZERO_BITS = {"SLOT_COUNT": 0xFFFFFF00, "IRQ_STATUS": 0xFFFFFFF0, "IRQ_MASK": 0xFFFFFFF0,
             "SOFT_RESET": 0xFFFFFFF8, "ECC_INJECT": 0x7FFC0000, "CLOCK_EDGES": 0xFFFF0000,
             "HOST_SWEEP": 0x000000FC, "STATUS": 0xFFFC0000}

RESERVED_FIRST = 0x8C
RESERVED_LAST  = 0xFC

STATUS_BITS = ["ready_sys", "ready_a", "ready_b", "live_a", "live_b", "calibrated_a",
               "calibrated_b", "cal_error_a", "cal_error_b", "loss_a", "loss_b", "host_buffer",
               "host_holds", "handover", "sweep_active", "abort_flag", "cal_fallback_a",
               "cal_fallback_b"]

CONTROL_RELEASE     = 1 << 0
CONTROL_CALIBRATE_A = 1 << 1
CONTROL_CALIBRATE_B = 1 << 2
CONTROL_CLEAR_LOSS  = 1 << 3

IRQ_PUBLISH = 1 << 0
IRQ_LOSS_A  = 1 << 1
IRQ_ECC     = 1 << 3

# ============================================================================
# Regions
# ============================================================================
REGISTER_BYTES = 0x100
ENTRY_BYTES    = 32
SNIPPET_BYTES  = 384
TABLE_BASE     = REGISTER_BYTES
SNIPPET_A_BASE = TABLE_BASE + ENTRY_BYTES * P.SLOTS_MAX
SNIPPET_B_BASE = SNIPPET_A_BASE + SNIPPET_BYTES * P.SLOTS_MAX
SWEEP_BYTES    = SNIPPET_B_BASE + SNIPPET_BYTES * P.SLOTS_MAX
LANE_BYTES     = 4
CAL_A_BASE     = SWEEP_BYTES
CAL_B_BASE     = CAL_A_BASE + 16 * LANE_BYTES
MAP_END        = CAL_B_BASE + 16 * LANE_BYTES
ADDRESS_MASK   = 0xFFFFFF


REGIONS = (("table", TABLE_BASE, ENTRY_BYTES), ("snippet_a", SNIPPET_A_BASE, SNIPPET_BYTES),
           ("snippet_b", SNIPPET_B_BASE, SNIPPET_BYTES), ("cal_a", CAL_A_BASE, LANE_BYTES),
           ("cal_b", CAL_B_BASE, LANE_BYTES))


def address_of(value):
    # An integer, a register name, MAP_END, {"table" | "snippet_a" |
    # "snippet_b": slot, "offset": n}, where slot "last" is SLOTS_MAX - 1, or
    # {"cal_a" | "cal_b": lane}
    if isinstance(value, int):
        return value
    if isinstance(value, str):
        if value in REGISTERS:
            return REGISTERS[value]
        if value == "MAP_END":
            return MAP_END
        return int(value, 0)
    for region, base, size in REGIONS:
        if region in value:
            slot = P.SLOTS_MAX - 1 if value[region] == "last" else value[region]
            return base + size * slot + value.get("offset", 0)
    raise ValueError(f"unknown address {value}")


def transfer_edges(kind, count, cut=-1):
    if kind == KIND_READ:
        edges = READ_EDGES + 2 * count
    elif kind == KIND_WRITE:
        edges = WRITE_EDGES + count
    else:
        edges = ADDRESS_EDGE + count
    if 0 <= cut < edges:
        edges = cut
    return edges
