#!/usr/bin/env python3
import argparse
import bisect
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import attn_model as model  # noqa: E402

FINITE_CODES = [code for code in range(256) if not model.e4m3_is_nan(code)]
# codes 0x00 to 0x7e are in order of value, so an index into this list is the code
POSITIVE_VALUES = [model.e4m3_value(code) for code in range(0x7F)]
POWER_CODES = {0: 0x01, 1: 0x02, 2: 0x04, **{exponent + 2: exponent * 8 for exponent in range(1, 16)}}


def hexadecimal(value, bits):
    return f"{value & ((1 << bits) - 1):0{bits // 4}x}"


def packed(codes):
    word = 0
    for index, code in enumerate(codes):
        word |= code << (8 * index)
    return word


def write_vectors(path, comment, lines):
    with open(path, "w") as handle:
        handle.write(f"// {comment}\n")
        handle.writelines(line + "\n" for line in lines)
    print(f"{len(lines):6d} vectors in {path}")


# one score

def power_pair(power, negative):
    # 2^power as the product of two E4M3 powers of two, power 0 to 34
    first = min(power, 17)
    q_code = POWER_CODES[first]
    k_code = POWER_CODES[power - first]
    return (q_code | 0x80 if negative else q_code), k_code


def sum_vector(powers, negative=False):
    q_row = [0] * 64
    k_row = [0] * 64
    for index, power in enumerate(powers):
        q_row[index], k_row[index] = power_pair(power, negative)
    return q_row, k_row


def score_rows(generator):
    vectors = []
    for deviation in (0.05, 0.5, 1.0, 2.0, 8.0, 60.0):
        for _ in range(300):
            vectors.append(([generator.choice(FINITE_CODES) if deviation > 50 else gaussian_code(generator, deviation)
                             for _ in range(64)],
                            [gaussian_code(generator, deviation) for _ in range(64)]))
    for _ in range(200):
        vectors.append(([generator.randrange(0, 8) | generator.choice((0, 0x80)) for _ in range(64)],
                        [generator.randrange(0, 16) | generator.choice((0, 0x80)) for _ in range(64)]))

    # extremes, zeros and NaN
    vectors.append(([0x7E] * 64, [0x7E] * 64))
    vectors.append(([0x7E] * 64, [0xFE] * 64))
    vectors.append(([0x80] * 64, [0x7E] * 64))
    vectors.append(([0] * 64, [0] * 64))
    for index in (0, 15, 16, 37, 63):
        for nan_code in (0x7F, 0xFF):
            q_row = [gaussian_code(generator, 1.0) for _ in range(64)]
            k_row = [gaussian_code(generator, 1.0) for _ in range(64)]
            (q_row if index % 2 else k_row)[index] = nan_code
            vectors.append((q_row, k_row))

    # fp32 rounding at 2^24 - 1 and 2^24, a carry to 2^25, and ties to even both ways at shifts 1 to 11
    vectors.append(sum_vector(range(24)))
    vectors.append(sum_vector([24]))
    vectors.append(sum_vector(range(25)))
    for shift in range(1, 12):
        top = list(range(shift + 11, shift + 24, 2))
        for negative in (False, True):
            vectors.append(sum_vector(top + [shift - 1], negative))
            vectors.append(sum_vector(top + [shift, shift - 1], negative))
            vectors.append(sum_vector(top + [shift - 1, 0] if shift > 1 else top + [0, 0], negative))
    return vectors


def gaussian_code(generator, deviation):
    number = generator.gauss(0.0, deviation) * 512
    index = min(bisect.bisect_left(POSITIVE_VALUES, abs(number)), len(POSITIVE_VALUES) - 1)
    if index > 0 and abs(number) - POSITIVE_VALUES[index - 1] < POSITIVE_VALUES[index] - abs(number):
        index -= 1
    return index | (0x80 if number < 0 else 0)


def score_lines(generator):
    lines = []
    for q_row, k_row in score_rows(generator):
        total, nan = model.score_sum(q_row, k_row)
        rounded = model.round_score(total)
        score = model.fixed_score(rounded)
        if nan:
            total = rounded = score = 0
        fields = (hexadecimal(int(nan), 4), hexadecimal(score, 36), hexadecimal(rounded, 44), hexadecimal(total, 44),
                  hexadecimal(packed(k_row), 512), hexadecimal(packed(q_row), 512))
        lines.append("_".join(fields))
    return lines


# weights

