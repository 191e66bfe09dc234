# ==========================================================================
# transform.py
# Bit-exact model of the transform unit
# ==========================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from params import FRACTION_BITS, POSITION_BITS, WORK_BITS  # noqa: E402

# --------------------------------------------------------------------------
# Widths
# --------------------------------------------------------------------------

F = FRACTION_BITS
P = POSITION_BITS

LINEAR_FRACTION      = 27         # a, b, d, e, i
OFFSET_FRACTION      = 15         # c, f
PERSPECTIVE_FRACTION = 37         # g, h

NUMERATOR_FRACTION   = P + 9      # sums of the numerator dot products
DENOMINATOR_FRACTION = P + 20     # sum of the denominator dot product
MANTISSA_FRACTION    = P + 16     # normalized denominator
SCALED_FRACTION      = P + 6      # numerator after the exponent shift
SCALED_INTEGER       = 13         # scaled numerator magnitude below 2^13
QUOTIENT_FRACTION    = P + 4      # quotients, velocity
PRODUCT_FRACTION     = P + 6      # first quotient product
CORRECTION_FRACTION  = P - 8      # first quotient as the correction operand
RESIDUAL_FRACTION    = P + 17     # second Newton residual

SEED_INDEX_BITS      = 6
SEED_FRACTION        = 9
NEWTON_MANTISSA      = 16         # mantissa bits used by the first step
RESIDUAL1_FRACTION   = 17         # first Newton residual
RECIPROCAL_FRACTION  = 17         # r1

TAP_RECIPROCAL       = P + 7      # 1/N table

EXPONENT_MIN         = -4
EXPONENT_MAX         = 5

POSITION_WIDTH       = 10 + P
STEP_WIDTH           = 5 + P


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

def seed_entry(index):
    """Reciprocal seed for mantissas in [1 + index/64, 1 + (index+1)/64)."""
    divisor = 2 * (1 << SEED_INDEX_BITS) + 2 * index + 1
    numerator = 1 << (SEED_FRACTION + SEED_INDEX_BITS + 1)
    return (2 * numerator + divisor) // (2 * divisor)


SEED_TABLE = [seed_entry(k) for k in range(1 << SEED_INDEX_BITS)]


def tap_reciprocal_entry(taps):
    """round(2^TAP_RECIPROCAL / taps), halves rounded up."""
    return ((1 << (TAP_RECIPROCAL + 1)) + taps) // (2 * taps)


TAP_RECIPROCAL_TABLE = [0] + [tap_reciprocal_entry(n) for n in range(1, 16)]


# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------

def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def shift_floor(value, right):
    """value / 2^right rounded down; a negative shift is a left shift."""
    if right >= 0:
        return value >> right
    return value << (-right)


def clamp(value, low, high):
    return max(low, min(high, value))


def check_range(value, width, signed=True):
    if signed:
        assert -(1 << (width - 1)) <= value < (1 << (width - 1)), (value, width)
    else:
        assert 0 <= value < (1 << width), (value, width)
    return value


# --------------------------------------------------------------------------
# Register encoding
# --------------------------------------------------------------------------

REGISTER_FRACTIONS = [
    LINEAR_FRACTION, LINEAR_FRACTION, OFFSET_FRACTION,
    LINEAR_FRACTION, LINEAR_FRACTION, OFFSET_FRACTION,
    PERSPECTIVE_FRACTION, PERSPECTIVE_FRACTION, LINEAR_FRACTION,
]


def coefficient_registers(values):
    """Register words for real coefficients a..i, rounded and saturated."""
    words = []
    for value, fraction in zip(values, REGISTER_FRACTIONS):
        raw = clamp(round(value * (1 << fraction)), -(1 << 31), (1 << 31) - 1)
        words.append(raw & 0xFFFFFFFF)
    return words


# --------------------------------------------------------------------------
# One field
# --------------------------------------------------------------------------

def _denominator(coefficients, x, y):
    g = to_signed(coefficients[6], 32)
    h = to_signed(coefficients[7], 32)
    i = to_signed(coefficients[8], 32)
    shift = PERSPECTIVE_FRACTION - DENOMINATOR_FRACTION
    gx = shift_floor(g * x, shift)
    hy = shift_floor(h * y, shift)
    it = shift_floor(i, LINEAR_FRACTION - DENOMINATOR_FRACTION)
    return check_range(gx + hy + it, DENOMINATOR_FRACTION + 7)


