#!/usr/bin/env python3
import argparse
import importlib
import math
import os
import random
import struct
import sys
from fractions import Fraction

sys.dont_write_bytecode = True
MODEL_DIRECTORY = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MODEL_DIRECTORY)

# a weight is an E4M3 rounding (relative error up to 2^-4) of a base-2 table entry whose index is floored to 2^-6
# and whose input is floored to 2^-10, so it lies within WEIGHT_RELATIVE of exp(s - max), plus WEIGHT_ABSOLUTE for
# subnormal rounding and for the weights flushed at a difference of 8
WEIGHT_RELATIVE = (1 + 2 ** -4) * 2 ** (2 ** -6 + 2 ** -9) * math.exp(2 ** -9) - 1
WEIGHT_ABSOLUTE = 2 ** -10
BF16_RELATIVE = 2 ** -8
RECIPROCAL_RELATIVE = 2 ** -14
PRODUCT_ABSOLUTE = 2 ** -13


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        if not condition:
            self.failures += 1
            if self.failures <= 20:
                print(f"  miss: {message}")
        return condition

    def section(self, name, function):
        before = self.failures
        detail = function()
        status = "PASS" if self.failures == before else "FAIL"
        print(f"{status} {name}{': ' + detail if detail else ''}")


# independent float decoding

def ocp_e4m3(code):
    sign = -1.0 if code & 0x80 else 1.0
    exponent = (code >> 3) & 0xF
    mantissa = code & 0x7
    if exponent == 15 and mantissa == 7:
        return math.nan
    if exponent == 0:
        return sign * 2.0 ** -6 * (mantissa / 8)
    return sign * 2.0 ** (exponent - 7) * (1 + mantissa / 8)


def bf16_float(code):
    exponent = (code >> 7) & 0xFF
    mantissa = code & 0x7F
    assert exponent not in (0, 255)
    return (-1.0 if code & 0x8000 else 1.0) * 2.0 ** (exponent - 127) * (1 + mantissa / 128)


def bf16_ulp(number):
    return 2.0 ** (math.frexp(abs(number))[1] - 8)


# checks

def check_decoding(checker, model):
    anchors = {0x7E: 448.0, 0xFE: -448.0, 0x08: 2 ** -6, 0x01: 2 ** -9, 0x38: 1.0, 0x00: 0.0, 0x80: 0.0,
               0x77: 240.0, 0x07: 7 * 2 ** -9}
    for code, expected in anchors.items():
        checker.expect(ocp_e4m3(code) == expected, f"anchor {code:#04x}")
    for code in range(256):
        reference = ocp_e4m3(code)
        value = model.e4m3_value(code)
        if math.isnan(reference):
            checker.expect(value is None and model.e4m3_is_nan(code), f"code {code:#04x} is NaN")
        else:
            checker.expect(value is not None and value * 2.0 ** -9 == reference, f"code {code:#04x} decodes")
    return "256 codes against the OCP definition, NaN codes 0x7f and 0xff"


def check_table(checker, model):
    closest = 1.0
    for fraction in range(64):
        target = 16 * 2.0 ** (-fraction / 64)
        nearest = math.floor(target + 0.5)
        closest = min(closest, abs(target - math.floor(target) - 0.5))
        table_exponent, table_mantissa = model.exp2_entry(fraction)
        value = (8 + table_mantissa) * 2.0 ** (table_exponent - 10)
        checker.expect(value * 16 == nearest, f"table entry {fraction}")
        clamped = (fraction * 2 ** 15 + 2954) // 2955
        base2 = model.base2_difference(clamped)
        if checker.expect(base2 == fraction, f"difference {clamped} gives index {base2}"):
            code = model.weight_code(clamped, 0)
            checker.expect(code == table_exponent * 8 + table_mantissa, f"weight code at index {fraction}")
    checker.expect(closest > 1e-3, "a table entry is near a rounding tie")
    return f"64 entries equal 2^(-f/64) rounded to E4M3; nearest entry to a tie is {closest:.4f} of 1/16 away"


