#!/usr/bin/env python3
import argparse
import os
import random
import sys

from channel import flush, level_runs, transmit
from lone_merge import build_stream, far_branch
from sova_model import detect, spine

PAIRS = 4
WINDOW = 20
FLUSH = 100
UNDECIDED = (1 << 51) - 1
SWITCH_FIRST = 150
SWITCH_LAST = 173


# FILE FORMATS

def field(value, width):
    return value & ((1 << width) - 1)


def output_word(decision, output):
    if decision is None:
        return UNDECIDED
    word = 0
    for bit in range(4):
        word |= field(output.llr[bit], 5) << (5 * bit)
        word |= field(decision.llr[bit], 6) << (26 + 6 * bit)
    word |= output.hard << 20
    word |= output.valid << 24
    word |= output.frame << 25
    word |= decision.revised << 50
    return word


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def write_config(path, taps, scales):
    lines = []
    for p in range(PAIRS):
        word = field(taps[p][2], 8) << 16 | field(taps[p][1], 8) << 8 | field(taps[p][0], 8)
        lines.append(f"{word:08x}")
        lines.append(f"{scales[p]:08x}")
    write_lines(path, lines)


def write_inputs(folder, streams):
    for p, slots in enumerate(streams):
        write_lines(os.path.join(folder, f"in_p{p}.mem"),
                    [f"{frame << 11 | valid << 10 | field(data, 10):03x}" for data, valid, frame in slots])


def write_outputs(folder, streams, results):
    counts = []
    for p, (det, dec, errors, saturations) in enumerate(results):
        for t, (data, valid, frame) in enumerate(streams[p]):
            if valid and det[t] is None:
                raise ValueError(f"{folder}: valid slot {t} of pair {p} is not decided")
        write_lines(os.path.join(folder, f"out_p{p}.mem"),
                    [f"{output_word(decision, output):013x}" for decision, output in zip(det, dec)])
        counts += [f"{errors:08x}", f"{saturations:08x}"]
    write_lines(os.path.join(folder, "counts.mem"), counts)


def write_meta(folder, entries):
    write_lines(os.path.join(folder, "meta.txt"), [f"{key}={value}" for key, value in entries])


def taps_text(taps):
    return " ".join(f"{a},{b},{c}" for a, b, c in taps)


def scales_text(scales):
    return " ".join(str(scale) for scale in scales)


# DETECTION

def detect_pairs(streams, taps, scales, tap_switch=None, scale_switch=None):
    results = []
    for p, slots in enumerate(streams):
        pair_switch = None if tap_switch is None else (tap_switch[0], tap_switch[1][p])
        det = detect(slots, taps[p], WINDOW, pair_switch)[3]
        pair_scale = None if scale_switch is None else (scale_switch[0], scale_switch[1][p])
        dec, errors, saturations = spine(det, scales[p], pair_scale)
        results.append((det, dec, errors, saturations))
    return results


def build(folder, streams, taps, scales, meta, tap_switch=None, scale_switch=None):
    os.makedirs(folder, exist_ok=True)
    write_inputs(folder, streams)
    write_config(os.path.join(folder, "config.mem"), taps, scales)
    write_outputs(folder, streams, detect_pairs(streams, taps, scales, tap_switch, scale_switch))
    write_meta(folder, meta)


def base_meta(streams, seed, taps, scales, description):
    return [
        ("slots", len(streams[0])),
        ("valid_slots", " ".join(str(sum(valid for data, valid, frame in slots)) for slots in streams)),
        ("U", WINDOW),
        ("seed", seed),
        ("taps", taps_text(taps)),
        ("scales", scales_text(scales)),
        ("description", description),
        ("generator", "model/gen_vectors.py"),
    ]


# CASES

def case_workload(root):
    seed = 100
    taps = [(30, -12, 5), (-25, 18, -9), (40, 7, -14), (-8, -20, 11)]
    scales = [16, 12, 8, 24]
    sigmas = [2.0, 2.5, 3.0, 1.5]
    streams = []
    for p in range(PAIRS):
        bursts = [(400 + 700 * p, 120, 9.0), (2200, 60, 7.0)]
        slots, _ = transmit(2900, taps[p], sigmas[p], seed + p, frame_period=64, bursts=bursts)
        streams.append(flush(slots, FLUSH))
    build(os.path.join(root, "workload"), streams, taps, scales,
          base_meta(streams, seed, taps, scales,
                    "every slot valid on every pair, frame marker every 64 symbols, noise bursts"))


