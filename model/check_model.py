#!/usr/bin/env python3
# ============================================================================
# check_model.py  Self-check of the reference model arithmetic and timing
# ============================================================================

import os
import sys
import zlib

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import tucana_mic as mic

LATENCY = 48

failures = []


def expect(name, got, want):
    if got != want:
        failures.append("%s: got %r, want %r" % (name, got, want))


# ----------------------------------------------------------------------------
# Hand-computed arithmetic
# ----------------------------------------------------------------------------

def check_arithmetic():
    # Mean: 16*S/N rounded half up, floor toward minus infinity, sat16
    mean_cases = [
        ((1, 32),            1),
        ((-1, 32),           0),
        ((-3, 32),          -1),
        ((-1, 3),           -5),
        ((-2, 3),          -11),
        ((2, 3),            11),
        ((2047, 1),      32752),
        ((2048, 1),      32767),
        ((4095 * 1024, 1024), 32767),
        ((-4095 * 1024, 1024), -32768),
        ((-2049, 1),    -32768),
    ]
    for (total, count), want in mean_cases:
        expect("mean(%d, %d)" % (total, count), mic.window_mean(total, count), want)

    # Kalman update: (value, rate, S, N, Gv, Gr, enable) -> (value', rate')
    kalman_cases = [
        ((100, -40, 10, 1, 1024, 64, 1),          (114, -24)),
        ((0, 0, 1, 128, 1024, 64, 1),               (0, 0)),
        ((0, -8, 0, 5, 0, 0, 1),                    (0, -8)),
        ((0, -9, 0, 5, 0, 0, 1),                   (-1, -9)),
        ((0, 0, -1, 8, 1024, 0, 1),                 (0, 0)),
        ((0, 0, 1, 8, 1024, 0, 1),                  (1, 0)),
        ((32767, 32767, 2047, 1, 4095, 4095, 1),  (32752, 32527)),
        ((32000, 32767, 2048, 1, 4095, 4095, 1),  (32767, 32767)),
        ((30000, 0, 2048, 1, 4095, 4095, 1),      (32766, 32767)),
        ((-32768, -32768, -2048, 1, 4095, 4095, 1), (-32768, -32768)),
        ((500, 300, 0, 0, 1024, 64, 1),           (500, 300)),
        ((500, 300, 99, 3, 1024, 64, 0),            (0, 0)),
        ((500, 300, 99, 3, 1024, 64, 1, 1),       (500, 300)),
        ((500, 300, 99, 3, 1024, 64, 0, 1),         (0, 0)),
        ((500, 300, 0, 0, 1024, 64, 1, 1),        (500, 300)),
    ]
    for arguments, want in kalman_cases:
        expect("kalman%r" % (arguments,), mic.kalman_update(*arguments), want)

    # Beat rounding at exact halves and the extremes of the difference
    expect("round(-8192)", mic.round_beat(-8192), 0)
    expect("round(8192)", mic.round_beat(8192), 1)
    expect("round(-8193)", mic.round_beat(-8193), -1)
    expect("round(24575)", mic.round_beat(24575), 1)
    expect("round(24576)", mic.round_beat(24576), 2)
    beat = mic.interpolated_beat(-32768, 32767, 1023)
    expect("beat(-32768, 32767, 1023)", beat, 33553408)
    expect("round(full beat)", mic.round_beat(beat), 2048)
    expect("beat(-32768, -32768, 0)", mic.round_beat(mic.interpolated_beat(-32768, -32768, 0)), -2048)
    expect("correct(-2048, full beat)", mic.correct_scalar(-2048, beat, 1), -2048)
    expect("correct(2047, -full)", mic.correct_scalar(2047, -beat, 1), 2047)
    expect("correct disabled", mic.correct_scalar(2047, -beat, 0), 2047)
    expect("correct(100, 24576)", mic.correct_scalar(100, 24576, 1), 98)

    # Slicing counts thresholds reached, in any order
    expect("slice ordered", mic.slice_scalar(0, (-1024, 0, 1024)), 2)
    expect("slice low", mic.slice_scalar(-2048, (-1024, 0, 1024)), 0)
    expect("slice unordered", mic.slice_scalar(500, (1000, -1000, 0)), 2)

    # Interpolation point lanes for every accepted point count
    groups = {8: [0, 1, 2, 3, 4, 5, 6, 7], 2: [0, 0, 0, 0, 4, 4, 4, 4],
              3: [0, 0, 0, 3, 3, 3, 6, 6], 5: [0, 0, 2, 2, 4, 5, 5, 7],
              4: [0, 0, 2, 2, 4, 4, 6, 6]}
    for points, want in groups.items():
        expect("lanes(P=%d)" % points, [mic.point_lane(lane, points) for lane in range(8)], want)

    # Output word layout of the CRC
    data = np.zeros(mic.LANES, dtype=np.int64)
    decisions = np.zeros(mic.LANES, dtype=np.int64)
    data[0], data[63], decisions[0], decisions[63] = 0x123, -1, 2, 3
    raw = bytearray(113)
    raw[0], raw[1] = 0x23, 0x01
    raw[94], raw[95] = 0xF0, 0xFF
    raw[96], raw[111], raw[112] = 0x02, 0xC0, 0x01
    expect("crc layout", mic.output_crc(1, data, decisions), zlib.crc32(bytes(raw)))


