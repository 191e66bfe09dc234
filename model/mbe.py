# ==========================================================================
# mbe.py
# Top-level pixel model of the motion-blur engine
# ==========================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lane import lane_pixel, pixel_word, window_size  # noqa: E402
from transform import transform_pixel  # noqa: E402

# The block's cycle timing and pixel rate are modelled in cycles.py, which
# takes its tap counts from pixel_work below.

# --------------------------------------------------------------------------
# Formats
# --------------------------------------------------------------------------

TILE_COLUMNS = 16
TILE_ROWS    = 8
SET_WORDS    = 9

# tile command fields as (name, lowest bit, width)
COMMAND_FIELDS = [
    ("tile_x",   0,  7),
    ("tile_y",   7,  7),
    ("height",   14, 3),
    ("origin_x", 17, 12),
    ("origin_y", 29, 12),
    ("shape",    41, 1),
    ("bank",     42, 1),
    ("tag",      43, 9),
    ("small",    52, 1),
]

SIGNED_FIELDS = ("origin_x", "origin_y")

# all-zero active bank, as after a core reset
ZERO_BANK = ([0] * SET_WORDS, [0] * SET_WORDS)


def _signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def encode_command(tile_x, tile_y, height, origin_x, origin_y, shape, bank, tag, small=0):
    """64-bit tile command; height is the field value, rows minus one."""
    values = dict(tile_x=tile_x, tile_y=tile_y, height=height, origin_x=origin_x,
                  origin_y=origin_y, shape=shape, bank=bank, tag=tag, small=small)
    word = 0
    for name, low, width in COMMAND_FIELDS:
        value = values[name]
        if name in SIGNED_FIELDS:
            assert -(1 << (width - 1)) <= value < (1 << (width - 1)), (name, value)
        else:
            assert 0 <= value < (1 << width), (name, value)
        word |= (value & ((1 << width) - 1)) << low
    return word


def decode_command(word):
    """Fields of a 64-bit tile command."""
    fields = {}
    for name, low, width in COMMAND_FIELDS:
        value = (word >> low) & ((1 << width) - 1)
        if name in SIGNED_FIELDS:
            value = _signed(value, width)
        fields[name] = value
    return fields


def pack_beat(banks):
    """192-bit load beat from its four 48-bit bank words."""
    return sum((word & ((1 << 48) - 1)) << (48 * bank) for bank, word in enumerate(banks))


def unpack_beat(beat):
    return [(beat >> (48 * bank)) & ((1 << 48) - 1) for bank in range(4)]


def pixel_output(pixel, index, tag):
    """64-bit output word of one pixel."""
    return pixel | (index << 48) | (tag << 55)


# --------------------------------------------------------------------------
# Tile
# --------------------------------------------------------------------------

def pixel_work(command, bank, column, row):
    """Transform results of one pixel of a tile."""
    fields = decode_command(command) if isinstance(command, int) else command
    current, previous = bank
    x = TILE_COLUMNS * fields["tile_x"] + column
    y = TILE_ROWS * fields["tile_y"] + row
    return transform_pixel(list(current), list(previous), x, y,
                           fields["origin_x"], fields["origin_y"])


def tile_pixels(command, banks, window):
    """Expected 64-bit output words of one tile, in raster order.

    command is the 64-bit tile command (or its decoded fields), banks the
    two active banks as (current, previous) pairs of nine raw register
    values each, and window the beats of the tile's window as the reader
    sends them (128, or 64 when the command's small bit is set), each a
    list of four 48-bit bank words.
    """
    fields = decode_command(command) if isinstance(command, int) else command
    small = fields.get("small", 0)
    beats = window_size(fields["shape"], small)[3]
    if len(window) != beats:
        raise ValueError("the tile's window is %d beats" % beats)
    bank = banks[fields["bank"]]
    words = []
    for row in range(fields["height"] + 1):
        for column in range(TILE_COLUMNS):
            work = pixel_work(fields, bank, column, row)
            pixel = lane_pixel(window, fields["shape"], work["position_u"], work["position_v"],
                               work["step_u"], work["step_v"], work["taps"], small)
            index = TILE_COLUMNS * row + column
            words.append(pixel_output(pixel_word(pixel), index, fields["tag"]))
    return words