def check_weight_monotonic(checker, model):
    previous = 512
    for difference in range(8300):
        weight = model.weight_value(model.weight_code(difference, 0))
        checker.expect(weight <= previous, f"weight rises at difference {difference}")
        exact = math.exp(-difference / 1024)
        checker.expect(abs(weight / 512 - exact) <= WEIGHT_RELATIVE * exact + WEIGHT_ABSOLUTE,
                       f"weight at difference {difference}")
        previous = weight
    checker.expect(model.weight_code(8191, 0) == 0 and model.weight_code(10 ** 9, 0) == 0, "flush at 8")
    return "differences 0 to 8299 give non-increasing weights within the float64 tolerance"


def check_hand_examples(checker, model):
    # score rounding, with 2^24 + 1 and 2^24 + 3 as ties at d = 1
    checker.expect(model.round_score(2 ** 24 - 1) == 2 ** 24 - 1, "score below 2^24 is exact")
    checker.expect(model.round_score(2 ** 24 + 1) == 2 ** 24, "score tie to even, down")
    checker.expect(model.round_score(2 ** 24 + 3) == 2 ** 24 + 4, "score tie to even, up")
    checker.expect(model.round_score(-(2 ** 24 + 3)) == -(2 ** 24 + 4), "negative score tie")
    checker.expect(model.round_score(2 ** 30 + 2 ** 6 + 1) == 2 ** 30 + 2 ** 7, "score above half rounds up")
    checker.expect(model.fixed_score(-(2 ** 24 + 4)) == -8193, "fixed score floors toward minus infinity")

    # D 710 gives U 64 and 0.5, D 4000 gives U 360 (n 5, f 40, E 1), D 4500 gives U 405 (n 6, f 21, E 0) and the
    # subnormal tie 13/2 to 6, and D 4352 rounds 15/2 up to 8, the smallest normal
    for difference, code in ((0, 0x38), (128, 0x36), (710, 0x30), (4000, 0x0A), (4500, 0x06), (4352, 0x08),
                             (8191, 0x00)):
        checker.expect(model.weight_code(1000 + difference, 1000) == code, f"weight code at D {difference}")

    # value products 288 x 3 = 13 x 64 + 32 and 288 x 1 = 4 x 64 + 32 round to 14 and 4
    checker.expect(model.value_product(288, 0x03) == 14, "product tie up")
    checker.expect(model.value_product(288, 0x01) == 4, "product tie down")
    checker.expect(model.value_product(288, 0x83) == -14, "negative product tie")
    checker.expect(model.value_product(288, 0x80) == 0, "negative zero product")

    # S 960 gives P2 9 and R 17476, and S 1536 gives R 21845 and a mantissa carry
    checker.expect(model.reciprocal(960) == (17476, 9), "reciprocal of 960")
    checker.expect(model.reciprocal(65536) == (32768, 16), "reciprocal of 65536")
    checker.expect(model.bf16_output(4112, 32768, 9) == 0x3F80, "output tie to even, down")
    checker.expect(model.bf16_output(4144, 32768, 9) == 0x3F82, "output tie to even, up")
    checker.expect(model.bf16_output(-4144, 32768, 9) == 0xBF82, "negative output tie")
    checker.expect(model.bf16_output(12288, 21845, 10) == 0x3F80, "output mantissa carry")
    checker.expect(model.bf16_output(0, 21845, 10) == 0x0000, "zero output")

    # one query against two keys with scores 1/8 and 0 and weights 1 and 0.875 (S 960), so element 0 is
    # (1 x 1 + 0.875 x 2) / 1.875 = 1.4667 (0x3fbc) and element 1 is -0.5 / 1.875 = -0.2667 (0xbe89)
    q_rows = [[0x38] + [0] * 63]
    k_rows = [[0x38] + [0] * 63, [0] * 64]
    v_rows = [[0x38, 0xB0] + [0x80] * 62, [0x40, 0x00] + [0] * 62]
    rows = model.evaluate_head(q_rows, k_rows, v_rows, 1, 2)
    checker.expect(rows[0].weight_codes == [0x38, 0x36], "example weights")
    checker.expect(rows[0].total_weight == 960, "example weight sum")
    checker.expect(rows[0].accumulators[:2] == [11264, -2048], "example accumulators")
    checker.expect(rows[0].outputs[:3] == [0x3FBC, 0xBE89, 0x0000], "example outputs")
    beats = model.run_head(q_rows, k_rows, v_rows, 1, 2)
    checker.expect(len(beats) == 8 and beats[0] == 0xBE893FBC, "example beat order")
    return "score, weight, product and output roundings worked by hand, and one head of 1 x 2"