# ----------------------------------------------------------------------------
# Window-level reference against the cycle model, for runs without a reset
# ----------------------------------------------------------------------------

def segments(lines):
    # Each release of rst_n starts a segment that ends at the reset edge of the next fall
    result = []
    for edge in range(len(lines)):
        rising  = lines[edge][1] == 1 and (edge == 0 or lines[edge - 1][1] == 0)
        falling = lines[edge][1] == 0 and edge > 0 and lines[edge - 1][1] == 1
        if rising:
            result.append([edge + 5, len(lines)])
        if falling and result:
            result[-1][1] = edge + 3
    return result


def reference_outputs(sim, stimulus, points):
    lines   = sim.core_lines
    applies = {event[1]: event[2] for event in sim.core.events if event[0] == "apply"}
    lane_position = np.array([8 * (lane // 8) + mic.point_lane(lane % 8, points) for lane in range(64)])
    expected  = {}
    estimates = {}
    for first, reset_edge in segments(lines):
        config   = mic.DEFAULT_SET
        value    = [0, 0, 0, 0]
        rate     = [0, 0, 0, 0]
        previous = [0, 0, 0, 0]
        window   = 0
        while first + 16 * window + 15 < min(reset_edge, len(lines)):
            start = first + 16 * window
            config = applies.get(start, config)
            sums, counts = [0] * 4, [0] * 4
            for position in range(16):
                edge = start + position
                if not lines[edge][0]:
                    continue
                for x in stimulus[edge % 2048]:
                    decision = mic.slice_scalar(int(x), config.thresholds)
                    sums[decision]   += int(x) - config.levels[decision]
                    counts[decision] += 1
            current = []
            for level in range(4):
                # HOLD with the enable set keeps every level
                if not (config.enable and config.hold):
                    value[level], rate[level] = mic.kalman_update(value[level], rate[level], sums[level],
                                                                  counts[level], config.gain_value,
                                                                  config.gain_rate, config.enable)
                current.append(value[level])
            estimates[start + 15 + 22] = tuple(current)
            for position in range(16):
                edge = start + position
                if not lines[edge][0] or edge + LATENCY > min(reset_edge, len(lines) - 1):
                    continue
                data = np.zeros(64, dtype=np.int64)
                decisions = np.zeros(64, dtype=np.int64)
                for lane in range(64):
                    x = int(stimulus[edge % 2048][lane])
                    chosen = mic.slice_scalar(x, config.thresholds)
                    beat = mic.interpolated_beat(previous[chosen], current[chosen],
                                                 64 * position + int(lane_position[lane]))
                    y = mic.correct_scalar(x, beat, config.enable)
                    data[lane], decisions[lane] = y, mic.slice_scalar(y, config.thresholds)
                expected[edge + LATENCY] = mic.output_crc(1, data, decisions)
            previous = current
            window += 1
    return expected, estimates


def check_handshakes(name, sim):
    # Undisturbed commit and snapshot transfers against the handshake timing
    lines = sim.core_lines
    spans = segments(lines)
    resets = [event for event in sim.apb_lines if "presetn 0" in event[2]]
    checked = 0
    for item in sim.transfers:
        if item.lost or not item.write or item.offset not in (mic.COMMIT, mic.SNAPSHOT) or item.error:
            continue
        if len(spans) != 1 or len(resets) != 1:
            continue
        first = spans[0][0]
        time  = mic.TucanaMic.pclk_edge_time(item.start)
        seen  = (time - mic.CLK_FIRST) // mic.CLK_PERIOD + 2
        if item.offset == mic.COMMIT:
            act = seen + 2
            while (act - first) % 16:
                act += 1
            acknowledge = act + 48
        else:
            acknowledge = seen + 1
            while (acknowledge - first - 37) % 16:
                acknowledge += 1
        ack_time  = mic.TucanaMic.clk_edge_time(acknowledge)
        ack_sync2 = (ack_time - mic.PCLK_FIRST) // mic.PCLK_PERIOD + 2
        expect("%s transfer at %d" % (name, item.start), item.end, ack_sync2 + 2)
        checked += 1
    return checked


def check_reference(name, sim, stimulus, points):
    expected, estimates = reference_outputs(sim, stimulus, points)
    checked = 0
    masks = sim.core_text()
    for edge in range(len(sim.core_lines)):
        if masks[edge].split()[2] == "0":
            continue
        want = expected.get(edge, mic.IDLE_CRC)
        got  = sim.core_lines[edge][2]
        if got != want:
            failures.append("%s: output before clk edge %d differs from the reference" % (name, edge))
            return
        checked += 1
    for event in sim.core.events:
        if event[0] == "snapshot":
            expect("%s snapshot at %d" % (name, event[1]), event[2], estimates.get(event[1]))
    handshakes = check_handshakes(name, sim)
    print("%-12s %5d output words, %2d snapshots and %2d handshakes match the reference"
          % (name, checked, sum(1 for event in sim.core.events if event[0] == "snapshot"), handshakes))


def main():
    check_arithmetic()
    stimulus = gen_cases.make_stimulus()
    builders = {
        "workload":   gen_cases.run_workload,
        "pattern":    gen_cases.run_pattern,
        "commit":     gen_cases.run_commit,
        "levels":     gen_cases.run_levels,
        "core_reset": gen_cases.run_core_reset,
        "apb_reset":  gen_cases.run_apb_reset,
        "both_reset": gen_cases.run_both_reset,
        "hold_phase":    gen_cases.run_hold_phase,
        "hold_long":     gen_cases.run_hold_long,
        "hold_register": gen_cases.run_hold_register,
        "enable_all":    gen_cases.run_enable_all,
        "hold_resets":   gen_cases.run_hold_resets,
    }
    for points in (8, 3):
        gen_cases.INTERP_POINTS = points
        sim = gen_cases.run_workload(stimulus, np.random.default_rng(1))
        check_reference("workload/P%d" % points, sim, stimulus, points)
    gen_cases.INTERP_POINTS = 8
    for index, name in enumerate((gen_cases.RUNS + gen_cases.HOLD_RUNS)[1:]):
        sim = builders[name](stimulus, np.random.default_rng(gen_cases.SEED + index + 1))
        check_reference(name, sim, stimulus, 8)
    if failures:
        for failure in failures:
            print("FAIL " + failure)
        sys.exit(1)
    print("PASS model arithmetic and timing")


if __name__ == "__main__":
    main()