def _numerator(coefficients, x, y, first):
    a = to_signed(coefficients[first], 32)
    b = to_signed(coefficients[first + 1], 32)
    c = to_signed(coefficients[first + 2], 32)
    shift = LINEAR_FRACTION - NUMERATOR_FRACTION
    ax = shift_floor(a * x, shift)
    by = shift_floor(b * y, shift)
    ct = shift_floor(c, OFFSET_FRACTION - NUMERATOR_FRACTION)
    return check_range(ax + by + ct, NUMERATOR_FRACTION + 18)


def _normalize(denominator):
    """Validity, exponent and mantissa of the denominator."""
    if denominator < (1 << (DENOMINATOR_FRACTION + EXPONENT_MIN)):
        return False, 0, 1 << MANTISSA_FRACTION
    exponent = denominator.bit_length() - 1 - DENOMINATOR_FRACTION
    assert EXPONENT_MIN <= exponent <= EXPONENT_MAX
    mantissa = shift_floor(denominator,
                           DENOMINATOR_FRACTION - MANTISSA_FRACTION + exponent)
    check_range(mantissa - (1 << MANTISSA_FRACTION), MANTISSA_FRACTION, False)
    return True, exponent, mantissa


def _reciprocal(mantissa):
    """First Newton step from the seed, and the second residual."""
    index = (mantissa >> (MANTISSA_FRACTION - SEED_INDEX_BITS)) & ((1 << SEED_INDEX_BITS) - 1)
    seed = SEED_TABLE[index]

    product1_fraction = NEWTON_MANTISSA + SEED_FRACTION
    mantissa1 = mantissa >> (MANTISSA_FRACTION - NEWTON_MANTISSA)
    product1 = mantissa1 * seed
    residual1 = (1 << product1_fraction) - 1 - product1
    residual1 = residual1 >> (product1_fraction - RESIDUAL1_FRACTION)
    check_range(residual1, 12)
    correction1 = (seed * residual1) >> (SEED_FRACTION + RESIDUAL1_FRACTION - RECIPROCAL_FRACTION)
    reciprocal1 = (seed << (RECIPROCAL_FRACTION - SEED_FRACTION)) + correction1
    check_range(reciprocal1, RECIPROCAL_FRACTION, False)

    product2_fraction = MANTISSA_FRACTION + RECIPROCAL_FRACTION
    product2 = mantissa * reciprocal1
    residual2 = (1 << product2_fraction) - 1 - product2
    residual2 = residual2 >> (product2_fraction - RESIDUAL_FRACTION)
    check_range(residual2, RESIDUAL_FRACTION - 12)
    return reciprocal1, residual2


def _quotient(numerator, exponent, reciprocal1, residual2):
    """Scaled numerator times r1, corrected by the second residual."""
    scaled = shift_floor(numerator, NUMERATOR_FRACTION - SCALED_FRACTION + exponent)
    limit = 1 << (SCALED_INTEGER + SCALED_FRACTION)
    overflow = scaled < -limit or scaled >= limit
    scaled = clamp(scaled, -limit, limit - 1)

    product = scaled * reciprocal1
    product = product >> (SCALED_FRACTION + RECIPROCAL_FRACTION - PRODUCT_FRACTION)
    check_range(product, SCALED_INTEGER + 1 + PRODUCT_FRACTION)

    operand = product >> (PRODUCT_FRACTION - CORRECTION_FRACTION)
    correction = (operand * residual2) >> (CORRECTION_FRACTION + RESIDUAL_FRACTION - PRODUCT_FRACTION)
    quotient = (product + correction) >> (PRODUCT_FRACTION - QUOTIENT_FRACTION)
    check_range(quotient, SCALED_INTEGER + 1 + QUOTIENT_FRACTION)
    return quotient, overflow


