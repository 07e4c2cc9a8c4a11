"""Array-cycle records and expected results for the lane testbench, from the reference model."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import attn_model as model  # noqa: E402
import vectors  # noqa: E402

ELEMENTS = model.HEAD_DIMENSION
NAN = 0x7F


def random_code(generator, low_exponent, high_exponent):
    exponent = generator.randint(low_exponent, high_exponent)
    mantissa = generator.randint(0, 7)
    if exponent == 15 and mantissa == 7:
        mantissa = 6
    return generator.randint(0, 1) << 7 | exponent << 3 | mantissa


def random_rows(generator, count, low_exponent, high_exponent):
    return [[random_code(generator, low_exponent, high_exponent) for _ in range(ELEMENTS)] for _ in range(count)]


def word(row, index):
    value = 0
    for element in range(16):
        value |= row[16 * index + element] << (8 * element)
    return value


class Schedule:
    def __init__(self):
        self.records = []
        self.scores = []
        self.fixed = []
        self.weights = []
        self.pairs = []
        self.accumulators = []

    def idle(self, cycles):
        self.records.extend([0] * cycles)

    def slot(self, value, pass2, first, last, q_row, kv_row, weight=None):
        for index in range(4):
            control = 1 << 6 | value << 5 | index << 3 | pass2 << 2 | first << 1 | last
            if weight is not None and index == 0:
                control |= 1 << 7
            self.records.append(control << 256 | word(q_row, index) << 128 | word(kv_row, index))

    def expect_score(self, total, nan, pass2, first, last):
        care = int(not nan)
        self.scores.append(care << 47 | int(nan) << 46 | pass2 << 45 | first << 44 | last << 43 | total % (1 << 43))
        fixed = model.fixed_score(model.round_score(total)) if not nan else 0
        self.fixed.append(care << 32 | fixed % (1 << 32))

    def model_scores(self, lines):
        # score vectors of the model, one first-pass key each
        for line in lines:
            fields = line.split("_")
            nan = int(fields[0], 16)
            total = int(fields[3], 16)
            k_codes = int(fields[4], 16)
            q_codes = int(fields[5], 16)
            q_row = [(q_codes >> (8 * index)) & 0xFF for index in range(ELEMENTS)]
            k_row = [(k_codes >> (8 * index)) & 0xFF for index in range(ELEMENTS)]
            self.slot(0, 0, 1, 1, q_row, k_row)
            total = total - (1 << 44) if total >> 43 else total
            self.expect_score(total, nan, 0, 1, 1)
            if not nan:
                assert model.fixed_score(model.round_score(total)) % (1 << 36) == int(fields[1], 16)
        self.idle(40)

    def model_products(self, lines):
        # value products of the model, 64 V codes under one weight, each group as a one-key pair
        groups = {}
        for line in lines:
            weight_code, v_code, product = (int(field, 16) for field in line.split("_"))
            groups.setdefault(weight_code, []).append((v_code, product))
        for weight_code, entries in sorted(groups.items()):
            for start in range(0, len(entries), ELEMENTS):
                chunk = entries[start:start + ELEMENTS]
                chunk = chunk + [(0, 0)] * (ELEMENTS - len(chunk))
                weight_row = [weight_code] + [0] * (ELEMENTS - 1)
                self.slot(1, 1, 1, 1, weight_row, [v_code for v_code, _ in chunk], weight=weight_code)
                self.idle(16)
                self.pairs.append(0)
                for _, product in chunk:
                    value = product - (1 << 32) if product >> 31 else product
                    self.accumulators.append(1 << 33 | value % (1 << 32))
        self.idle(40)

    def head(self, q_rows, k_rows, v_rows):
        key_count = len(k_rows)
        column_nan = model.nan_columns(v_rows, key_count)
        rows = [model.run_row(q_row, k_rows, v_rows, column_nan) for q_row in q_rows]

        def score(row, key, pass2):
            first = int(key == 0)
            last = int(key == key_count - 1)
            self.slot(0, pass2, first, last, q_rows[row], k_rows[key])
            total, nan = model.score_sum(q_rows[row], k_rows[key])
            self.expect_score(total, nan, pass2, first, last)
            if pass2:
                care = int(not rows[row].score_nan)
                self.weights.append(care << 6 | rows[row].weight_codes[key])

        for key in range(key_count):
            score(0, key, 0)

        for row, result in enumerate(rows):
            for period in range(key_count + 2):
                early_key = period - key_count
                if period < key_count:
                    score(row, period, 1)
                elif row + 1 < len(rows) and early_key < min(2, key_count):
                    score(row + 1, early_key, 0)
                else:
                    self.idle(4)
                if period >= 2:
                    key = period - 2
                    self.slot(1, 1, int(key == 0), int(key == key_count - 1), q_rows[row], v_rows[key])
                else:
                    self.idle(4)
            if row + 1 < len(rows):
                for key in range(2, key_count):
                    score(row + 1, key, 0)

            care = int(not result.score_nan)
            self.pairs.append(care << 18 | int(result.score_nan) << 17 | result.total_weight)
            for column in range(ELEMENTS):
                care = int(not result.score_nan and not column_nan[column])
                value = result.accumulators[column] % (1 << 32)
                self.accumulators.append(care << 33 | int(column_nan[column]) << 32 | value)

        self.idle(40)


def build(seed):
    generator = random.Random(seed)
    schedule = Schedule()

    # moderate scores, so weights spread over the table
    q_rows = random_rows(generator, 3, 4, 9)
    schedule.head(q_rows, random_rows(generator, 5, 4, 9), random_rows(generator, 5, 0, 15))

    # one key: every later first pass fits in the free slots
    schedule.head(random_rows(generator, 3, 5, 8), random_rows(generator, 1, 5, 8), random_rows(generator, 1, 0, 15))

    # two keys
    schedule.head(random_rows(generator, 2, 5, 8), random_rows(generator, 2, 5, 8), random_rows(generator, 2, 0, 15))

    # wide range: underflowing and subnormal weights
    schedule.head(random_rows(generator, 2, 3, 10), random_rows(generator, 12, 3, 10),
                  random_rows(generator, 12, 0, 15))

    # largest magnitudes: sums near 2^42 and long accumulations
    largest = [[0x7E | generator.randint(0, 1) << 7 for _ in range(ELEMENTS)] for _ in range(2)]
    schedule.head(largest, [[0x7E] * ELEMENTS, [0xFE] * ELEMENTS, [0x7E] * ELEMENTS],
                  [[0x7E] * ELEMENTS, [0x7E] * ELEMENTS, [0x7E] * ELEMENTS])

    # 128 equal keys: the largest weight sum and accumulators near 2^28
    keys = random_rows(generator, 1, 4, 8) * 128
    values = [[0x7E if column % 3 else 0xFE for column in range(ELEMENTS)]] * 128
    schedule.head(random_rows(generator, 2, 4, 8), keys, values)

    # smallest magnitudes: subnormal inputs
    schedule.head(random_rows(generator, 2, 0, 1), random_rows(generator, 3, 0, 1), random_rows(generator, 3, 0, 2))

    # NaN in Q of one row, in K of one key, and in one V column
    q_rows = random_rows(generator, 3, 4, 8)
    k_rows = random_rows(generator, 4, 4, 8)
    v_rows = random_rows(generator, 4, 0, 12)
    q_rows[1][17] = NAN
    v_rows[2][40] = NAN | 0x80
    schedule.head(q_rows, k_rows, v_rows)
    k_rows = random_rows(generator, 3, 4, 8)
    k_rows[2][63] = NAN
    schedule.head(random_rows(generator, 1, 4, 8), k_rows, random_rows(generator, 3, 0, 12))

    # the model's own unit vectors, from its fixed seed
    schedule.model_scores(vectors.score_lines(random.Random(3001)))
    schedule.model_products(vectors.product_lines())

    return schedule


def write(path, width, values):
    digits = (width + 3) // 4
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    schedule = build(arguments.seed)
    arguments.directory.mkdir(parents=True, exist_ok=True)
    write(arguments.directory / "lane_records.hex", 264, schedule.records)
    write(arguments.directory / "lane_scores.hex", 48, schedule.scores)
    write(arguments.directory / "lane_fixed.hex", 33, schedule.fixed)
    write(arguments.directory / "lane_weights.hex", 7, schedule.weights)
    write(arguments.directory / "lane_pairs.hex", 19, schedule.pairs)
    write(arguments.directory / "lane_accumulators.hex", 34, schedule.accumulators)
    counts = [len(schedule.records), len(schedule.scores), len(schedule.weights), len(schedule.pairs)]
    write(arguments.directory / "lane_counts.hex", 32, counts)


if __name__ == "__main__":
    main()
