# ----------------------------------------------------------------------------
# calibration.py  Calibration result words from the testbench's lane settings
# ----------------------------------------------------------------------------
# The eye of a lane follows from the simulation models alone: a DELAYF tap of
# 25 ps, an IDDRX2F that samples at every forwarded clock edge and reads a
# random bit where a data change lies less than 100 ps before (setup) or
# after (hold) that edge, and the transition zone that tb_top.sv spreads
# around every change of the lane's value. A tap within a few ps of the
# eye's edge can be judged either way, so each verdict of such a tap gives
# a word of its own.

import math

TAP_PS       = 25.0
TAPS         = 128
SETUP_PS     = 100.0
HOLD_PS      = 100.0
EYE_MIN_TAPS = 25
SEL_REF      = 7
SEL_LAST     = 15
EDGE_PS      = 2.0      # DELAYF rounds its input time to 1 ps

# ============================================================================
# Word layout (Sweep Detector Interface, section 4.3)
# ============================================================================
FIELDS = (("tap", 0, 7), ("eye_pass", 7, 1), ("run_start", 8, 7), ("reserved", 15, 1),
          ("run_length", 16, 8), ("delay", 24, 4), ("aligned", 28, 1), ("swept", 29, 1),
          ("align_done", 30, 1), ("done", 31, 1))

EYE_MASK   = 0x00FFFFFF | 1 << 29
ALIGN_MASK = 0x1F << 24 | 1 << 30


def pack(**values):
    word = 0
    for name, shift, width in FIELDS:
        value = int(values.get(name, 0))
        if not 0 <= value < 1 << width:
            raise ValueError(f"{name} {value} does not fit {width} bits")
        word |= value << shift
    return word


def unpack(word):
    return {name: (word >> shift) & ((1 << width) - 1) for name, shift, width in FIELDS}

# ============================================================================
# One lane's tap sweep
# ============================================================================
DOUBTFUL_MAX = 6    # edge taps per lane whose verdicts are enumerated


def tap_phases(skew_ps, period_ps):
    # Data change after the sampling edge before it, for every tap
    return [(skew_ps + TAP_PS * tap) % period_ps for tap in range(TAPS)]


def judge(good):
    # Widest error-free run, the lowest run_start of equal runs, and the tap
    runs = []
    start = None
    for tap, ok in enumerate(list(good) + [False]):
        if ok and start is None:
            start = tap
        elif not ok and start is not None:
            runs.append((start, tap - start))
            start = None
    length = max((run for _, run in runs), default=0)
    widest = [start for start, run in runs if run == length]
    best = widest[0] if length else 0
    return dict(run_start=best, run_length=length, tap=best + length // 2 if length else 0,
                eye_pass=int(length >= EYE_MIN_TAPS), ties=len(widest) if length else 0)


def sweep_lane(skew_ps, zone_ps, period_ps, slack_ps=0.0):
    # The nominal result, and every result that the taps lying so close to
    # the eye's edge that the simulation may judge them either way allow
    low = HOLD_PS + zone_ps / 2.0
    high = period_ps - SETUP_PS - zone_ps / 2.0
    margin = EDGE_PS + slack_ps
    good, doubtful, clearance = [], [], []
    for tap, phase in enumerate(tap_phases(skew_ps, period_ps)):
        good.append(low <= phase <= high)
        distance = min(abs(phase - low), abs(phase - high))
        clearance.append(distance)
        if distance < margin:
            doubtful.append(tap)
    if len(doubtful) > DOUBTFUL_MAX:
        raise ValueError(f"{len(doubtful)} taps lie within {margin:.1f} ps of the eye's edge")

    outcomes = []
    for choice in range(1 << len(doubtful)):
        judged = list(good)
        for bit, tap in enumerate(doubtful):
            judged[tap] = bool(choice >> bit & 1)
        outcome = judge(judged)
        outcome.pop("ties")
        if outcome not in outcomes:
            outcomes.append(outcome)
    result = judge(good)
    problems = []
    if doubtful:
        problems.append(f"taps {doubtful} lie within {margin:.1f} ps of the eye's edge")
    return dict(result, outcomes=outcomes, problems=problems,
                clearance=min(clearance), margin=margin)

