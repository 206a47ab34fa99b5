import math
import random

SAMPLE_MIN = -512
SAMPLE_MAX = 511


def interference(tap, a):
    return (tap * a) // 16


def random_taps(rng, limit=40):
    taps = []
    for _ in range(3):
        tap = 0
        while tap == 0:
            tap = rng.randint(-limit, limit)
        taps.append(tap)
    return taps


def noise_level(k, sigma, bursts):
    for start, length, burst_sigma in bursts:
        if start <= k < start + length:
            return burst_sigma
    return sigma


def transmit(count, taps, sigma, seed, valid_ratio=1.0, frame_period=64,
             bursts=(), history=False, tap_switch=None):
    """Return the slots (data, valid, frame) and the transmitted symbol indices.

    Noise, symbols and gaps come from one seeded generator, so a case is
    reproduced exactly from its seed. With history set, three symbols sent
    before slot 0 add their interference to the first samples, as after a
    restart in mid-traffic. tap_switch is (K, taps) for a channel that
    changes at symbol K.
    """
    rng = random.Random(seed)
    past = [rng.randrange(16) for _ in range(3)]
    symbols = [rng.randrange(16) for _ in range(count)]
    sent = past + symbols

    slots = []
    valid_count = 0
    for k in range(count):
        active = taps
        if tap_switch is not None and k >= tap_switch[0]:
            active = tap_switch[1]
        y = 8 * (2 * sent[k + 3] - 15)
        for i in (1, 2, 3):
            if history or k - i >= 0:
                y += interference(active[i - 1], 2 * sent[k + 3 - i] - 15)

        y += rng.gauss(0.0, noise_level(k, sigma, bursts))
        data = min(max(math.floor(y + 0.5), SAMPLE_MIN), SAMPLE_MAX)

        valid = 1 if valid_ratio >= 1.0 or rng.random() < valid_ratio else 0
        frame = 0
        if valid:
            frame = 1 if frame_period and valid_count % frame_period == 0 else 0
            valid_count += 1
        slots.append((data, valid, frame))

    return slots, symbols


def flush(slots, count):
    return slots + [(0, 0, 0)] * count


def level_runs(count, seed, frame_period=64):
    """Return a stream with strong taps of one sign pattern, broken by runs of
    valid samples that stay near one level. Such runs keep competing paths
    apart for longer than the update window, which random traffic rarely
    does."""
    rng = random.Random(seed)
    taps = [rng.choice((-1, 1)) * rng.randint(20, 40) for _ in range(3)]
    slots, _ = transmit(count, taps, 3.0, seed, frame_period=frame_period)

    k = 0
    while k < count:
        k += rng.randint(8, 40)
        length = rng.randint(8, 40)
        level = rng.choice((0, 0, 4, -4, 8, 64, -64))
        for j in range(k, min(k + length, count)):
            slots[j] = (level + rng.randint(-2, 2), 1, 0)
        k += length
    return slots, taps
