# ==============================================================================
# check_model.py  Front-end model against the plain definitions
# ==============================================================================

import random
import sys

import numpy as np

from ceq import front, scramble


# ------------------------------------------------------------------------------
# Definitions
# ------------------------------------------------------------------------------

def direct_estimate(rx, code, slot, slot_format):
    """acc[a][k] = sum of r_a[2c + k] conj(j S(i0 + c)), by complex arithmetic."""
    x, y = scramble.slot_states(code, slot)
    count = 256 * front.PILOT_COUNT[slot_format]
    code_real, code_imag = scramble.chips(x, y, 2560 * slot, count)
    weight = np.conj(1j * (code_real + 1j * code_imag))
    acc = np.zeros((2, 8, 2), dtype=np.int64)
    for antenna in range(2):
        samples = rx[2 * antenna] + 1j * rx[2 * antenna + 1]
        for tap in range(8):
            total = np.sum(samples[2 * np.arange(count) + tap] * weight)
            acc[antenna, tap] = (int(round(total.real)), int(round(total.imag)))
    return acc


def direct_position(frame_sample, offset):
    start = 512 * (offset % 150)
    for slot in range(15):
        first = (start + 5120 * slot) % 76800
        n = (frame_sample - first) % 76800
        if n < 5120:
            return slot, n
    raise ValueError("no slot")


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def main():
    rng = random.Random(5)
    passed = 0
    failed = 0

    for _ in range(6):
        code = rng.getrandbits(24)
        slot = rng.randrange(15)
        slot_format = rng.randrange(8)
        rx = tuple(np.array([rng.randrange(-128, 128) for _ in range(5120)], dtype=np.int64)
                   for _ in range(4))
        x, y = scramble.slot_states(code, slot)
        context = {"slot": slot, "format": slot_format,
                   "x_state": front.x_state(code, slot), "y_state": front.y_state(slot)}
        states_ok = (context["x_state"], context["y_state"]) == (x, y)
        estimate_ok = np.array_equal(front.estimate(rx, context),
                                     direct_estimate(rx, code, slot, slot_format))
        for ok, name in ((states_ok, "slot states"), (estimate_ok, "estimate")):
            if ok:
                passed += 1
            else:
                failed += 1
                print(f"MISMATCH {name}: code {code:06x} slot {slot} format {slot_format}")

    for _ in range(2000):
        offset = rng.randrange(256)
        frame_sample = rng.randrange(76800)
        if front.slot_position(frame_sample, offset) == direct_position(frame_sample, offset):
            passed += 1
        else:
            failed += 1
            print(f"MISMATCH slot position: sample {frame_sample} offset {offset}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
