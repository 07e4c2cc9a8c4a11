"""Score sums and expected weights for the softmax testbench, from the reference model."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import attn_model as model  # noqa: E402

LARGEST_SUM = 49 << 36
KEY_LIMIT = 128


class Stream:
    def __init__(self):
        self.items = []
        self.fixed = []
        self.weights = []
        self.pairs = []

    def row(self, sums, nans):
        scores = [model.fixed_score(model.round_score(total)) for total in sums]
        maximum = max(scores)
        for pass2 in (0, 1):
            for key, total in enumerate(sums):
                first = int(key == 0)
                last = int(key == len(sums) - 1)
                self.items.append(pass2 << 46 | first << 45 | last << 44 | int(nans[key]) << 43 | total % (1 << 43))
                self.fixed.append(scores[key] % (1 << 32))
        codes = [model.weight_code(maximum, score) for score in scores]
        for score, code in zip(scores, codes):
            base2 = model.base2_difference(model.clamp_difference(model.difference(maximum, score)))
            self.weights.append(base2 << 6 | code)
        total_weight = model.weight_sum(model.weight_value(code) for code in codes)
        self.pairs.append(len(sums) << 18 | int(any(nans)) << 17 | total_weight)


def tie_sums(generator):
    sums = []
    for shift in range(1, 19):
        quotient = generator.randrange(1 << 23, 1 << 24)
        for offset in (-1, 0, 1):
            total = (quotient << shift) + (1 << (shift - 1)) + offset
            sums.append(total if generator.randint(0, 1) else -total)
    return sums


def edge_sums():
    sums = [0, 1, -1, (1 << 24) - 1, 1 << 24, -(1 << 24), -(1 << 24) + 1, (1 << 24) + 1, LARGEST_SUM, -LARGEST_SUM,
            LARGEST_SUM - 1, -LARGEST_SUM + 1]
    for position in range(24, 42):
        sums.extend([1 << position, -(1 << position), (1 << position) - 1, -(1 << position) + 1])
    return sums


def build(seed):
    generator = random.Random(seed)
    stream = Stream()

    # every clamped difference from 0 to past the clamp, so every base-2 difference and table entry is seen
    differences = list(range(0, 8300))
    chunk = KEY_LIMIT - 1
    for start in range(0, len(differences), chunk):
        sums = [0] + [-2048 * difference for difference in differences[start:start + chunk]]
        stream.row(sums, [False] * len(sums))

    # rounding ties, powers of two and the extremes, in rows of at most 128 keys
    special = tie_sums(generator) + edge_sums()
    generator.shuffle(special)
    for start in range(0, len(special), KEY_LIMIT):
        sums = special[start:start + KEY_LIMIT]
        stream.row(sums, [False] * len(sums))

    # random sums of every size, with scattered NaN flags
    for _ in range(12):
        key_count = generator.choice([1, 2, 3, 17, 64, 128])
        width = generator.randint(8, 42)
        sums = [generator.randint(-(1 << width), 1 << width) for _ in range(key_count)]
        sums = [max(-LARGEST_SUM, min(LARGEST_SUM, total)) for total in sums]
        nans = [generator.random() < 0.05 for _ in range(key_count)]
        stream.row(sums, nans)

    # scores close together, so many weights are near 1
    for _ in range(4):
        base = generator.randint(-LARGEST_SUM // 2, LARGEST_SUM // 2)
        spread = 1 << generator.randint(10, 30)
        sums = [base + generator.randint(-spread, spread) for _ in range(generator.randint(1, KEY_LIMIT))]
        stream.row(sums, [False] * len(sums))

    return stream


def write(path, width, values):
    digits = (width + 3) // 4
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    stream = build(arguments.seed)
    arguments.directory.mkdir(parents=True, exist_ok=True)
    write(arguments.directory / "softmax_items.hex", 47, stream.items)
    write(arguments.directory / "softmax_fixed.hex", 32, stream.fixed)
    write(arguments.directory / "softmax_weights.hex", 16, stream.weights)
    write(arguments.directory / "softmax_pairs.hex", 26, stream.pairs)
    counts = [len(stream.items), len(stream.weights), len(stream.pairs)]
    write(arguments.directory / "softmax_counts.hex", 32, counts)


if __name__ == "__main__":
    main()
