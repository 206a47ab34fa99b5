#!/usr/bin/env python3
import argparse
import sys
from collections import namedtuple

STATES = (0, 1, 2, 3)
MODULUS = 512
ROW = 8
SEARCH = 24
COUNT_MAX = 0xFFFFFFFF

Record = namedtuple("Record", "pred point diff")
Decision = namedtuple("Decision", "hard llr revised valid frame symbol rel")
Output = namedtuple("Output", "hard llr valid frame saturated")
Result = namedtuple("Result", "records best tentative det dec errors saturations")


# SYMBOLS AND BRANCH METRICS

def amplitude(n):
    return 2 * n - 15


def tap_term(tap, a):
    return (tap * a) >> 4


def branch(y, taps, survivor, s):
    h0, h1, h2 = survivor
    r = y
    r -= tap_term(taps[0], amplitude(h0))
    r -= tap_term(taps[1], amplitude(h1))
    r -= tap_term(taps[2], amplitude(h2))

    p = 0
    for j in range(3):
        if r >= 64 * j + 16 * s - 88:
            p += 1

    e = r - (64 * p + 16 * s - 120)
    metric = min(abs(e), 63) ** 2 // 32
    return 4 * p + s, metric


# ADD-COMPARE-SELECT

def better(u, v):
    return (u - v) % MODULUS >= 256


def best_index(values, indices):
    best = None
    for q in indices:
        if best is None or better(values[q], values[best]):
            best = q
    return best


