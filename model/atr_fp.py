# ============================================================================
# atr_fp.py : exact binary32 arithmetic of the interpolator
# ============================================================================

from fractions import Fraction

QUIET_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
SIGN_BIT = 0x80000000


# ----------------------------------------------------------------------------
# Decoding
# ----------------------------------------------------------------------------

def is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def is_infinity(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF == 0


def is_zero(bits):
    # Subnormal inputs read as zero of the same sign
    return (bits >> 23) & 0xFF == 0


def sign_of(bits):
    return bits >> 31


def value_of(bits):
    exponent = (bits >> 23) & 0xFF
    mantissa = (bits & 0x7FFFFF) | 0x800000
    magnitude = Fraction(mantissa) * Fraction(2) ** (exponent - 150)
    return -magnitude if sign_of(bits) else magnitude


def zero(sign):
    return SIGN_BIT if sign else 0


def infinity(sign):
    return POSITIVE_INFINITY | (SIGN_BIT if sign else 0)


# ----------------------------------------------------------------------------
# Rounding
# ----------------------------------------------------------------------------

def round_value(value):
    """Round a nonzero exact value to binary32 bits.

    The significand is rounded to 24 bits with an unbounded exponent, ties to
    even. Results below 2^-126 then become a signed zero and results of 2^128
    or more an infinity.
    """
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value

    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    if Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1

    scaled = magnitude / Fraction(2) ** (exponent - 23)
    significand = scaled.numerator // scaled.denominator
    remainder = scaled - significand
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1

    if exponent < -126:
        return zero(sign)
    if exponent > 127:
        return infinity(sign)
    return (sign << 31) | ((exponent + 127) << 23) | (significand - (1 << 23))


# ----------------------------------------------------------------------------
# Operations
# ----------------------------------------------------------------------------

def add(x, y):
    if is_nan(x) or is_nan(y):
        return QUIET_NAN

    if is_infinity(x) and is_infinity(y):
        return x if sign_of(x) == sign_of(y) else QUIET_NAN
    if is_infinity(x):
        return x
    if is_infinity(y):
        return y

    if is_zero(x) and is_zero(y):
        return zero(sign_of(x) & sign_of(y))
    if is_zero(x):
        return y
    if is_zero(y):
        return x

    exact = value_of(x) + value_of(y)
    if exact == 0:
        return 0
    return round_value(exact)


def multiply(x, y):
    if is_nan(x) or is_nan(y):
        return QUIET_NAN

    sign = sign_of(x) ^ sign_of(y)
    if is_infinity(x) or is_infinity(y):
        if is_zero(x) or is_zero(y):
            return QUIET_NAN
        return infinity(sign)
    if is_zero(x) or is_zero(y):
        return zero(sign)

    return round_value(value_of(x) * value_of(y))


def from_integer(number):
    if number == 0:
        return 0
    return round_value(Fraction(number))


# ----------------------------------------------------------------------------
# Plane evaluation
# ----------------------------------------------------------------------------

def interpolate(a, b, c, x0, y0):
    """Values of pixels (0,0), (1,0), (0,1), (1,1) of one component."""
    x_value = from_integer(x0)
    y_value = from_integer(y0)

    origin = add(add(multiply(a, x_value), multiply(b, y_value)), c)
    right = add(origin, a)
    below = add(origin, b)
    diagonal = add(origin, add(a, b))
    return [origin, right, below, diagonal]
