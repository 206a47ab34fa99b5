#!/usr/bin/env python3
import random
import sys

from channel import level_runs, random_taps, transmit
from sova_model import ROW, SEARCH, detect

WINDOWS = (12, 16, 24)
BLOCKS = 40
BLOCK_SLOTS = 160

# Seeds of level-run streams in which a competing path reaches the edge of
# the window at every U checked. They were found with --search.
EDGE_SEEDS = (148, 233, 241, 243, 255)
EDGE_SLOTS = 240


# REFERENCE TRELLIS

def trellis(samples, taps):
    """Own forward pass with unbounded metrics that keeps every candidate."""
    metric = [0, 0, 0, 0]
    history = [(s, 0, 0) for s in range(4)]
    steps = []
    for y in samples:
        step = []
        new_metric = []
        new_history = []
        for s in range(4):
            candidates = []
            for q in range(4):
                past = [2 * n - 15 for n in history[q]]
                r = y - sum((tap * a) // 16 for tap, a in zip(taps, past))
                base = 16 * s - 120
                p = min(max((r - base + 32) // 64, 0), 3)
                e = min(abs(r - base - 64 * p), 63)
                candidates.append((metric[q] + (e * e >> 5), 4 * p + s))
            winner = min(range(4), key=lambda q: (candidates[q][0], q))
            step.append((winner, candidates))
            new_metric.append(candidates[winner][0])
            new_history.append((candidates[winner][1], history[winner][0], history[winner][1]))
        steps.append(step)
        metric = new_metric
        history = new_history
    return steps, metric


def symbol(steps, t, s):
    winner, candidates = steps[t][s]
    return candidates[winner][1]


def trace(steps, state, top, bottom):
    path = {top: state}
    for t in range(top, bottom, -1):
        path[t - 1] = steps[t][path[t]][0]
    return path


def reference_rows(steps, metrics_at, window, count):
    """Decisions of every row decided in the block, with the reliabilities
    found when each loser is followed with its own difference (own), and
    when all losers are followed with the runner-up's difference over the
    window and over windows one shorter and one longer (joint, narrow, wide).
    """
    decided = {}
    row = 0
    while ROW * row + SEARCH + ROW - 1 + window < count:
        start = ROW * row
        top = start + SEARCH + ROW - 1 + window
        best = min(range(4), key=lambda s: (metrics_at[top][s], s))
        path = trace(steps, best, top, start)

        for t in range(start, start + ROW):
            rel = {name: [15, 15, 15, 15] for name in ("own", "joint", "narrow", "wide")}
            decided[t] = (symbol(steps, t, path[t]), rel)

        for m in range(start + 1, start + ROW + window + 1):
            winner, candidates = steps[m][path[m]]
            losers = [q for q in range(4) if q != winner]
            quantized = {q: min((candidates[q][0] - candidates[winner][0]) // 2, 15) for q in losers}
            runner = min(quantized.values())
            for loser in losers:
                state = loser
                for t in range(m - 1, max(start, m - window - 1) - 1, -1):
                    if t < start + ROW:
                        n, rel = decided[t]
                        disputed = symbol(steps, t, state) ^ n
                        depth = m - t
                        for bit in range(4):
                            if not disputed >> bit & 1:
                                continue
                            if depth <= window:
                                rel["own"][bit] = min(rel["own"][bit], quantized[loser])
                                rel["joint"][bit] = min(rel["joint"][bit], runner)
                            if depth < window:
                                rel["narrow"][bit] = min(rel["narrow"][bit], runner)
                            rel["wide"][bit] = min(rel["wide"][bit], runner)
                    state = steps[t][state][0]
        row += 1
    return decided


def metrics_by_time(steps):
    return [[step[s][1][step[s][0]][0] for s in range(4)] for step in steps]


# ONE BLOCK

def ordinary_block(seed):
    rng = random.Random(seed)
    taps = random_taps(rng)
    sigma = rng.choice((2.0, 4.0, 6.0))
    valid_ratio = rng.choice((1.0, 0.85))
    slots, _ = transmit(BLOCK_SLOTS, taps, sigma, seed, valid_ratio=valid_ratio, frame_period=0)
    return slots, taps


def window_edge(slots, taps, window):
    samples = [data if valid else 0 for data, valid, frame in slots]
    steps, _ = trellis(samples, taps)
    reference = reference_rows(steps, metrics_by_time(steps), window, len(slots))
    narrow = sum(rel["narrow"][bit] != rel["joint"][bit] for n, rel in reference.values() for bit in range(4))
    wide = sum(rel["wide"][bit] != rel["joint"][bit] for n, rel in reference.values() for bit in range(4))
    return narrow, wide


def check_block(seed, slots, taps, window, failures):
    samples = [data if valid else 0 for data, valid, frame in slots]
    steps, _ = trellis(samples, taps)
    reference = reference_rows(steps, metrics_by_time(steps), window, len(slots))

    records, best, tentative, det = detect(slots, taps, window)
    weak = detect(slots, taps, window, first_merge_offset=ROW)[3]

    # records of both passes agree
    for t, step in enumerate(steps):
        for s in range(4):
            winner, candidates = step[s]
            ordered = sorted(range(4), key=lambda q: (candidates[q][0], q))
            runner = ordered[1]
            diff = min((candidates[runner][0] - candidates[winner][0]) // 2, 15)
            own = (winner, candidates[winner][1] >> 2, diff)
            if tuple(records[t][s]) != own:
                failures.append(f"seed {seed} U {window}: record of state {s} at {t} is {tuple(records[t][s])}, reference {own}")
                return {}

    tally = {"compared": 0, "lower": 0, "weak": 0, "narrow": 0, "wide": 0}
    for t, (n, rel) in reference.items():
        if det[t] is None or det[t].symbol != n:
            failures.append(f"seed {seed} U {window}: decision at {t} differs from the reference")
            continue
        for bit in range(4):
            model = det[t].rel[bit]
            tally["compared"] += 1
            if model > rel["own"][bit]:
                failures.append(f"seed {seed} U {window}: rel {model} above reference {rel['own'][bit]} at symbol {t} bit {bit}")
            elif model < rel["own"][bit]:
                tally["lower"] += 1
            if model != rel["joint"][bit]:
                failures.append(f"seed {seed} U {window}: rel {model} differs from the joint reference {rel['joint'][bit]} at symbol {t} bit {bit}")
            tally["weak"] += weak[t].rel[bit] > rel["own"][bit]
            tally["narrow"] += rel["narrow"][bit] != rel["joint"][bit]
            tally["wide"] += rel["wide"][bit] != rel["joint"][bit]
    if len(reference) != sum(1 for decision in det if decision is not None):
        failures.append(f"seed {seed} U {window}: the model decides {sum(1 for d in det if d is not None)} symbols, the reference {len(reference)}")
    return tally


def search(count):
    for seed in range(count):
        slots, taps = level_runs(EDGE_SLOTS, seed)
        found = [window_edge(slots, taps, window) for window in WINDOWS]
        if all(narrow and wide for narrow, wide in found):
            print(seed, taps, found)


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--search":
        search(int(sys.argv[2]))
        return 0

    failures = []
    totals = {}
    for window in WINDOWS:
        total = {"compared": 0, "lower": 0, "weak": 0, "narrow": 0, "wide": 0}
        blocks = [(1000 * window + block,) + ordinary_block(1000 * window + block) for block in range(BLOCKS)]
        blocks += [(seed,) + level_runs(EDGE_SLOTS, seed) for seed in EDGE_SEEDS]
        for seed, slots, taps in blocks:
            tally = check_block(seed, slots, taps, window, failures)
            for key, value in tally.items():
                total[key] += value
        totals[window] = total

        if total["weak"] == 0:
            failures.append(f"U {window}: the detector without merges inside the decided row never exceeds the reference")
        if total["narrow"] == 0 or total["wide"] == 0:
            failures.append(f"U {window}: no block reaches the edge of the window, so a window one symbol off would pass")

    for line in failures[:20]:
        print(line, file=sys.stderr)
    summary = "; ".join(
        f"U={window} {t['compared']} rel, {t['lower']} below own-difference reference, "
        f"weak variant above it {t['weak']}, window edge {t['narrow']}/{t['wide']}"
        for window, t in totals.items())
    status = "FAIL" if failures else "PASS"
    print(f"soft-output check {status}: {summary}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
