# ==========================================================================
# lane.py
# Bit-exact model of one lane's pixel arithmetic
# ==========================================================================

try:
    from params import FRACTION_BITS, POSITION_BITS
except ImportError:
    from .params import FRACTION_BITS, POSITION_BITS

# --------------------------------------------------------------------------
# Sizes
# --------------------------------------------------------------------------

WIDE = 0
TALL = 1

# columns, rows and quads per row of each shape
WINDOW_COLUMNS = {WIDE: 32, TALL: 20}
WINDOW_ROWS    = {WIDE: 16, TALL: 24}
QUADS_PER_ROW  = {WIDE: 16, TALL: 10}

# small window, one quarter of a bank, for either shape
SMALL_COLUMNS  = 20
SMALL_ROWS     = 12
SMALL_QUADS    = 10

BEATS          = 128
SMALL_BEATS    = 64
COMPONENT_BITS = 12
COMPONENT_MAX  = (1 << COMPONENT_BITS) - 1

# work item field widths
POSITION_WIDTH = 10 + POSITION_BITS
STEP_WIDTH     = 5 + POSITION_BITS

# fraction bits dropped from a tap position before the clamp
DROPPED_BITS    = POSITION_BITS - FRACTION_BITS

# fraction bits kept after each interpolation
GUARD_BITS      = 2

# fraction bits of the reciprocal table
RECIPROCAL_BITS = 18


# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------

def wrap(value, width):
    """Two's complement value of the low width bits."""
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def reciprocal(taps):
    """1/N with RECIPROCAL_BITS fraction bits, rounded to nearest."""
    return ((1 << RECIPROCAL_BITS) + taps // 2) // taps


RECIPROCAL_TABLE = [reciprocal(taps) for taps in range(1, 17)]


def window_size(shape, small):
    """Columns, rows, quads per row and beats of a tile's window."""
    if small:
        return SMALL_COLUMNS, SMALL_ROWS, SMALL_QUADS, SMALL_BEATS
    return WINDOW_COLUMNS[shape], WINDOW_ROWS[shape], QUADS_PER_ROW[shape], BEATS


def clamp(position, size):
    """Tap position truncated to FRACTION_BITS and clamped to the window.

    Returns the integer pixel and the fraction of the footprint's
    top-left corner, so that the 2x2 footprint lies inside size pixels.
    """
    value = position >> DROPPED_BITS
    limit = ((size - 1) << FRACTION_BITS) - 1
    value = min(max(value, 0), limit)
    return value >> FRACTION_BITS, value & ((1 << FRACTION_BITS) - 1)


def window_pixel(window, quads, column, row):
    """48-bit source pixel at (column, row) of a window of quads per row."""
    beat = (row >> 1) * quads + (column >> 1)
    bank = 2 * (row & 1) + (column & 1)
    return window[beat][bank]


def component(pixel, index):
    return (pixel >> (COMPONENT_BITS * index)) & COMPONENT_MAX


# --------------------------------------------------------------------------
# Arithmetic
# --------------------------------------------------------------------------

def horizontal(left, right, fraction):
    """Horizontal blend rounded to GUARD_BITS fraction bits."""
    exact = (left << FRACTION_BITS) + (right - left) * fraction
    shift = FRACTION_BITS - GUARD_BITS
    return (exact + (1 << (shift - 1))) >> shift


def vertical(top, bottom, fraction):
    """Vertical blend rounded to GUARD_BITS fraction bits."""
    exact = (top << FRACTION_BITS) + (bottom - top) * fraction
    return (exact + (1 << (FRACTION_BITS - 1))) >> FRACTION_BITS


def bilinear(top_left, top_right, bottom_left, bottom_right, fraction_u, fraction_v):
    top = horizontal(top_left, top_right, fraction_u)
    bottom = horizontal(bottom_left, bottom_right, fraction_u)
    return vertical(top, bottom, fraction_v)


def normalize(total, taps):
    """Mean of taps values, rounded to 12 bits and saturated."""
    shift = RECIPROCAL_BITS + GUARD_BITS
    mean = (total * RECIPROCAL_TABLE[taps - 1] + (1 << (shift - 1))) >> shift
    return min(mean, COMPONENT_MAX)


def tap_positions(position_u, position_v, step_u, step_v, taps):
    """Tap positions p_k = p_0 + k s, k = 0 to taps - 1."""
    position_u = wrap(position_u, POSITION_WIDTH)
    position_v = wrap(position_v, POSITION_WIDTH)
    step_u = wrap(step_u, STEP_WIDTH)
    step_v = wrap(step_v, STEP_WIDTH)
    return [(position_u + k * step_u, position_v + k * step_v) for k in range(taps)]


def tap_values(window, shape, small, position_u, position_v):
    """Interpolated value of each component at one tap position."""
    columns, rows, quads, _ = window_size(shape, small)
    column, fraction_u = clamp(position_u, columns)
    row, fraction_v = clamp(position_v, rows)
    top_left = window_pixel(window, quads, column, row)
    top_right = window_pixel(window, quads, column + 1, row)
    bottom_left = window_pixel(window, quads, column, row + 1)
    bottom_right = window_pixel(window, quads, column + 1, row + 1)
    return [bilinear(component(top_left, index), component(top_right, index),
                     component(bottom_left, index), component(bottom_right, index),
                     fraction_u, fraction_v)
            for index in range(4)]


# --------------------------------------------------------------------------
# Lane pixel
# --------------------------------------------------------------------------

def lane_pixel(window, shape, position_u, position_v, step_u, step_v, taps, small=0):
    """Blurred pixel of one work item as (y, cb, cr, key).

    window is the beats of the tile's window as carried on the load port,
    each [bank0, bank1, bank2, bank3], 128 for a full window and 64 for a
    small one. shape is 0 (wide) or 1 (tall) and small is 1 for the 20x12
    window, which the shape does not affect. Positions and steps are raw
    work item values with POSITION_BITS fraction bits, and taps is the tap
    count, 1 to 16.
    """
    if small not in (0, 1):
        raise ValueError("small must be 0 or 1")
    if shape not in (WIDE, TALL):
        raise ValueError("shape must be 0 or 1")
    beats = window_size(shape, small)[3]
    if len(window) != beats:
        raise ValueError("a %s window holds %d beats" % ("small" if small else "full", beats))
    if not 1 <= taps <= 16:
        raise ValueError("taps must be 1 to 16")

    totals = [0, 0, 0, 0]
    for tap_u, tap_v in tap_positions(position_u, position_v, step_u, step_v, taps):
        values = tap_values(window, shape, small, tap_u, tap_v)
        totals = [total + value for total, value in zip(totals, values)]

    return tuple(normalize(total, taps) for total in totals)


def pixel_word(pixel):
    """48-bit pixel word from (y, cb, cr, key)."""
    word = 0
    for index, value in enumerate(pixel):
        word |= value << (COMPONENT_BITS * index)
    return word