def case_gaps(root):
    seed = 200
    taps = [(22, -10, 6), (-31, 9, 4), (12, 15, -7), (35, -18, 9)]
    scales = [16, 16, 10, 20]
    streams = []
    for p in range(PAIRS):
        slots, _ = transmit(700, taps[p], 3.0, seed + p, valid_ratio=0.8, frame_period=32,
                            bursts=[(250, 100, 9.0)])
        streams.append(flush(slots, FLUSH))
    build(os.path.join(root, "gaps"), streams, taps, scales,
          base_meta(streams, seed, taps, scales,
                    "about 20% invalid slots carrying non-zero data, frame marker every 32 valid symbols"))


def case_saturation(root):
    seed = 300
    taps = [(18, -6, 3), (-14, 11, -5), (26, -9, 8), (-20, 4, 12)]
    scales = [16, 40, 255, 0]
    streams = []
    for p in range(PAIRS):
        slots, _ = transmit(500, taps[p], 3.5, seed + p, frame_period=64, bursts=[(200, 80, 10.0)])
        streams.append(flush(slots, FLUSH))
    build(os.path.join(root, "saturation"), streams, taps, scales,
          base_meta(streams, seed, taps, scales, "scales 16, 40, 255 and 0 on pairs 0 to 3"))


def case_restart(root):
    seed = 400
    taps = [(38, -15, 7), (-27, 12, -10), (15, 20, -6), (-36, -8, 13)]
    scales = [16, 8, 12, 16]
    streams = []
    for p in range(PAIRS):
        slots, _ = transmit(400, taps[p], 2.5, seed + p, frame_period=64, history=True,
                            bursts=[(150, 60, 9.0)])
        streams.append(flush(slots, FLUSH))
    build(os.path.join(root, "restart_sym"), streams, taps, scales,
          base_meta(streams, seed, taps, scales,
                    "traffic after a sym reset in mid-stream, first samples carry interference of earlier symbols"))


def case_defaults(root):
    seed = 500
    taps = [(0, 0, 0)] * PAIRS
    scales = [16] * PAIRS
    streams = []
    for p in range(PAIRS):
        slots, _ = transmit(300, taps[p], 2.5, seed + p, frame_period=64, bursts=[(120, 60, 8.0)])
        streams.append(flush(slots, FLUSH))
    build(os.path.join(root, "defaults"), streams, taps, scales,
          base_meta(streams, seed, taps, scales, "power-up configuration without a commit"))


def case_window_edge(root):
    seeds = (233, 241, 243, 255)
    scales = [16] * PAIRS
    streams = []
    taps = []
    for seed in seeds:
        slots, pair_taps = level_runs(240, seed)
        streams.append(flush(slots, FLUSH))
        taps.append(tuple(pair_taps))
    meta = base_meta(streams, " ".join(str(seed) for seed in seeds), taps, scales,
                     "strong taps and runs of samples near one level, where a competing path "
                     "reaches the edge of the update window")
    build(os.path.join(root, "window_edge"), streams, taps, scales, meta)


# Segments of uniform samples over a wide or the full range revise several hundred decisions and reach every
# region of the slicer. Segments of noisy symbols lie between them.
def random_segments(count, taps, seed):
    rng = random.Random(seed)
    slots = []
    while len(slots) < count:
        length = rng.randint(40, 240)
        kind = rng.choice(("wide", "wide", "wide", "full", "symbols"))
        if kind == "symbols":
            segment, _ = transmit(length, taps, 6.0, rng.randrange(1 << 30), valid_ratio=0.9, frame_period=0)
        else:
            limit = 512 if kind == "full" else 200
            segment = [(rng.randint(-limit, limit - 1), int(rng.random() < 0.9), 0) for _ in range(length)]
        for data, valid, frame in segment:
            slots.append((data, valid, int(valid and rng.random() < 0.125)))
    return slots[:count]


def case_stress(root):
    seed = 800
    taps = [(127, -128, 100), (-60, 50, -40), (30, -20, 12), (-128, 127, -128)]
    scales = [8] * PAIRS
    streams = [flush(random_segments(3000, taps[p], seed + p), FLUSH) for p in range(PAIRS)]
    build(os.path.join(root, "stress"), streams, taps, scales,
          base_meta(streams, seed, taps, scales,
                    "uniform samples over a wide and the full range between noisy symbols, extreme taps, "
                    "about 10% invalid slots, scale 8 so that every reliability is seen"))