def check_roundings(checker, model):
    generator = random.Random(2026)

    # scores against the FP32 conversion of struct, which rounds to nearest even
    totals = [generator.randrange(-2 ** 42, 2 ** 42) >> generator.randrange(0, 30) for _ in range(20000)]
    for shift in range(1, 19):
        base = generator.randrange(2 ** 23, 2 ** 24) << shift
        totals += [base + (1 << (shift - 1)), -(base + (1 << (shift - 1))), base + (3 << (shift - 1))]
    for total in totals:
        single = struct.unpack("<f", struct.pack("<f", total * 2.0 ** -21))[0]
        checker.expect(model.round_score(total) == int(single * 2 ** 21), f"score rounding of {total}")

    # value products against Fraction rounding, every weight code and every finite V code
    for code in range(0x39):
        weight = model.weight_value(code)
        for v_code in range(256):
            if math.isnan(ocp_e4m3(v_code)):
                continue
            exact = Fraction(weight) * Fraction(ocp_e4m3(v_code)) * 2 ** 9 / 64
            checker.expect(model.value_product(weight, v_code) == round(exact), f"product {code:#x} x {v_code:#x}")

    # outputs against Fraction rounding to 8 significant bits, with R exact when S is a power of two
    cases = [(generator.randrange(512, 65537), generator.randrange(-2 ** 31 + 1, 2 ** 31) >> generator.randrange(31))
             for _ in range(20000)]
    for _ in range(2000):
        significand = generator.randrange(256, 512) | 1
        cases.append((512 << generator.randrange(8), significand << generator.randrange(20) or 1))
    ties = 0
    for total_weight, accumulator in cases:
        reciprocal_value, position = model.reciprocal(total_weight)
        checker.expect(reciprocal_value == 2 ** (position + 15) // total_weight and 2 ** position <= total_weight
                       < 2 ** (position + 1), f"reciprocal of {total_weight}")
        if accumulator == 0:
            continue
        exact = Fraction(abs(accumulator) * reciprocal_value, 2 ** (position + 18))
        exponent = math.floor(math.log2(exact))
        while exact >= 2 ** (exponent + 1):
            exponent += 1
        while exact < 2 ** exponent:
            exponent -= 1
        scaled = exact / Fraction(2) ** (exponent - 7)
        ties += scaled.denominator == 2
        expected = round(scaled) * Fraction(2) ** (exponent - 7) * (1 if accumulator > 0 else -1)
        code = model.bf16_output(accumulator, reciprocal_value, position)
        checker.expect(Fraction(bf16_float(code)) == expected, f"output of {accumulator} with S {total_weight}")
    return (f"{len(totals)} scores against struct FP32, {0x39 * 254} value products and {len(cases)} outputs "
            f"({ties} ties) against Fraction rounding to nearest even")