def acs(y, taps, metrics, survivors):
    new_metrics = []
    new_survivors = []
    records = []
    for s in STATES:
        symbols = []
        candidates = []
        for q in STATES:
            n, metric = branch(y, taps, survivors[q], s)
            symbols.append(n)
            candidates.append((metrics[q] + metric) % MODULUS)

        w = best_index(candidates, STATES)
        v = best_index(candidates, [q for q in STATES if q != w])
        diff = min(((candidates[v] - candidates[w]) % MODULUS) // 2, 15)

        new_metrics.append(candidates[w])
        new_survivors.append((symbols[w], survivors[w][0], survivors[w][1]))
        records.append(Record(w, symbols[w] >> 2, diff))
    return new_metrics, new_survivors, records


def forward(samples, taps_at):
    metrics = [0, 0, 0, 0]
    survivors = [(s, 0, 0) for s in STATES]
    records = []
    best = []
    tentative = []
    for k, y in enumerate(samples):
        metrics, survivors, step = acs(y, taps_at(k), metrics, survivors)
        b = best_index(metrics, STATES)
        records.append(step)
        best.append(b)
        tentative.append(survivors[b][0])
    return records, best, tentative


# TRACEBACK

def job_top(row, window):
    return ROW * row + SEARCH + ROW - 1 + window


def symbol_at(records, t, q):
    return 4 * records[t][q].point + q


def best_path(records, best, top, bottom):
    path = {top: best[top]}
    for t in range(top, bottom, -1):
        path[t - 1] = records[t][path[t]].pred
    return path


def competitor(records, path, m, bottom):
    states = set(STATES) - {records[m][path[m]].pred}
    sets = {m - 1: states}
    for t in range(m - 1, bottom, -1):
        states = {records[t][q].pred for q in states}
        sets[t - 1] = states
    return sets


def row_reliability(records, path, decisions, window, first_merge):
    start = min(decisions)
    rel = {t: [15, 15, 15, 15] for t in decisions}
    for m in range(first_merge, start + ROW + window):
        difference = records[m][path[m]].diff
        bottom = max(start, m - window)
        sets = competitor(records, path, m, bottom)
        for t in decisions:
            if not t < m <= t + window:
                continue
            for q in sets[t]:
                disputed = symbol_at(records, t, q) ^ decisions[t]
                for bit in range(4):
                    if disputed >> bit & 1:
                        rel[t][bit] = min(rel[t][bit], difference)
    return rel


def decide_row(records, best, row, window, first_merge):
    start = ROW * row
    path = best_path(records, best, job_top(row, window), start)
    decisions = {t: symbol_at(records, t, path[t]) for t in range(start, start + ROW)}
    rel = row_reliability(records, path, decisions, window, first_merge)
    return decisions, rel


# OUTPUTS

def llr(symbol, bit, rel):
    magnitude = 2 * rel + 1
    return magnitude if symbol >> bit & 1 else -magnitude


def scale_llr(value, scale):
    m = abs(value) * scale // 16
    magnitude = min(m, 15)
    return (-magnitude if value < 0 else magnitude), m > 15


def detect(slots, taps, window=16, tap_switch=None, first_merge_offset=1):
    """Detect one pair's slots and return records, best states, tentative
    symbols and the decided outputs (None where not decided in the stream).

    tap_switch is (K, taps) for new taps from symbol K on. first_merge_offset
    moves the lowest merge of every job and is only changed by the soft-output
    check to build a weaker detector.
    """
    samples = [data if valid else 0 for data, valid, frame in slots]

    def taps_at(k):
        if tap_switch is not None and k >= tap_switch[0]:
            return tap_switch[1]
        return taps

    records, best, tentative = forward(samples, taps_at)

    det = [None] * len(slots)
    row = 0
    while job_top(row, window) < len(slots):
        start = ROW * row
        decisions, rel = decide_row(records, best, row, window, start + first_merge_offset)
        for t in range(start, start + ROW):
            n = decisions[t]
            data, valid, frame = slots[t]
            if valid:
                values = tuple(llr(n, bit, rel[t][bit]) for bit in range(4))
                det[t] = Decision(n, values, int(n != tentative[t]), 1, frame, n, rel[t])
            else:
                det[t] = Decision(0, (0, 0, 0, 0), 0, 0, 0, n, rel[t])
        row += 1
    return records, best, tentative, det


# SPINE

def spine(det, scale, scale_switch=None):
    dec = []
    errors = 0
    saturations = 0
    for t, decision in enumerate(det):
        if decision is None:
            dec.append(None)
            continue
        if not decision.valid:
            dec.append(Output(0, (0, 0, 0, 0), 0, 0, 0))
            continue

        active = scale
        if scale_switch is not None and t >= scale_switch[0]:
            active = scale_switch[1]
        scaled = [scale_llr(value, active) for value in decision.llr]
        saturated = int(any(flag for value, flag in scaled))
        dec.append(Output(decision.hard, tuple(value for value, flag in scaled),
                          1, decision.frame, saturated))

        errors = min(errors + decision.revised, COUNT_MAX)
        saturations = min(saturations + saturated, COUNT_MAX)
    return dec, errors, saturations


def run(slots, taps, scale, window=16, tap_switch=None, scale_switch=None):
    records, best, tentative, det = detect(slots, taps, window, tap_switch)
    dec, errors, saturations = spine(det, scale, scale_switch)
    return Result(records, best, tentative, det, dec, errors, saturations)


# RECORD DUMP

def record_word(records, best, tentative, k):
    word = 0
    for s in STATES:
        record = records[k][s]
        word |= (record.diff << 4 | record.point << 2 | record.pred) << (8 * s)
    return word << 6 | best[k] << 4 | tentative[k]


def dump_line(result, slots, k):
    data, valid, frame = slots[k]
    fields = [str(k), str(valid), str(data), "|"]
    for record in result.records[k]:
        fields += [str(record.pred), str(record.point), str(record.diff)]
    fields += ["|", str(result.best[k]), str(result.tentative[k]), "|"]
    decision = result.det[k]
    if decision is None:
        fields += ["-"] * 6
    else:
        fields += [str(decision.hard)] + [str(value) for value in decision.llr]
        fields.append(str(decision.revised))
    return " ".join(fields)


def stimulus_word(data, valid, frame):
    return frame << 11 | valid << 10 | (data & 0x3FF)


def main():
    parser = argparse.ArgumentParser(description="One pair's detector on a random stream.")
    parser.add_argument("--dump", type=int, metavar="N", required=True, help="number of slots")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--window", type=int, default=16, help="update window U")
    parser.add_argument("--records", metavar="FILE", help="write the records in hex, one slot a line")
    parser.add_argument("--stimulus", metavar="FILE", help="write the slots in hex, one slot a line")
    args = parser.parse_args()

    import random
    from channel import random_taps, transmit

    rng = random.Random(args.seed)
    taps = random_taps(rng)
    bursts = [(args.dump // 3, 16, 14.0)]
    slots, symbols = transmit(args.dump, taps, 4.0, args.seed, valid_ratio=0.9, bursts=bursts)
    result = run(slots, taps, 16, args.window)

    if args.records:
        with open(args.records, "w") as handle:
            for k in range(len(slots)):
                handle.write(f"{record_word(result.records, result.best, result.tentative, k):010x}\n")
    if args.stimulus:
        with open(args.stimulus, "w") as handle:
            for slot in slots:
                handle.write(f"{stimulus_word(*slot):03x}\n")

    print(f"# seed {args.seed} taps {taps[0]} {taps[1]} {taps[2]} U {args.window}")
    for k in range(len(slots)):
        print(dump_line(result, slots, k))
    return 0


if __name__ == "__main__":
    sys.exit(main())
