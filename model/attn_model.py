import os
from dataclasses import dataclass, field

HEAD_DIMENSION = 64
BEATS_PER_ROW = 8
BF16_NAN = 0x7FC0

# a non-empty ATTN_MODEL_BREAK names one rule that the model then gets wrong, so that the checks can be seen to fail
BROKEN_RULES = {
    "score_rounding": "score rounding to FP32 takes ties away from zero",
    "table": "base-2 table is read one entry further on",
    "weight_subnormal": "subnormal weights truncate instead of rounding",
    "product_rounding": "value products round ties up",
    "output_rounding": "BF16 output rounds ties away from zero",
    "value_nan": "a NaN in V is treated as zero",
}
BROKEN_RULE = os.environ.get("ATTN_MODEL_BREAK", "")
if BROKEN_RULE and BROKEN_RULE not in BROKEN_RULES:
    raise ValueError(f"unknown ATTN_MODEL_BREAK rule {BROKEN_RULE!r}")


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < 1 << (bits - 1)


def round_shift(magnitude, shift, ties_away=False):
    quotient = magnitude >> shift
    remainder = magnitude - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (ties_away or quotient & 1)):
        quotient += 1
    return quotient


# inputs

def e4m3_is_nan(code):
    return code & 0x7F == 0x7F


def e4m3_value(code):
    if e4m3_is_nan(code):
        return None
    exponent = (code >> 3) & 0xF
    mantissa = code & 0x7
    if exponent == 0:
        magnitude = mantissa
    else:
        magnitude = (8 + mantissa) << (exponent - 1)
    return -magnitude if code & 0x80 else magnitude


# scores

def exact_product(q_code, k_code):
    return e4m3_value(q_code) * e4m3_value(k_code)


def score_sum(q_row, k_row):
    total = 0
    nan = False
    for q_code, k_code in zip(q_row, k_row, strict=True):
        if e4m3_is_nan(q_code) or e4m3_is_nan(k_code):
            nan = True
            continue
        total += exact_product(q_code, k_code)
    assert fits_signed(total, 43)
    return total, nan


def round_score(total):
    magnitude = abs(total)
    if magnitude < 1 << 24:
        return total
    shift = magnitude.bit_length() - 24
    ties_away = BROKEN_RULE == "score_rounding"
    rounded = round_shift(magnitude, shift, ties_away) << shift
    return -rounded if total < 0 else rounded


def fixed_score(rounded):
    score = rounded >> 11
    assert fits_signed(score, 33)
    return score


def row_maximum(scores):
    return max(scores)


# weights

def nearest_exp2_entry(fraction):
    # k is 16 x 2^(-f/64) rounded, found by comparing (2k + 1)^64 with 2^(320 - f) in integers. No entry can be a
    # tie, because an odd number to the 64th power is never a power of two.
    k = 8
    while (2 * k + 1) ** 64 < 1 << (320 - fraction):
        k += 1
    if k == 16:
        return 7, 0
    return 6, k - 8


EXP2_TABLE = tuple(nearest_exp2_entry(fraction) for fraction in range(64))

SPEC_TABLE_RANGES = (
    (0, 2, 7, 0),
    (3, 9, 6, 7),
    (10, 15, 6, 6),
    (16, 22, 6, 5),
    (23, 30, 6, 4),
    (31, 38, 6, 3),
    (39, 48, 6, 2),
    (49, 58, 6, 1),
    (59, 63, 6, 0),
)
for first, last, table_exponent, table_mantissa in SPEC_TABLE_RANGES:
    for fraction in range(first, last + 1):
        assert EXP2_TABLE[fraction] == (table_exponent, table_mantissa), fraction
assert sum(last - first + 1 for first, last, _, _ in SPEC_TABLE_RANGES) == 64


def difference(maximum, score):
    result = maximum - score
    assert result >= 0
    return result


def clamp_difference(value):
    return min(value, 8191)


def base2_difference(clamped):
    result = (clamped * 2955) >> 15
    assert 0 <= result <= 738
    return result


def split_difference(base2):
    return base2 >> 6, base2 & 63


def exp2_entry(fraction):
    if BROKEN_RULE == "table":
        fraction = min(fraction + 1, 63)
    return EXP2_TABLE[fraction]


def weight_code(maximum, score):
    base2 = base2_difference(clamp_difference(difference(maximum, score)))
    shift, fraction = split_difference(base2)
    table_exponent, table_mantissa = exp2_entry(fraction)
    exponent = table_exponent - shift
    if exponent >= 1:
        return exponent * 8 + table_mantissa
    subnormal_shift = 1 - exponent
    if BROKEN_RULE == "weight_subnormal":
        return (8 + table_mantissa) >> subnormal_shift
    return round_shift(8 + table_mantissa, subnormal_shift)