def case_reliability_edge(root):
    # Taps near -1 or two taps summing to about -1 leave a shifted copy of the sent sequence almost as
    # likely as the sequence itself, so competing paths stay apart for the whole update window. Each pair
    # joins such streams, with seeds at which the window edge sets some reliabilities.
    parts = [
        ((-100, 0, 0), [(30, 4.0, 1.0), (14, 1.0, 1.0), (86, 1.0, 0.95)]),
        ((-64, -64, 0), [(51, 2.0, 1.0), (52, 2.0, 1.0), (53, 4.0, 0.95)]),
        ((-128, 0, 0), [(64, 6.0, 1.0), (65, 2.0, 1.0), (66, 4.0, 0.95)]),
        ((-128, 20, -10), [(71, 4.0, 1.0), (31, 1.0, 0.95), (72, 2.0, 1.0)]),
    ]
    scales = [8] * PAIRS
    streams = []
    taps = []
    for pair_taps, pieces in parts:
        slots = []
        for seed, sigma, valid_ratio in pieces:
            slots += transmit(1000, pair_taps, sigma, seed, valid_ratio=valid_ratio, frame_period=32)[0]
        streams.append(flush(slots, FLUSH))
        taps.append(pair_taps)
    seeds = " ".join(",".join(str(seed) for seed, sigma, ratio in pieces) for pair_taps, pieces in parts)
    meta = base_meta(streams, seeds, taps, scales,
                     "channels with long competing paths, so that merges at the edge of the update window "
                     "set reliabilities, at scale 8 so that every reliability is seen")
    build(os.path.join(root, "reliability_edge"), streams, taps, scales, meta)


# Each pair's stream is built sample by sample, four rows seven rows apart, so that the top symbol of each row has
# one competing path and its reliability is set by that path's merges alone: either every merge at 15, or the last
# merge that reaches the whole row at exactly 8 and every earlier one at 9 or more. The competitor is in state 0
# in the first two rows and in another state in the last two. Pair 1 instead holds one branch at the slicer's
# lower limit (an error of exactly -64) from state 3 into state 2 that only just loses, on the best path, and
# invalid slots after it. Seeds were found with lone_merge.py --search and by trial.
def case_lone_merge(root):
    taps = [(109, 63, 8), (-29, 55, 111), (103, 110, 103), (114, 9, 51)]
    others = [1, None, 3, 1]
    scales = [8] * PAIRS
    streams = []
    for p in range(PAIRS):
        if others[p] is None:
            samples = far_branch([], taps[p], 24, 3, 2, 2, WINDOW, 101)
        else:
            segments = [("edge", 0, 1), ("top", 0, 1), ("edge", others[p], 1), ("top", others[p], 1)]
            samples = build_stream(taps[p], segments, WINDOW)
        slots = [(y, 1, int(k % 64 == 0)) for k, y in enumerate(samples)]
        streams.append(slots)
    length = max(len(slots) for slots in streams)
    streams = [flush(slots, length - len(slots) + FLUSH) for slots in streams]
    meta = base_meta(streams, "1 101", taps, scales,
                     "rows whose top symbol has one competing path, with every merge at 15, or with the last merge "
                     "reaching the whole row at exactly 8 and earlier ones above it; on pair 1 a branch at an error "
                     "of -64 that only just loses on the best path; scale 8")
    build(os.path.join(root, "lone_merge"), streams, taps, scales, meta)


# A held block of the stored lines stands for many slots: the bench plays lines first to first + length - 1
# repeats more times before it goes on. Every pair sees one noise-free level with zero taps, so the outputs
# repeat with the samples, and every valid symbol saturates at these scales. The saturation counters pass
# 65,535 and carry into their third byte.
def held_line(slot, first, length, repeats):
    if slot < first + length:
        return slot
    if slot < first + length * (repeats + 1):
        return first + (slot - first) % length
    return slot - length * repeats


def case_counter_carry(root):
    folder = os.path.join(root, "counter_carry")
    taps = [(0, 0, 0)] * PAIRS
    scales = [255, 40, 16, 9]
    level = 8 * (2 * 9 - 15)
    first, length, repeats = 120, 8, 8200
    stored = flush([(level, 1, 0)] * 228, FLUSH)
    played = stored[:first + length] + stored[first:first + length] * repeats + stored[first + length:]
    det = detect(played, taps[0], WINDOW)[3]

    os.makedirs(folder, exist_ok=True)
    write_inputs(folder, [stored] * PAIRS)
    write_config(os.path.join(folder, "config.mem"), taps, scales)
    counts = []
    for p in range(PAIRS):
        dec, errors, saturations = spine(det, scales[p])
        words = [output_word(decision, output) for decision, output in zip(det, dec)]
        lines = [None] * len(stored)
        for slot, word in enumerate(words):
            line = held_line(slot, first, length, repeats)
            if lines[line] is None:
                lines[line] = word
            elif lines[line] != word:
                raise ValueError(f"{folder}: pair {p} slot {slot} differs from the first slot of line {line}")
            if played[slot][1] and det[slot] is None:
                raise ValueError(f"{folder}: valid slot {slot} is not decided")
        write_lines(os.path.join(folder, f"out_p{p}.mem"), [f"{word:013x}" for word in lines])
        counts += [f"{errors:08x}", f"{saturations:08x}"]
    write_lines(os.path.join(folder, "counts.mem"), counts)
    write_lines(os.path.join(folder, "hold.mem"), [f"{first:08x}", f"{length:08x}", f"{repeats:08x}"])

    streams = [played] * PAIRS
    meta = base_meta(streams, "none", taps, scales,
                     f"one noise-free level with zero taps for {len(played):,} slots, stored as {len(stored)} lines "
                     f"with a block of {length} played {repeats + 1:,} times, so that every saturation counter "
                     f"carries into its third byte")
    meta += [("hold_first", first), ("hold_length", length), ("hold_repeats", repeats)]
    write_meta(folder, meta)


