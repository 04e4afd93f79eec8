# ==============================================================================
# scramble.py  Uplink long scrambling code generator
# ==============================================================================

import numpy as np

FRAME_CHIPS = 38400
SLOT_CHIPS = 2560
STATE_BITS = 25


# ------------------------------------------------------------------------------
# Register steps
# ------------------------------------------------------------------------------

def x_initial(code):
    bits = [(code >> k) & 1 for k in range(24)]
    return sum(b << k for k, b in enumerate(bits)) | (1 << 24)


def y_initial():
    return (1 << STATE_BITS) - 1


def x_step(state):
    feedback = ((state >> 3) ^ state) & 1
    return (state >> 1) | (feedback << 24)


def y_step(state):
    feedback = ((state >> 3) ^ (state >> 2) ^ (state >> 1) ^ state) & 1
    return (state >> 1) | (feedback << 24)


def bit(state, k):
    return (state >> k) & 1


# ------------------------------------------------------------------------------
# Chip sequence
# ------------------------------------------------------------------------------

def chips(x_state, y_state, first_index, count):
    """Complex code chips S(i) for i = first_index .. first_index + count - 1.

    x_state and y_state hold x(i0..i0+24) and y(i0..i0+24) with i0 = first_index.
    Returns two int arrays (real, imaginary), each +1 or -1.
    """
    real = np.empty(count, dtype=np.int64)
    imag = np.empty(count, dtype=np.int64)
    x = x_state
    y = y_state
    held_c2 = 1
    for offset in range(count):
        i = first_index + offset
        c1 = 1 - 2 * (bit(x, 0) ^ bit(y, 0))
        c2 = 1 - 2 * (bit(x, 4) ^ bit(x, 7) ^ bit(x, 18) ^ bit(y, 4) ^ bit(y, 6) ^ bit(y, 17))
        if i % 2 == 0:
            held_c2 = c2
        sign = 1 if i % 2 == 0 else -1
        real[offset] = c1
        imag[offset] = c1 * sign * held_c2
        x = x_step(x)
        y = y_step(y)
    return real, imag


# ------------------------------------------------------------------------------
# Slot jumps
# ------------------------------------------------------------------------------

def advance(state, step, count):
    for _ in range(count):
        state = step(state)
    return state


def jump_matrix(step, count):
    """Columns of the GF(2) matrix that advances a state by count steps."""
    return [advance(1 << k, step, count) for k in range(STATE_BITS)]


def apply_matrix(columns, state):
    result = 0
    for k in range(STATE_BITS):
        if (state >> k) & 1:
            result ^= columns[k]
    return result


def slot_states(code, slot):
    x = x_initial(code)
    matrix = jump_matrix(x_step, SLOT_CHIPS)
    for _ in range(slot):
        x = apply_matrix(matrix, x)
    y = advance(y_initial(), y_step, SLOT_CHIPS * slot)
    return x, y