def weight_value(code):
    value = e4m3_value(code)
    assert 0 <= value <= 512
    return value


def weight_sum(weights):
    total = sum(weights)
    assert 512 <= total <= 65536
    return total


# value accumulation

def value_product(weight, v_code):
    value = e4m3_value(v_code)
    if value is None:
        raise ValueError("a NaN value has no product")
    ties_away = BROKEN_RULE == "product_rounding"
    rounded = round_shift(weight * abs(value), 6, ties_away)
    return -rounded if value < 0 else rounded


def accumulate(accumulator, product):
    result = accumulator + product
    assert fits_signed(result, 32)
    return result


# normalization and output

def reciprocal(total_weight):
    position = total_weight.bit_length() - 1
    result = (1 << (position + 15)) // total_weight
    assert 1 << 14 <= result <= 1 << 15
    return result, position


def bf16_output(accumulator, reciprocal_value, position):
    if accumulator == 0:
        return 0x0000
    scaled = abs(accumulator) * reciprocal_value
    assert scaled < 1 << 46
    leading = scaled.bit_length() - 1
    ties_away = BROKEN_RULE == "output_rounding"
    significand = round_shift(scaled, leading - 7, ties_away)
    exponent = leading - position - 18 + 127
    if significand == 256:
        significand = 128
        exponent += 1
    assert 1 <= exponent <= 254
    sign = 0x8000 if accumulator < 0 else 0
    return sign | exponent << 7 | significand & 0x7F


def bf16_output_is_tie(accumulator, reciprocal_value):
    if accumulator == 0:
        return False
    scaled = abs(accumulator) * reciprocal_value
    shift = scaled.bit_length() - 8
    return scaled & ((1 << shift) - 1) == 1 << (shift - 1)


# head

@dataclass
class RowResult:
    sums: list
    rounded_scores: list
    scores: list
    maximum: int
    weight_codes: list
    weights: list
    total_weight: int
    accumulators: list
    reciprocal: int
    position: int
    score_nan: bool
    outputs: list = field(default_factory=list)


def nan_columns(v_rows, key_count):
    columns = [False] * HEAD_DIMENSION
    for key in range(key_count):
        for column in range(HEAD_DIMENSION):
            if e4m3_is_nan(v_rows[key][column]):
                columns[column] = True
    if BROKEN_RULE == "value_nan":
        return [False] * HEAD_DIMENSION
    return columns


def run_row(q_row, k_rows, v_rows, column_nan):
    sums = []
    score_nan = False
    for k_row in k_rows:
        total, nan = score_sum(q_row, k_row)
        sums.append(total)
        score_nan = score_nan or nan
    rounded_scores = [round_score(total) for total in sums]
    scores = [fixed_score(rounded) for rounded in rounded_scores]
    maximum = row_maximum(scores)

    weight_codes = [weight_code(maximum, score) for score in scores]
    weights = [weight_value(code) for code in weight_codes]
    total_weight = weight_sum(weights)

    accumulators = [0] * HEAD_DIMENSION
    for weight, v_row in zip(weights, v_rows, strict=True):
        for column in range(HEAD_DIMENSION):
            v_code = v_row[column]
            if e4m3_is_nan(v_code):
                v_code = 0
            accumulators[column] = accumulate(accumulators[column], value_product(weight, v_code))

    reciprocal_value, position = reciprocal(total_weight)
    row = RowResult(sums, rounded_scores, scores, maximum, weight_codes, weights, total_weight, accumulators,
                    reciprocal_value, position, score_nan)
    for column in range(HEAD_DIMENSION):
        if score_nan or column_nan[column]:
            row.outputs.append(BF16_NAN)
        else:
            row.outputs.append(bf16_output(accumulators[column], reciprocal_value, position))
    return row


def evaluate_head(q_rows, k_rows, v_rows, head_size, key_count):
    assert 1 <= head_size <= 128 and 1 <= key_count <= 128
    column_nan = nan_columns(v_rows, key_count)
    keys = k_rows[:key_count]
    values = v_rows[:key_count]
    return [run_row(q_rows[row], keys, values, column_nan) for row in range(head_size)]


def output_beats(rows):
    beats = []
    for row in rows:
        for beat in range(BEATS_PER_ROW):
            word = 0
            for index in range(8):
                word |= row.outputs[beat * 8 + index] << (16 * index)
            beats.append(word)
    return beats


def run_head(q_rows, k_rows, v_rows, head_size, key_count):
    return output_beats(evaluate_head(q_rows, k_rows, v_rows, head_size, key_count))
