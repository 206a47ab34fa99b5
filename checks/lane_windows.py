import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "model"))

from channel import flush, level_runs, random_taps, transmit  # noqa: E402
from check_soft_output import EDGE_SEEDS, EDGE_SLOTS  # noqa: E402
from sova_model import run  # noqa: E402

RANDOM_SLOTS = 2000
LEVEL_RUN_SLOTS = 2000
FLUSH = 100                             # invalid slots after each stream, so that every valid symbol leaves
POWER_UP_CYCLES = 8


def field(value, width):
    return value & ((1 << width) - 1)


def input_word(reset_n, taps, data, valid, frame):
    word = reset_n << 36 | frame << 11 | valid << 10 | field(data, 10)
    for i, tap in enumerate(taps):
        word |= field(tap, 8) << (12 + 8 * i)
    return word


def output_word(decision):
    word = decision.hard | decision.valid << 28 | decision.frame << 29 | decision.revised << 30
    for bit, value in enumerate(decision.llr):
        word |= field(value, 6) << (4 + 6 * bit)
    return word


# STREAMS
# The first is the stream of sova_model.py --dump with the same seed. The others have strong taps and runs of
# samples near one level, which keep competing paths apart for longer. The short blocks are those of the model's
# soft-output check, in which a competing path reaches the edge of the window, and they are the same for every
# seed.
def random_stream(seed):
    rng = random.Random(seed)
    taps = random_taps(rng)
    slots, _ = transmit(RANDOM_SLOTS, taps, 4.0, seed, valid_ratio=0.9, bursts=[(RANDOM_SLOTS // 3, 16, 14.0)])
    return f"random stream of seed {seed}", slots, taps


def level_run_stream(seed):
    slots, taps = level_runs(LEVEL_RUN_SLOTS, seed)
    return f"level-run stream of seed {seed}", slots, taps


def edge_block(seed):
    slots, taps = level_runs(EDGE_SLOTS, seed)
    return f"edge block {seed}", slots, taps


def streams(seed):
    return [random_stream(seed), level_run_stream(seed)] + [edge_block(block) for block in EDGE_SEEDS]


# CYCLES
# A reset of 8 cycles at power-up and of 4 to 9 cycles before every other stream, with random samples that the
# partition must drop. Each stream's taps stand at the pins from the first cycle of the reset before it.
def build(window, seed):
    rng = random.Random(seed * 1000 + window)
    inputs = []
    expected = []
    summary = []
    for number, (name, slots, taps) in enumerate(streams(seed)):
        reset_cycles = POWER_UP_CYCLES if number == 0 else rng.randint(4, 9)
        for _ in range(reset_cycles):
            inputs.append(input_word(0, taps, rng.randrange(1024), int(rng.random() < 0.75), int(rng.random() < 0.2)))
            expected.append(0)

        slots = flush(slots, FLUSH)
        result = run(slots, taps, 16, window)
        first = len(inputs)
        for t, ((data, valid, frame), decision) in enumerate(zip(slots, result.det)):
            if decision is None and valid:
                raise ValueError(f"valid slot {t} of the {name} is not decided")
            inputs.append(input_word(1, taps, data if valid else 0, valid, frame))
            expected.append(0 if decision is None else output_word(decision))

        # Outputs that a window one symbol short or long would change, as a measure of what the run can tell
        neighbours = [sum(1 for ours, theirs in zip(result.det, run(slots, taps, 16, other).det)
                          if ours is not None and theirs is not None and output_word(ours) != output_word(theirs))
                      for other in (window - 1, window + 1)]

        decided = [d for d in result.det if d is not None and d.valid]
        soft = sum(1 for d in decided for value in d.llr if abs(value) < 31)
        summary.append((name, first, taps, len(slots), len(decided), sum(d.revised for d in decided), soft,
                        neighbours))
    return inputs, expected, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--window", type=int, required=True, help="update window U")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--out", required=True, help="folder of stimulus.mem and expected.mem")
    arguments = parser.parse_args()
    if not 12 <= arguments.window <= 24:
        print(f"FAIL lane window vectors: U = {arguments.window} is outside 12 to 24")
        return 1

    inputs, expected, summary = build(arguments.window, arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "stimulus.mem"), "w") as handle:
        handle.writelines(f"{word:010x}\n" for word in inputs)
    with open(os.path.join(arguments.out, "expected.mem"), "w") as handle:
        handle.writelines(f"{word:08x}\n" for word in expected)
    with open(os.path.join(arguments.out, "streams.txt"), "w") as handle:
        handle.write("stream, first cycle, taps, slots, valid, revised, LLRs below 31, outputs other at U - 1, "
                     "outputs other at U + 1\n")
        for name, first, taps, slots, valid, revised, soft, neighbours in summary:
            handle.write(f"{name}, {first}, {taps[0]} {taps[1]} {taps[2]}, {slots}, {valid}, {revised}, {soft}, "
                         f"{neighbours[0]}, {neighbours[1]}\n")
    print(f"vectors U = {arguments.window}, seed {arguments.seed}: {len(summary)} streams in {len(inputs)} cycles, "
          f"{sum(entry[4] for entry in summary)} valid symbols, of which "
          f"{sum(entry[7][0] for entry in summary)} would differ at U - 1 and "
          f"{sum(entry[7][1] for entry in summary)} at U + 1")
    return 0


if __name__ == "__main__":
    sys.exit(main())
