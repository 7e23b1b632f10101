# ============================================================================
# fp_reference.py : exact binary32 arithmetic of the interpolator
# ============================================================================

from fractions import Fraction

QUIET_NAN = 0x7FC00000
MIN_NORMAL = Fraction(1, 2 ** 126)
OVERFLOW = Fraction(2 ** 128)


def decode(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan", sign) if fraction else ("inf", sign)
    if exponent == 0:
        return ("zero", sign)
    value = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return ("num", -value if sign else value)


def encode_value(value):
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    exponent = 0
    while magnitude >= 2:
        magnitude /= 2
        exponent += 1
    while magnitude < 1:
        magnitude *= 2
        exponent -= 1
    fraction = int(magnitude * (1 << 23)) & 0x7FFFFF
    return (sign << 31) | ((exponent + 127) << 23) | fraction


def round_result(value, zero_sign):
    if value == 0:
        return zero_sign << 31
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    exponent = 0
    scaled = magnitude
    while scaled >= 2:
        scaled /= 2
        exponent += 1
    while scaled < 1:
        scaled *= 2
        exponent -= 1
    units = scaled * (1 << 23)
    whole = units.numerator // units.denominator
    remainder = units - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole & 1):
        whole += 1
    rounded = Fraction(whole, 1 << 23) * Fraction(2) ** exponent
    if rounded < MIN_NORMAL:
        return sign << 31
    if rounded >= OVERFLOW:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | encode_value(rounded)


def add(left, right):
    left_kind, left_value = decode(left)
    right_kind, right_value = decode(right)
    if left_kind == "nan" or right_kind == "nan":
        return QUIET_NAN
    if left_kind == "inf" and right_kind == "inf":
        return QUIET_NAN if left_value != right_value else (left_value << 31) | 0x7F800000
    if left_kind == "inf":
        return (left_value << 31) | 0x7F800000
    if right_kind == "inf":
        return (right_value << 31) | 0x7F800000
    if left_kind == "zero" and right_kind == "zero":
        return (left_value & right_value) << 31
    left_number = 0 if left_kind == "zero" else left_value
    right_number = 0 if right_kind == "zero" else right_value
    total = left_number + right_number
    if total == 0:
        return 0
    return round_result(total, 0)


def multiply(coefficient, offset):
    kind, value = decode(coefficient)
    offset_sign = 1 if offset < 0 else 0
    if kind == "nan":
        return QUIET_NAN
    if kind == "inf":
        if offset == 0:
            return QUIET_NAN
        return ((value ^ offset_sign) << 31) | 0x7F800000
    if kind == "zero" or offset == 0:
        sign = (value if kind == "zero" else (1 if value < 0 else 0)) ^ offset_sign
        return sign << 31
    return round_result(value * offset, 0)


def interpolate(a, b, c, x, y):
    v0 = add(add(multiply(a, x), multiply(b, y)), c)
    return [v0, add(v0, a), add(v0, b), add(v0, add(a, b))]