def switch_inputs(folder, streams, taps_a, scales_a, taps_b, scales_b):
    os.makedirs(folder, exist_ok=True)
    write_inputs(folder, streams)
    write_config(os.path.join(folder, "config_a.mem"), taps_a, scales_a)
    write_config(os.path.join(folder, "config_b.mem"), taps_b, scales_b)


def case_tap_switch(root):
    seed = 600
    folder = os.path.join(root, "tap_switch")
    taps_a = [(20, -8, 4), (-18, 10, -6), (32, -12, 9), (-10, 16, -3)]
    taps_b = [(-22, 14, -7), (30, -5, 11), (-12, 20, -9), (36, -14, 6)]
    scales = [16, 16, 16, 16]
    channel_switch = 162
    streams = []
    for p in range(PAIRS):
        slots, _ = transmit(300, taps_a[p], 2.5, seed + p, frame_period=64,
                            tap_switch=(channel_switch, taps_b[p]), bursts=[(200, 60, 9.0)])
        streams.append(flush(slots, FLUSH))
    switch_inputs(folder, streams, taps_a, scales, taps_b, scales)

    for k in range(SWITCH_FIRST, SWITCH_LAST + 1):
        variant = os.path.join(folder, f"k{k}")
        os.makedirs(variant, exist_ok=True)
        write_outputs(variant, streams, detect_pairs(streams, taps_a, scales, tap_switch=(k, taps_b)))

    meta = base_meta(streams, seed, taps_a, scales,
                     "taps of every pair change from set A to set B at symbol K, one output folder per K")
    meta += [("taps_b", taps_text(taps_b)), ("k_first", SWITCH_FIRST), ("k_last", SWITCH_LAST),
             ("channel_switch", channel_switch)]
    write_meta(folder, meta)


def case_scale_switch(root):
    seed = 700
    folder = os.path.join(root, "scale_switch")
    taps = [(24, -9, 5), (-16, 13, -4), (10, -20, 7), (-33, 6, 10)]
    scales_a = [16, 8, 40, 255]
    scales_b = [8, 40, 255, 16]
    streams = []
    for p in range(PAIRS):
        slots, _ = transmit(300, taps[p], 3.0, seed + p, frame_period=64, bursts=[(140, 60, 9.0)])
        streams.append(flush(slots, FLUSH))
    switch_inputs(folder, streams, taps, scales_a, taps, scales_b)

    det = [detect(slots, taps[p], WINDOW)[3] for p, slots in enumerate(streams)]
    for k in range(SWITCH_FIRST, SWITCH_LAST + 1):
        variant = os.path.join(folder, f"k{k}")
        os.makedirs(variant, exist_ok=True)
        results = []
        for p in range(PAIRS):
            dec, errors, saturations = spine(det[p], scales_a[p], (k, scales_b[p]))
            results.append((det[p], dec, errors, saturations))
        write_outputs(variant, streams, results)

    meta = base_meta(streams, seed, taps, scales_a,
                     "scale of every pair changes from set A to set B at symbol K2, one output folder per K2")
    meta += [("scales_b", scales_text(scales_b)), ("k_first", SWITCH_FIRST), ("k_last", SWITCH_LAST)]
    write_meta(folder, meta)


CASES = {
    "workload": case_workload,
    "gaps": case_gaps,
    "saturation": case_saturation,
    "restart_sym": case_restart,
    "tap_switch": case_tap_switch,
    "scale_switch": case_scale_switch,
    "defaults": case_defaults,
    "window_edge": case_window_edge,
    "reliability_edge": case_reliability_edge,
    "stress": case_stress,
    "lone_merge": case_lone_merge,
    "counter_carry": case_counter_carry,
}


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="Write the testbench's cases.")
    parser.add_argument("--out", default=os.path.join(here, "..", "tests", "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()

    for name in args.cases:
        CASES[name](args.out)
        print(f"wrote {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
