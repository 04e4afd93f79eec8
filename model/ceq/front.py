# ==============================================================================
# front.py  Ingress slot timing, slot contexts and channel estimate
# ==============================================================================

import functools

import numpy as np

from ceq import scramble

SLOT_SAMPLES = 5120
FRAME_SAMPLES = 76800
FRAME_BLOCKS = 150
MACRO_WORDS = 512
SLOT_MACROS = 10
SLOTS_PER_FRAME = 15
DEADLINE_SAMPLE = 4992
ESTIMATOR_LAG = 16
ESTIMATOR_TAPS = 8
PILOT_COUNT = (6, 8, 5, 7, 6, 8, 8, 8)


# ------------------------------------------------------------------------------
# User slot timing
# ------------------------------------------------------------------------------

def frame_start(offset):
    """Frame sample at which the user's frame starts (offset in 256-chip blocks)."""
    return MACRO_WORDS * (offset % FRAME_BLOCKS)


def slot_position(frame_sample, offset):
    """Slot number and slot sample n of a frame sample, for the user's offset."""
    relative = (frame_sample - frame_start(offset)) % FRAME_SAMPLES
    return relative // SLOT_SAMPLES, relative % SLOT_SAMPLES


def slot_start_sample(offset, slot):
    return (frame_start(offset) + SLOT_SAMPLES * slot) % FRAME_SAMPLES


def deadline_sample(offset, slot):
    return (slot_start_sample(offset, slot) + DEADLINE_SAMPLE) % FRAME_SAMPLES


def slot_block(offset):
    return (offset % FRAME_BLOCKS) % SLOT_MACROS


def buffer_address(frame_sample):
    return frame_sample % SLOT_SAMPLES


def estimator_address(write_address):
    return (write_address - ESTIMATOR_LAG) % SLOT_SAMPLES


def slot_events(frame_sample, offsets):
    """Users whose slot sample 0 and deadline sample are at this frame sample."""
    starts = []
    deadlines = []
    for user, offset in enumerate(offsets):
        _, n = slot_position(frame_sample, offset)
        if n == 0:
            starts.append(user)
        if n == DEADLINE_SAMPLE:
            deadlines.append(user)
    return starts, deadlines


class FrameCounter:
    """Frame sample count of the ingress: lock, count and re-alignment."""

    def __init__(self):
        self.locked = False
        self.sample = 0

    def accept(self, frame):
        """Next sample time with dfe_valid; returns the frame sample or None."""
        if frame:
            self.locked = True
            self.sample = 0
            return 0
        if not self.locked:
            return None
        self.sample = (self.sample + 1) % FRAME_SAMPLES
        return self.sample


# ------------------------------------------------------------------------------
# Slot context
# ------------------------------------------------------------------------------

@functools.lru_cache(maxsize=1)
def slot_jump_columns():
    return tuple(scramble.jump_matrix(scramble.x_step, scramble.SLOT_CHIPS))


def x_state(code, slot):
    """x register at chip 0 of the slot, by repeated one-slot jumps as the RTL does."""
    state = scramble.x_initial(code)
    columns = slot_jump_columns()
    for _ in range(slot):
        state = scramble.apply_matrix(columns, state)
    return state


@functools.lru_cache(maxsize=None)
def y_state(slot):
    return scramble.advance(scramble.y_initial(), scramble.y_step, scramble.SLOT_CHIPS * slot)


def slot_context(settings, north, slot, block):
    """Context latched at the write of slot sample 0.

    settings holds the active image of the user (enable, code, offset,
    noise_shift, amp_shift, llr_shift) and north the latest north word
    (format, beta_c, beta_ed_sf2, beta_ed_sf4).
    """
    return {
        "enable": int(settings["enable"]),
        "slot": slot,
        "block": block,
        "format": north["format"],
        "beta_c": north["beta_c"] if north["beta_c"] != 0 else 1,
        "beta_ed_sf2": north["beta_ed_sf2"],
        "beta_ed_sf4": north["beta_ed_sf4"],
        "noise_shift": settings["noise_shift"],
        "amp_shift": settings["amp_shift"],
        "llr_shift": settings["llr_shift"],
        "x_state": x_state(settings["code"], slot),
        "y_state": y_state(slot),
    }


# ------------------------------------------------------------------------------
# Channel estimate
# ------------------------------------------------------------------------------

def pilot_window(ctx):
    """Slot samples n in [0, end) read by the estimator."""
    return MACRO_WORDS * PILOT_COUNT[ctx["format"]] + 7


def pilot_chips(ctx):
    count = scramble.SLOT_CHIPS // 10 * PILOT_COUNT[ctx["format"]]
    first = scramble.SLOT_CHIPS * ctx["slot"]
    return scramble.chips(ctx["x_state"], ctx["y_state"], first, count)


def estimate(rx, ctx):
    """Raw pilot correlation acc[antenna][tap][re, im], as the estimator holds it.

    acc[a][k] = sum over pilot chips c of r_a[2c + k] * conj(j * S(i0 + c)).
    """
    code_real, code_imag = pilot_chips(ctx)
    count = len(code_real)
    # conj(j * S) = -Si - j * Sr
    weight_real = -code_imag
    weight_imag = -code_real
    acc = np.zeros((2, ESTIMATOR_TAPS, 2), dtype=np.int64)
    for antenna in range(2):
        sample_real = np.asarray(rx[2 * antenna], dtype=np.int64)
        sample_imag = np.asarray(rx[2 * antenna + 1], dtype=np.int64)
        for tap in range(ESTIMATOR_TAPS):
            index = 2 * np.arange(count) + tap
            real = sample_real[index]
            imag = sample_imag[index]
            acc[antenna, tap, 0] = int(np.sum(real * weight_real - imag * weight_imag))
            acc[antenna, tap, 1] = int(np.sum(real * weight_imag + imag * weight_real))
    return acc


def unpack_samples(words):
    """DFE words to (r0_re, r0_im, r1_re, r1_im) int64 arrays."""
    words = np.asarray(words, dtype=np.int64)
    fields = []
    for shift in (0, 8, 16, 24):
        value = (words >> shift) & 0xFF
        fields.append(np.where(value >= 128, value - 256, value))
    return tuple(fields)
