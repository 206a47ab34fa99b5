#!/usr/bin/env python3
import random
import sys

from channel import random_taps, transmit
from sova_model import MODULUS, STATES, better, branch, detect, run

ZERO_TAPS = (0, 0, 0)


def clean_slots(symbols):
    return [(8 * (2 * n - 15), 1, 0) for n in symbols]


def nearest_metric(y, s):
    return branch(y, ZERO_TAPS, (s, 0, 0), s)


def raises(check, *args):
    try:
        check(*args)
    except AssertionError:
        return True
    return False


# NOISE-FREE STREAM

def check_noise_free(slots, symbols):
    """With zero taps and no noise every decision is the sent symbol, nothing
    is revised, and a bit's reliability comes from the merge one symbol later
    alone: the runner-up difference when another subset's nearest point
    disputes the bit, else 15."""
    result = run(slots, ZERO_TAPS, 16)
    decided = [t for t, decision in enumerate(result.det) if decision is not None]
    assert len(decided) > len(slots) // 2
    assert result.errors == 0

    top_count = 0
    for t in decided:
        decision = result.det[t]
        assert decision.hard == symbols[t], f"symbol {t}: decided {decision.hard}, sent {symbols[t]}"
        assert decision.revised == 0

        y = slots[t][0]
        own = symbols[t] & 3
        others = [nearest_metric(y, q) for q in STATES if q != own]
        runner = min(min(metric for n, metric in others) // 2, 15)
        for bit in range(4):
            disputed = any((n ^ symbols[t]) >> bit & 1 for n, metric in others)
            expected = runner if disputed else 15
            assert decision.rel[bit] == expected, f"symbol {t} bit {bit}: rel {decision.rel[bit]}, expected {expected}"
            top_count += expected == 15
    assert top_count > 0


def noise_free_stream():
    rng = random.Random(11)
    symbols = [rng.randrange(16) for _ in range(400)]
    return clean_slots(symbols), symbols


def test_noise_free():
    slots, symbols = noise_free_stream()
    check_noise_free(slots, symbols)


def test_noise_free_rejects_error():
    slots, symbols = noise_free_stream()
    data, valid, frame = slots[200]
    slots[200] = (data + (12 if symbols[200] < 15 else -12), valid, frame)
    assert raises(check_noise_free, slots, symbols)


# WRAPPED COMPARISON

def check_wrapped_compare(pairs):
    for u, v in pairs:
        assert better(u % MODULUS, v % MODULUS) == (u < v), f"{u} against {v}"


def metric_pairs(spread, count=20000):
    rng = random.Random(5)
    pairs = []
    for _ in range(count):
        u = rng.randrange(0, 1 << 20)
        pairs.append((u, u + rng.randint(-spread, spread)))
    return pairs


def check_unbounded_trellis(slots, taps):
    """Repeat the forward pass with plain integer metrics and compare every
    winner with the wrapped one, and the spread with the bound of 124."""
    records = detect(slots, taps, 16)[0]
    metrics = [0, 0, 0, 0]
    survivors = [(s, 0, 0) for s in STATES]
    for k, (data, valid, frame) in enumerate(slots):
        y = data if valid else 0
        new_metrics = []
        new_survivors = []
        for s in STATES:
            candidates = []
            for q in STATES:
                n, metric = branch(y, taps, survivors[q], s)
                candidates.append((metrics[q] + metric, q, n))
            total, w, n = min(candidates)
            assert records[k][s].pred == w, f"slot {k} state {s}: wrapped winner {records[k][s].pred}, true {w}"
            new_metrics.append(total)
            new_survivors.append((n, survivors[w][0], survivors[w][1]))
        metrics = new_metrics
        survivors = new_survivors
        assert max(metrics) - min(metrics) <= 124


def test_wrapped_compare():
    check_wrapped_compare(metric_pairs(248))
    rng = random.Random(3)
    for block in range(4):
        taps = random_taps(rng)
        slots, _ = transmit(300, taps, 6.0, block, valid_ratio=0.9)
        check_unbounded_trellis(slots, taps)


def test_wrapped_compare_rejects_wide_spread():
    assert raises(check_wrapped_compare, metric_pairs(300))


# SINGLE-SYMBOL ERROR EVENT

def check_event(y, expected_hard, expected_llr):
    """Symbol 5 is sent at position 100 with the sample y in clean traffic."""
    rng = random.Random(2)
    symbols = [rng.randrange(16) for _ in range(200)]
    symbols[100] = 5
    slots = clean_slots(symbols)
    slots[100] = (y, 1, 0)
    decision = run(slots, ZERO_TAPS, 16).det[100]
    assert decision.hard == expected_hard
    assert decision.llr == expected_llr, f"llr {decision.llr}"
    assert decision.revised == 0


def test_error_event():
    # Symbol 5 (level -40) read as -31 is decided as 6 with error -7 (metric 1)
    # against 5 with error 9 (metric 2), so the runner-up difference is 1 and
    # the record holds 0. Only 5 disputes bits 0 and 1. Subsets 0 and 3 reach
    # 4 and 7, which agree with 6 on bits 2 and 3.
    check_event(-31, 6, (-1, 1, 31, -31))


def test_error_event_rejects_wrong_llr():
    assert raises(check_event, -33, 6, (-1, 1, 31, -31))


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error}")
    print(f"{len(tests) - failed} of {len(tests)} tests passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