# ============================================================================
# Stream
# ============================================================================

def capture_latency(skew_ps, tap, period_ps):
    # Sampling edges from a bit's start at the pins to the edge that takes it
    return math.floor((skew_ps + TAP_PS * tap) / period_ps) + 1


def align(outcome, reference, align_ran, skew_ps, period_ps):
    fields = dict(outcome, delay=SEL_REF, aligned=0, align_done=0)
    if align_ran and outcome["eye_pass"]:
        fields["align_done"] = 1
        delay = SEL_REF + reference - capture_latency(skew_ps, outcome["tap"], period_ps)
        if 0 <= delay <= SEL_LAST:
            fields.update(delay=delay, aligned=1)
    return fields


def word_of(fields):
    return pack(swept=1, done=1, **{key: fields[key] for key in
                                    ("tap", "eye_pass", "run_start", "run_length", "delay",
                                     "aligned", "align_done")})


def stream_results(skews, zones, period_ps, slack_ps=0.0):
    # Expected words at the end of a calibration and the outcome. A lane
    # with edge taps gets every word that their verdicts allow, combined
    # with every outcome of lane 0, which sets the reference of the others.
    lanes = [sweep_lane(skew, zone, period_ps, slack_ps) for skew, zone in zip(skews, zones)]
    reference = capture_latency(skews[0], lanes[0]["tap"], period_ps)
    for k, lane in enumerate(lanes):
        lane.update(align(lane, reference, bool(lanes[0]["eye_pass"]), skews[k], period_ps))
        lane["word"] = word_of(lane)
        lane["words"] = set()

    outcomes = set()
    for first in lanes[0]["outcomes"]:
        reference = capture_latency(skews[0], first["tap"], period_ps)
        verdicts = []
        for k, lane in enumerate(lanes):
            choices = [align(own, reference, bool(first["eye_pass"]), skews[k], period_ps)
                       for own in (lane["outcomes"] if k else [first])]
            lane["words"] |= {word_of(fields) for fields in choices}
            verdicts.append({bool(fields["eye_pass"] and fields["aligned"]) for fields in choices})
        if all(True in verdict for verdict in verdicts):
            outcomes.add(True)
        if any(False in verdict for verdict in verdicts):
            outcomes.add(False)
    for lane in lanes:
        lane["words"] = sorted(lane["words"])
    calibrated = all(lane["eye_pass"] and lane["aligned"] for lane in lanes)
    return dict(lanes=lanes, words=[lane["word"] for lane in lanes],
                word_sets=[lane["words"] for lane in lanes], calibrated=calibrated,
                cal_error=not calibrated, outcome_open=len(outcomes) > 1)

# ============================================================================
# Calibration time
# ============================================================================
# Engine cycles from the start of a calibration to calibrated or cal_error,
# counted state by state: a tap takes 16 settling, DWELL and 1 judging
# cycles, a DELAYF step 3, and a lane is moved back down to its tap.
START_CYCLES  = 10     # idle, 8 of load, finish
SETTLE_CYCLES = 16


def tap_cycles(dwell):
    return SETTLE_CYCLES + dwell + 1


def calibration_cycles(lanes, dwell):
    total = START_CYCLES
    for lane in lanes:
        total += TAPS * tap_cycles(dwell) + 3 * (TAPS - 1) + 3 + 3 * (TAPS - 1 - lane["tap"])
    if not lanes[0]["eye_pass"]:
        return total
    for lane in lanes[1:]:
        trials = 0
        if lane["eye_pass"]:
            trials = lane["delay"] + 1 if lane["aligned"] else SEL_LAST + 1
        total += 3 + trials * tap_cycles(dwell)
    return total


def calibration_bound(dwell):
    # Every lane left at tap 0 and every lane after lane 0 tried at all 16 delays
    lane = TAPS * tap_cycles(dwell) + 2 * 3 * (TAPS - 1) + 3
    return START_CYCLES + 16 * lane + 15 * ((SEL_LAST + 1) * tap_cycles(dwell) + 3)