def transform_field(coefficients, x, y):
    """Returns (u, v, usable) with u, v in units of 2^-QUOTIENT_FRACTION."""
    denominator = _denominator(coefficients, x, y)
    valid, exponent, mantissa = _normalize(denominator)
    if not valid:
        return 0, 0, False
    reciprocal1, residual2 = _reciprocal(mantissa)
    numerator_u = _numerator(coefficients, x, y, 0)
    numerator_v = _numerator(coefficients, x, y, 3)
    u, overflow_u = _quotient(numerator_u, exponent, reciprocal1, residual2)
    v, overflow_v = _quotient(numerator_v, exponent, reciprocal1, residual2)
    return u, v, not (overflow_u or overflow_v)


# --------------------------------------------------------------------------
# Pixel
# --------------------------------------------------------------------------

def _position(quotient, origin):
    offset = quotient - (origin << QUOTIENT_FRACTION)
    shift = QUOTIENT_FRACTION - P
    rounded = (offset + (1 << (shift - 1))) >> shift
    limit = 1 << (POSITION_WIDTH - 1)
    return clamp(rounded, -limit, limit - 1)


def _tap_count(velocity_u, velocity_v):
    limit = 1 << (4 + F)
    shift = QUOTIENT_FRACTION - F
    short_u = clamp(velocity_u >> shift, -limit, limit - 1)
    short_v = clamp(velocity_v >> shift, -limit, limit - 1)
    length = short_u * short_u + short_v * short_v
    count = 0
    for k in range(1, 16):
        if length >= (k * k) << (2 * F):
            count += 1
    return count + 1


def _step(velocity, taps):
    limit = 1 << (STEP_WIDTH - 1)
    if taps == 16:
        shift = QUOTIENT_FRACTION - P + 4
        rounded = (velocity + (1 << (shift - 1))) >> shift
        return clamp(rounded, -limit, limit - 1)
    check_range(velocity, 5 + QUOTIENT_FRACTION)
    shift = QUOTIENT_FRACTION + TAP_RECIPROCAL - P
    product = velocity * TAP_RECIPROCAL_TABLE[taps]
    rounded = (product + (1 << (shift - 1))) >> shift
    return check_range(rounded, STEP_WIDTH)


def transform_pixel(current, previous, x, y, origin_x, origin_y):
    """Work item values of one output pixel."""
    check_range(x, 11, False)
    check_range(y, 10, False)
    check_range(origin_x, 12)
    check_range(origin_y, 12)
    for word in list(current) + list(previous):
        check_range(word, 32, False)

    u_current, v_current, usable_current = transform_field(current, x, y)
    u_previous, v_previous, usable_previous = transform_field(previous, x, y)

    if usable_current and usable_previous:
        velocity_u = u_previous - u_current
        velocity_v = v_previous - v_current
    else:
        velocity_u = 0
        velocity_v = 0

    taps = _tap_count(velocity_u, velocity_v)
    return {
        "position_u": _position(u_current, origin_x),
        "position_v": _position(v_current, origin_y),
        "step_u": _step(velocity_u, taps),
        "step_v": _step(velocity_v, taps),
        "taps": taps,
    }


# --------------------------------------------------------------------------
# Work item
# --------------------------------------------------------------------------

WORK_FIELDS = [
    ("position_u", POSITION_WIDTH),
    ("position_v", POSITION_WIDTH),
    ("step_u",     STEP_WIDTH),
    ("step_v",     STEP_WIDTH),
    ("taps",       4),
    ("shape",      1),
    ("small",      1),
    ("slot",       2),
    ("index",      7),
    ("tag",        9),
    ("last",       1),
]

assert sum(width for _, width in WORK_FIELDS) == WORK_BITS


def pack_work(result, shape, small, slot, index, tag, last):
    """The WORK_BITS-wide work item as an integer."""
    values = dict(result)
    values["taps"] = result["taps"] - 1
    values.update(shape=shape, small=small, slot=slot, index=index, tag=tag, last=last)
    word = 0
    offset = 0
    for name, width in WORK_FIELDS:
        word |= (values[name] & ((1 << width) - 1)) << offset
        offset += width
    return word


def unpack_work(word):
    """Fields of a work item, signed where they are signed."""
    fields = {}
    offset = 0
    for name, width in WORK_FIELDS:
        value = (word >> offset) & ((1 << width) - 1)
        if name.startswith(("position", "step")):
            value = to_signed(value, width)
        fields[name] = value
        offset += width
    fields["taps"] += 1
    return fields
