#!/usr/bin/env python3
import random

from sova_model import ROW, STATES, acs, amplitude, best_index, branch, job_top, tap_term

SAMPLES = range(-512, 512)


def step(state, y, taps):
    metrics, survivors = state
    metrics, survivors, records = acs(y, taps, metrics, survivors)
    return (metrics, survivors), records


def replay(samples, taps):
    state = ([0, 0, 0, 0], [(s, 0, 0) for s in STATES])
    for y in samples:
        state, records = step(state, y, taps)
    return state


def lone_merge(samples, taps, row, competitor, last, differences, window, seed, budget=4000, breadth=4):
    """Extend samples so that symbol T = 8 * row + 7 has a single competing path, or return None.

    The competitor leaves the best path in state `competitor` at T and keeps its own survivor up to
    T + last - 1, and merge T + j has a difference that differences(j, d) accepts. At merge T + last every
    state takes the best path's state as predecessor and the merge's set holds no other state at T, so no
    later merge disputes T. The search is depth first, in an order drawn from seed, for at most budget steps.
    """
    rng = random.Random(seed)
    top = ROW * row + 7
    end = job_top(row, window) + 1
    if top - 4 < len(samples):
        raise ValueError("the row starts inside the given samples")
    samples = list(samples)
    while len(samples) < top - 4:
        samples.append(rng.randint(-200, 200))
    count = [0]

    # ancestor[s] is the state at T of the survivor of s
    def search(k, state, path_state, rival, ancestor, chosen):
        count[0] += 1
        if count[0] > budget:
            return None
        if k == end:
            return chosen
        order = list(SAMPLES)
        rng.shuffle(order)
        found = 0
        for y in order:
            new_state, records = step(state, y, taps)
            options = []
            if k < top:
                options = [(None, None, None)]
            elif k == top:
                options = [(b, competitor, list(STATES)) for b in STATES if b != competitor]
            else:
                moved = [ancestor[records[s].pred] for s in STATES]
                if k <= top + last:
                    for b in STATES:
                        if records[b].pred != path_state or not differences(k - top, records[b].diff):
                            continue
                        if k < top + last:
                            options += [(b, q, moved) for q in STATES if q != b and records[q].pred == rival]
                        else:
                            joined = all(records[s].pred == path_state for s in STATES)
                            others = {ancestor[s] for s in STATES if s != path_state}
                            if joined and others <= {competitor, ancestor[path_state]}:
                                options.append((b, None, moved))
                else:
                    b = best_index(new_state[0], STATES)
                    if records[b].pred == path_state:
                        options = [(b, None, moved)]
            if not options:
                continue
            found += 1
            for b, q, moved in options:
                result = search(k + 1, new_state, b, q, moved, chosen + [y])
                if result is not None or count[0] > budget:
                    return result
            if found >= breadth:
                break
        return None

    return search(len(samples), replay(samples, taps), None, None, None, samples)