def weight_lines(generator):
    pairs = []
    for difference in range(8300):
        maximum = generator.randrange(-2 ** 31, 2 ** 31)
        pairs.append((maximum, maximum - difference))
    for _ in range(2000):
        score = generator.randrange(-2 ** 32, 2 ** 32)
        maximum = generator.randrange(score, 2 ** 32)
        pairs.append((maximum, score))
    highest = 64 * 448 * 448 * 1024 // 8
    pairs += [(highest, -highest), (highest, highest), (-highest, -highest), (2 ** 32 - 1, -2 ** 32),
              (2 ** 32 - 1, 2 ** 32 - 1 - 8191), (2 ** 32 - 1, 2 ** 32 - 1 - 8192), (0, -8191), (0, -8192)]
    lines = []
    for maximum, score in pairs:
        base2 = model.base2_difference(model.clamp_difference(model.difference(maximum, score)))
        code = model.weight_code(maximum, score)
        lines.append("_".join((hexadecimal(maximum, 36), hexadecimal(score, 36), hexadecimal(base2, 12),
                               hexadecimal(code, 8))))
    return lines


# value products

def product_lines():
    lines = []
    for weight_code in range(0x39):
        weight = model.weight_value(weight_code)
        for v_code in FINITE_CODES:
            product = model.value_product(weight, v_code)
            lines.append("_".join((hexadecimal(weight_code, 8), hexadecimal(v_code, 8), hexadecimal(product, 32))))
    return lines


# normalizer

def normalizer_lines(generator):
    cases = []
    sums = [512, 513, 767, 768, 960, 1023, 1024, 1025, 1536, 4608, 32767, 32768, 65535, 65536]
    accumulators = [1, -1, 2 ** 31 - 1, -(2 ** 31 - 1), 4096, -4096, 4112, 4144, -4144, 12288, 0]
    for total_weight in sums:
        for accumulator in accumulators:
            cases.append((total_weight, accumulator))
    for _ in range(6000):
        total_weight = generator.choice((generator.randrange(512, 65537), generator.randrange(512, 2048)))
        magnitude = generator.randrange(1, 2 ** 31) >> generator.randrange(31)
        cases.append((total_weight, magnitude * generator.choice((1, -1))))
    for _ in range(1000):
        significand = generator.randrange(256, 512) | 1
        total_weight = 512 << generator.randrange(8)
        cases.append((total_weight, (significand << generator.randrange(22)) * generator.choice((1, -1))))
    for _ in range(500):
        total_weight = generator.randrange(512, 65537)
        reciprocal_value, _ = model.reciprocal(total_weight)
        target = 1 << generator.randrange(20, 45)
        accumulator = target // reciprocal_value
        if 0 < accumulator < 2 ** 31:
            cases.append((total_weight, accumulator))
    lines = []
    for total_weight, accumulator in cases:
        reciprocal_value, position = model.reciprocal(total_weight)
        result = model.bf16_output(accumulator, reciprocal_value, position)
        lines.append("_".join((hexadecimal(total_weight, 20), hexadecimal(accumulator, 32),
                               hexadecimal(reciprocal_value, 16), hexadecimal(result, 16))))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write unit-test vectors for the score, weight, value product and "
                                                 "normalizer steps, one hexadecimal word per line.")
    parser.add_argument("folder", help="output folder, for example build/model/vectors")
    arguments = parser.parse_args()
    if model.BROKEN_RULE:
        sys.exit(f"ATTN_MODEL_BREAK={model.BROKEN_RULE} is set; refusing to write vectors")
    os.makedirs(arguments.folder, exist_ok=True)
    generator = random.Random(3001)

    write_vectors(os.path.join(arguments.folder, "score.hex"),
                  "1152 bits: nan[1151:1148] sf[1147:1112] rs[1111:1068] a[1067:1024] k[1023:512] q[511:0]; "
                  "element i of q and k in bits 8i+7:8i, so word w of cycle w is bits 128w+127:128w; a, rs and sf "
                  "two's complement, sign-extended, and zero when nan is 1",
                  score_lines(generator))
    write_vectors(os.path.join(arguments.folder, "weight.hex"),
                  "92 bits: m[91:56] sf[55:20] u[19:8] code[7:0]; m and sf two's complement, sign-extended from "
                  "33 bits; u is the base-2 difference",
                  weight_lines(generator))
    write_vectors(os.path.join(arguments.folder, "product.hex"),
                  "48 bits: weight_code[47:40] v[39:32] product[31:0]; product is the rounded signed product in "
                  "units of 2^-12, two's complement; NaN codes of v are left out",
                  product_lines())
    write_vectors(os.path.join(arguments.folder, "normalizer.hex"),
                  "84 bits: s[83:64] x[63:32] r[31:16] bf16[15:0]; s is the weight sum, x the accumulator "
                  "(two's complement), r the reciprocal",
                  normalizer_lines(generator))
    return 0


if __name__ == "__main__":
    sys.exit(main())
