#!/usr/bin/env python3
"""Write the normalizer testbench's stimulus and expected beats from the reference model.

Every (S, X) case of the model's own normalizer vectors becomes element 0 of a row, and the other elements of the
row are drawn at random. Rows are grouped into pairs and heads, with row NaN, column NaN, zero accumulators and a
missing lane 1 row mixed in. Accumulators above 128 x 448 x 2^12 cannot occur and are left out.
"""
import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import attn_model as model  # noqa: E402
import vectors  # noqa: E402

LARGEST_ACCUMULATOR = 128 * 448 * 4096


def model_cases():
    cases = []
    skipped = 0
    for line in vectors.normalizer_lines(random.Random(3001)):
        fields = line.split("_")
        total_weight = int(fields[0], 16)
        accumulator = int(fields[1], 16)
        if accumulator >= 1 << 31:
            accumulator -= 1 << 32
        if abs(accumulator) > LARGEST_ACCUMULATOR:
            skipped += 1
            continue
        cases.append((total_weight, accumulator))
    return cases, skipped


def random_accumulator(generator):
    choice = generator.random()
    if choice < 0.05:
        return 0
    magnitude = generator.randrange(1, LARGEST_ACCUMULATOR + 1) >> generator.randrange(28)
    return magnitude * generator.choice((1, -1))


def row_outputs(total_weight, row_nan, accumulators, column_nan):
    reciprocal_value, position = model.reciprocal(total_weight)
    outputs = []
    for accumulator, nan in zip(accumulators, column_nan):
        if row_nan or nan:
            outputs.append(model.BF16_NAN)
        else:
            outputs.append(model.bf16_output(accumulator, reciprocal_value, position))
    return outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="output folder, for example build/rtl_c/unit")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    generator = random.Random(7211)

    cases, skipped = model_cases()
    rows = []
    for total_weight, accumulator in cases:
        accumulators = [accumulator] + [random_accumulator(generator) for _ in range(63)]
        rows.append((total_weight, 0, accumulators, [0] * 64))

    # row NaN, column NaN and all-zero rows, placed at random among the others
    for number in range(400):
        total_weight = generator.randrange(512, 65537)
        accumulators = [random_accumulator(generator) for _ in range(64)]
        column_nan = [0] * 64
        row_nan = 0
        if number % 4 == 0:
            row_nan = 1
        elif number % 4 == 1:
            for _ in range(generator.randrange(1, 4)):
                column_nan[generator.randrange(64)] = 1
        elif number % 4 == 2:
            accumulators = [0] * 64
        rows.insert(generator.randrange(len(rows) + 1), (total_weight, row_nan, accumulators, column_nan))

    # heads of one to six pairs, the last pair of some heads without a lane 1 row
    pairs = []
    index = 0
    while index < len(rows):
        pair_count = generator.randrange(1, 7)
        for pair in range(pair_count):
            last = pair == pair_count - 1 or index + 2 >= len(rows)
            second = index + 1 < len(rows) and not (last and generator.random() < 0.4)
            lanes = [rows[index]] + ([rows[index + 1]] if second else [])
            index += len(lanes)
            pairs.append((last, lanes))
            if last:
                break

    pair_lines = []
    accumulator_lines = []
    beat_lines = []
    for last, lanes in pairs:
        sums = [lane[0] for lane in lanes] + [0] * (2 - len(lanes))
        nans = [lane[1] for lane in lanes] + [0] * (2 - len(lanes))
        word = (int(last) << 39) | (int(len(lanes) == 2) << 38) | (nans[1] << 37) | (nans[0] << 36)
        word |= (sums[1] << 17) | sums[0]
        pair_lines.append(f"{word:010x}")
        for lane in range(2):
            if lane < len(lanes):
                _, _, accumulators, column_nan = lanes[lane]
            else:
                accumulators = [generator.randrange(1 << 32) for _ in range(64)]
                column_nan = [generator.randrange(2) for _ in range(64)]
            for accumulator, nan in zip(accumulators, column_nan):
                accumulator_lines.append(f"{(nan << 32) | (accumulator & 0xFFFFFFFF):09x}")
        for lane, (total_weight, row_nan, accumulators, column_nan) in enumerate(lanes):
            outputs = row_outputs(total_weight, row_nan, accumulators, column_nan)
            for beat in range(8):
                data = 0
                for element in range(8):
                    data |= outputs[8 * beat + element] << (16 * element)
                final = int(last and lane == len(lanes) - 1 and beat == 7)
                beat_lines.append(f"{(final << 128) | data:033x}")

    header = "// generated by tests/unit/normalizer_vectors.py; do not edit\n"
    files = {
        "normalizer_pairs.hex": pair_lines,
        "normalizer_accumulators.hex": accumulator_lines,
        "normalizer_beats.hex": beat_lines,
        "normalizer_counts.hex": [f"{len(pairs):08x}", f"{len(beat_lines):08x}"],
    }
    for name, lines in files.items():
        with open(os.path.join(arguments.folder, name), "w") as handle:
            handle.write(header)
            handle.writelines(line + "\n" for line in lines)
    print(f"{len(cases)} model cases, {skipped} above the largest accumulator left out")
    print(f"{len(rows)} rows in {len(pairs)} pairs, {len(beat_lines)} beats")
    return 0


if __name__ == "__main__":
    sys.exit(main())