def far_branch(samples, taps, time, source, winner, target, window, seed, budget=20000, breadth=4, join=3):
    """Extend samples so that at `time` the branch from `source` into `target` has an error of exactly -64.

    The branch is taken when the last winner of `source` was `winner`, it loses the winner of `target` by less
    than 4, and `target` is on the best path: every state takes its line within `join` symbols. The search is
    depth first, in an order drawn from seed, for at most budget steps, and None is returned when it fails.
    """
    rng = random.Random(seed)
    end = job_top((time - 1) // ROW, window) + 1
    residual = 16 * target - 120 - 64
    samples = list(samples)
    if time - 4 < len(samples):
        raise ValueError("the branch lies inside the given samples")
    while len(samples) < time - 4:
        samples.append(rng.randint(-200, 200))
    count = [0]

    # ancestor[s] is the state at `time` of the survivor of s
    def search(k, state, records_before, path_state, ancestor, chosen):
        count[0] += 1
        if count[0] > budget:
            return None
        if k == end:
            return chosen
        if k == time:
            h0, h1, h2 = state[1][source]
            y = residual + sum(tap_term(tap, amplitude(n)) for tap, n in zip(taps, (h0, h1, h2)))
            if not -512 <= y <= 511 or records_before is None or records_before[source].pred != winner:
                return None
            order = [y]
        else:
            order = list(SAMPLES)
            rng.shuffle(order)
        found = 0
        limit = 1024 if k == time - 1 else (60 if k == time - 2 else breadth)
        for y in order:
            new_state, records = step(state, y, taps)
            options = []
            if k < time - 1:
                options = [(None, None)]
            elif k == time - 1:
                if records[source].pred == winner:
                    options = [(None, None)]
            elif k == time:
                best = records[target].pred
                if best != source:
                    metrics, survivors = state
                    candidates = [(metrics[q] + branch(y, taps, survivors[q], target)[1]) % 512 for q in STATES]
                    if (candidates[source] - candidates[best]) % 512 < 4:
                        options = [(target, list(STATES))]
            elif k <= time + join:
                moved = [ancestor[records[s].pred] for s in STATES]
                for b in STATES:
                    if records[b].pred == path_state and (k < time + join or all(a == target for a in moved)):
                        options.append((b, moved))
            else:
                b = best_index(new_state[0], STATES)
                if records[b].pred == path_state:
                    options = [(b, ancestor)]
            if not options:
                continue
            found += 1
            for b, moved in options:
                result = search(k + 1, new_state, records, b, moved, chosen + [y])
                if result is not None or count[0] > budget:
                    return result
            if found >= limit:
                break
        return None

    return search(len(samples), replay(samples, taps), None, None, None, samples)


# KINDS
# top: every merge from T + 1 to T + 6 at difference 15, so the disputed bits of T read 15.
# edge: merges T + 1 to T + U - 8 at 9 or more and merge 8R + U, the last to reach the whole row, at exactly 8.
def kind_rule(kind, window):
    if kind == "top":
        return 6, lambda j, d: d == 15
    last = window - 7
    return last, lambda j, d: d == 8 if j == last else d >= 9


def build_stream(taps, segments, window):
    """Return the samples of segments [(kind, competitor, seed), ...], one row each, seven rows apart."""
    samples = []
    for index, (kind, competitor, seed) in enumerate(segments):
        last, rule = kind_rule(kind, window)
        result = lone_merge(samples, taps, 2 + 7 * index, competitor, last, rule, window, seed)
        if result is None:
            raise ValueError(f"segment {index} ({kind}, state {competitor}, seed {seed}) found no stream")
        samples = result
    return samples


def main():
    import argparse
    parser = argparse.ArgumentParser(description="Find seeds that build the next segment of a stream.")
    parser.add_argument("--taps", type=int, nargs=3, required=True)
    parser.add_argument("--window", type=int, default=20)
    parser.add_argument("--segment", nargs=3, action="append", default=[], metavar=("KIND", "STATE", "SEED"),
                        help="a segment already chosen")
    parser.add_argument("--search", nargs=2, metavar=("KIND", "STATE"), required=True)
    parser.add_argument("--seeds", type=int, default=40)
    args = parser.parse_args()

    taps = tuple(args.taps)
    segments = [(kind, int(state), int(seed)) for kind, state, seed in args.segment]
    samples = build_stream(taps, segments, args.window)
    kind, competitor = args.search[0], int(args.search[1])
    last, rule = kind_rule(kind, args.window)
    for seed in range(1, args.seeds + 1):
        result = lone_merge(samples, taps, 2 + 7 * len(segments), competitor, last, rule, args.window, seed)
        if result is not None:
            print(f"seed {seed} builds {kind} with the competitor in state {competitor}")
            return 0
    print("no seed found")
    return 1


if __name__ == "__main__":
    raise SystemExit(main())