def random_head(generator, head_size, key_count, deviation, value_deviation):
    def element(scale):
        return nearest(generator.gauss(0.0, scale))
    q_rows = [[element(deviation) for _ in range(64)] for _ in range(head_size)]
    k_rows = [[element(deviation) for _ in range(64)] for _ in range(key_count)]
    v_rows = [[element(value_deviation) for _ in range(64)] for _ in range(key_count)]
    return q_rows, k_rows, v_rows


FINITE = sorted((abs(ocp_e4m3(code)), code) for code in range(0x7F))


def nearest(number):
    magnitude = min(abs(number), 448.0)
    code = min(FINITE, key=lambda entry: abs(entry[0] - magnitude))[1]
    return code | 0x80 if number < 0 else code


def check_softmax(checker, model):
    generator = random.Random(2024)
    shapes = [(16, 16, 1.0, 1.0), (32, 64, 1.5, 1.0), (7, 13, 1.3, 4.0), (1, 1, 1.0, 1.0), (4, 128, 1.2, 0.1),
              (9, 40, 2.2, 30.0), (20, 20, 0.3, 1.0)]
    outputs = 0
    worst = [0.0, 0.0, 0.0]
    ulps = []
    for head_size, key_count, deviation, value_deviation in shapes:
        q_rows, k_rows, v_rows = random_head(generator, head_size, key_count, deviation, value_deviation)
        rows = model.evaluate_head(q_rows, k_rows, v_rows, head_size, key_count)
        values = [[ocp_e4m3(code) for code in v_row] for v_row in v_rows]
        for q_row, row in zip(q_rows, rows):
            scores = [sum(ocp_e4m3(q) * ocp_e4m3(k) for q, k in zip(q_row, k_row)) / 8 for k_row in k_rows]
            top = max(scores)
            exact = [math.exp(score - top) for score in scores]
            weights = [weight / 512 for weight in row.weights]

            # weights against exp(s - max)
            for key, (weight, reference) in enumerate(zip(weights, exact)):
                slack = reference * (abs(scores[key]) + abs(top)) * 2 ** -23
                bound = WEIGHT_RELATIVE * reference + WEIGHT_ABSOLUTE + slack
                worst[0] = max(worst[0], abs(weight - reference) / bound)
                checker.expect(abs(weight - reference) <= bound, f"weight {weight} against {reference}")

            weight_total = sum(weights)
            exact_total = sum(exact)
            lower_total = max(1.0, sum((1 - WEIGHT_RELATIVE) * p - WEIGHT_ABSOLUTE for p in exact))
            for column in range(64):
                column_values = [values[key][column] for key in range(key_count)]
                output = bf16_float(row.outputs[column]) if row.outputs[column] else 0.0
                outputs += 1

                # given the model's weights: product rounding, reciprocal and BF16 rounding
                mean = sum(w * v for w, v in zip(weights, column_values)) / weight_total
                bound = key_count * PRODUCT_ABSOLUTE / weight_total
                bound += (abs(mean) + bound) * (RECIPROCAL_RELATIVE + BF16_RELATIVE) * 1.001 + 1e-12 * abs(mean)
                worst[1] = max(worst[1], abs(output - mean) / bound)
                checker.expect(abs(output - mean) <= bound, f"output {output} against weighted mean {mean}")

                # against float64 softmax(QK^T/8)V
                softmax = sum(p * v for p, v in zip(exact, column_values)) / exact_total
                spread = sum((WEIGHT_RELATIVE * p + WEIGHT_ABSOLUTE) * abs(v - softmax)
                             for p, v in zip(exact, column_values)) / lower_total
                bound = spread + key_count * PRODUCT_ABSOLUTE
                bound += (abs(softmax) + bound) * (RECIPROCAL_RELATIVE + BF16_RELATIVE) * 1.001 + 1e-12
                worst[2] = max(worst[2], abs(output - softmax) / bound)
                checker.expect(abs(output - softmax) <= bound, f"output {output} against softmax {softmax}")
                if softmax != 0:
                    ulps.append(abs(output - softmax) / bf16_ulp(softmax))
    ulps.sort()
    share = [sum(u <= limit for u in ulps) / len(ulps) for limit in (0.5, 1, 4, 16)]
    return (f"{outputs} outputs of {len(shapes)} heads; worst error over bound: weights {worst[0]:.2f}, "
            f"against weighted mean {worst[1]:.2f}, against softmax {worst[2]:.2f}; "
            f"within 0.5/1/4/16 BF16 ulps of softmax: " + "/".join(f"{100 * s:.1f}%" for s in share) +
            f"; median {ulps[len(ulps) // 2]:.2f}, largest {ulps[-1]:.1f} ulps")


