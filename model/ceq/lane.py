# ==============================================================================
# lane.py  User lane: equalizer, descrambler and despreader
# ==============================================================================

import numpy as np

from ceq import scramble

SLOT_CHIPS = 2560
WINDOW_SAMPLES = 32
LANE_READS = 5150
FIRST_SAMPLE = -12
OUTPUT_SHIFT = 6
PILOT_COUNT = (6, 8, 5, 7, 6, 8, 8, 8)

KIND_SF2 = 0
KIND_SF4 = 1
KIND_PILOT = 2


# ------------------------------------------------------------------------------
# Integer helpers
# ------------------------------------------------------------------------------

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def pilot_count(format_number):
    return PILOT_COUNT[format_number & 7]


# ------------------------------------------------------------------------------
# Equalizer
# ------------------------------------------------------------------------------

def fir_sums(rx, taps):
    """Exact complex sums acc[c] for every chip of the slot."""
    taps = np.asarray(taps, dtype=np.int64)
    samples = [np.asarray(r, dtype=np.int64) for r in rx]
    if any(len(r) != LANE_READS for r in samples):
        raise ValueError("rx must hold samples -12 .. 5137 of the slot")
    acc_re = np.zeros(SLOT_CHIPS, dtype=np.int64)
    acc_im = np.zeros(SLOT_CHIPS, dtype=np.int64)
    last = 2 * (SLOT_CHIPS - 1)
    for antenna in range(2):
        r_re = samples[2 * antenna]
        r_im = samples[2 * antenna + 1]
        for k in range(WINDOW_SAMPLES):
            w_re = int(taps[antenna, k, 0])
            w_im = int(taps[antenna, k, 1])
            x_re = r_re[k:k + last + 1:2]
            x_im = r_im[k:k + last + 1:2]
            acc_re += w_re * x_re - w_im * x_im
            acc_im += w_re * x_im + w_im * x_re
    return acc_re, acc_im


def fir(rx, taps):
    acc_re, acc_im = fir_sums(rx, taps)
    y_re = saturate(acc_re >> OUTPUT_SHIFT, 16)
    y_im = saturate(acc_im >> OUTPUT_SHIFT, 16)
    return y_re, y_im


# ------------------------------------------------------------------------------
# Descrambler
# ------------------------------------------------------------------------------

def code_chips(ctx):
    first = SLOT_CHIPS * int(ctx["slot"])
    return scramble.chips(int(ctx["x_state"]), int(ctx["y_state"]), first, SLOT_CHIPS)


def descramble(y_re, y_im, code_re, code_im):
    d_re = y_re * code_re + y_im * code_im
    d_im = y_im * code_re - y_re * code_im
    return d_re, d_im


# ------------------------------------------------------------------------------
# Despreader
# ------------------------------------------------------------------------------

def despread_sf2(d_re, d_im, m):
    re = (int(d_re[2 * m]) - int(d_re[2 * m + 1])) >> 1
    im = (int(d_im[2 * m]) - int(d_im[2 * m + 1])) >> 1
    return int(saturate(re, 16)), int(saturate(im, 16))


def despread_sf4(d_re, d_im, m):
    c = 4 * m
    re = (int(d_re[c]) + int(d_re[c + 1]) - int(d_re[c + 2]) - int(d_re[c + 3])) >> 2
    im = (int(d_im[c]) + int(d_im[c + 1]) - int(d_im[c + 2]) - int(d_im[c + 3])) >> 2
    return int(saturate(re, 16)), int(saturate(im, 16))


def despread_pilot(d_re, d_im, i):
    first = 256 * i
    re = int(d_re[first:first + 256].sum()) >> 8
    im = int(d_im[first:first + 256].sum()) >> 8
    return int(saturate(re, 16)), int(saturate(im, 16))


def symbols(d_re, d_im, format_number):
    """Symbol records in the order in which the lane emits them."""
    pilots = pilot_count(format_number)
    records = []
    for c in range(SLOT_CHIPS):
        if c % 4 == 1:
            records.append((KIND_SF2, 0) + despread_sf2(d_re, d_im, c // 2))
        if c % 4 == 3:
            records.append((KIND_SF2, 0) + despread_sf2(d_re, d_im, c // 2))
            last = 1 if c == SLOT_CHIPS - 1 else 0
            records.append((KIND_SF4, last) + despread_sf4(d_re, d_im, c // 4))
        if c % 256 == 255 and c // 256 < pilots:
            records.append((KIND_PILOT, 0) + despread_pilot(d_re, d_im, c // 256))
    return records


# ------------------------------------------------------------------------------
# Whole lane
# ------------------------------------------------------------------------------

def equalize(rx, taps, ctx):
    """Symbol records (kind, last, re, im) of one slot, in lane order.

    rx = (r0_re, r0_im, r1_re, r1_im) holds samples n = -12 .. 5137 of the slot,
    taps has shape (2, 32, 2) as [antenna][tap][re/im], ctx holds the slot
    context fields.
    """
    y_re, y_im = fir(rx, taps)
    code_re, code_im = code_chips(ctx)
    d_re, d_im = descramble(y_re, y_im, code_re, code_im)
    return symbols(d_re, d_im, int(ctx["format"]))


def record_word(record):
    """35-bit sym_data value {kind, last, re, im} of a record."""
    kind, last, re, im = record
    return (kind << 33) | (last << 32) | ((re & 0xFFFF) << 16) | (im & 0xFFFF)