def check_nan_rules(checker, model):
    generator = random.Random(2025)
    head_size, key_count = 6, 10
    q_rows, k_rows, v_rows = random_head(generator, 8, 12, 1.0, 1.0)
    clean = model.evaluate_head(q_rows, k_rows, v_rows, head_size, key_count)

    def outputs(q, k, v):
        return [row.outputs for row in model.evaluate_head(q, k, v, head_size, key_count)]

    def changed(rows, row=None, column=None, value=None):
        copy = [list(r) for r in rows]
        copy[row][column] = value
        return copy

    nan_row = outputs(changed(q_rows, 2, 17, 0xFF), k_rows, v_rows)
    for row in range(head_size):
        expected = [0x7FC0] * 64 if row == 2 else clean[row].outputs
        checker.expect(nan_row[row] == expected, f"Q NaN, row {row}")

    nan_key = outputs(q_rows, changed(k_rows, 4, 63, 0x7F), v_rows)
    checker.expect(all(row == [0x7FC0] * 64 for row in nan_key), "K NaN gives NaN everywhere")

    nan_column = outputs(q_rows, k_rows, changed(v_rows, 9, 30, 0x7F))
    for row in range(head_size):
        expected = list(clean[row].outputs)
        expected[30] = 0x7FC0
        checker.expect(nan_column[row] == expected, f"V NaN, row {row}")

    unused = outputs(changed(q_rows, 7, 0, 0x7F), changed(k_rows, 11, 0, 0x7F), changed(v_rows, 10, 0, 0x7F))
    checker.expect(unused == [row.outputs for row in clean], "NaN beyond the sizes is ignored")
    return "NaN in Q, K and V, and NaN in rows and keys beyond the sizes"


def main():
    import attn_model as model

    parser = argparse.ArgumentParser(
        description="Check the reference model against the OCP E4M3 definition, hand-worked examples and a float64 "
                    "softmax. Exits with 1 on any miss.",
        epilog="RULE breaks one rule of the model, to show that the checks catch it. Setting ATTN_MODEL_BREAK=RULE "
               "does the same.\n" + "\n".join(f"  {name:18} {text}" for name, text in model.BROKEN_RULES.items()),
        formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--break", dest="rule", choices=sorted(model.BROKEN_RULES), metavar="RULE",
                        help="break one rule of the model")
    arguments = parser.parse_args()
    if arguments.rule:
        os.environ["ATTN_MODEL_BREAK"] = arguments.rule
        model = importlib.reload(model)
    if model.BROKEN_RULE:
        print(f"model broken on purpose: {model.BROKEN_RULES[model.BROKEN_RULE]}")

    checker = Checker()
    checker.section("decoding", lambda: check_decoding(checker, model))
    checker.section("table", lambda: check_table(checker, model))
    checker.section("weights", lambda: check_weight_monotonic(checker, model))
    checker.section("hand examples", lambda: check_hand_examples(checker, model))
    checker.section("roundings", lambda: check_roundings(checker, model))
    checker.section("NaN rules", lambda: check_nan_rules(checker, model))
    checker.section("float64 softmax", lambda: check_softmax(checker, model))
    if checker.failures:
        print(f"FAIL {checker.failures} misses")
        return 1
    print("PASS reference model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
