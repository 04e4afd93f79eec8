# ==============================================================================
# gen_vectors.py  Lane testbench vectors from the lane model
# ==============================================================================

import pathlib
import sys

import numpy as np

REPOSITORY = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY / "model"))

from ceq import lane, scramble  # noqa: E402

SEED = 7411
WORDS = lane.LANE_READS

# Start modes read by the testbench
START_TAPS = 0
START_DEADLINE = 1
START_DISABLED = 2
START_EARLY = 3

# Realign points read by the testbench: none, in an open slot not yet
# started, after the slot has ended, or else the word index of a running slot
# from which the buffer gives zero words
REALIGN_NONE = -1
REALIGN_OPEN = -2
REALIGN_IDLE = -3

# Consumer modes: take every clk_div4 cycle, every fourth, or at random
TAKE_ALL = 0
TAKE_QUARTER = 1
TAKE_RANDOM = 2

CTX_FIELDS = (("enable", 1), ("slot", 4), ("block", 4), ("format", 3), ("beta_c", 4),
              ("beta_ed_sf2", 5), ("beta_ed_sf4", 5), ("noise_shift", 3),
              ("amp_shift", 3), ("llr_shift", 3), ("x_state", 25), ("y_state", 25))


# ------------------------------------------------------------------------------
# Packing
# ------------------------------------------------------------------------------

def pack_ctx(ctx):
    value = 0
    for name, width in CTX_FIELDS:
        value = (value << width) | (int(ctx[name]) & ((1 << width) - 1))
    return value


def pack_words(rx):
    r0_re, r0_im, r1_re, r1_im = (np.asarray(r, dtype=np.int64) & 0xFF for r in rx)
    return (r1_im << 24) | (r1_re << 16) | (r0_im << 8) | r0_re


def pack_taps(taps):
    words = []
    for antenna in range(2):
        for k in range(32):
            re = int(taps[antenna, k, 0]) & 0x3FF
            im = int(taps[antenna, k, 1]) & 0x3FF
            words.append((im << 10) | re)
    return words


# ------------------------------------------------------------------------------
# Stimulus
# ------------------------------------------------------------------------------

def make_ctx(rng, enable=1, slot=None, block=None, format_number=None):
    code = int(rng.integers(0, 1 << 24))
    slot = int(rng.integers(0, 15)) if slot is None else slot
    x_state, y_state = scramble.slot_states(code, slot)
    return {
        "enable": enable,
        "slot": slot,
        "block": int(rng.integers(0, 10)) if block is None else block,
        "format": int(rng.integers(0, 8)) if format_number is None else format_number,
        "beta_c": int(rng.integers(1, 16)),
        "beta_ed_sf2": int(rng.integers(0, 32)),
        "beta_ed_sf4": int(rng.integers(0, 32)),
        "noise_shift": int(rng.integers(0, 8)),
        "amp_shift": int(rng.integers(0, 8)),
        "llr_shift": int(rng.integers(0, 8)),
        "x_state": x_state,
        "y_state": y_state,
    }


def random_samples(rng, level):
    return tuple(rng.integers(-level, min(level, 127), WORDS, endpoint=True) for _ in range(4))


def random_taps(rng, level):
    return rng.integers(-level, min(level, 511), (2, 32, 2), endpoint=True)


def qam_points(rng, count):
    levels = np.array([-3, -1, 1, 3])
    return levels[rng.integers(0, 4, count)], levels[rng.integers(0, 4, count)]


def known_channel(rng, ctx):
    """Clean two-antenna channel whose despread symbols are known exactly.

    Antenna 1 is antenna 0 delayed by one sample, and the taps add both
    antennas at unit gain, so that y equals the transmitted chip.
    """
    gain_sf2, gain_sf4, gain_pilot = 8, 6, 4
    u_re, u_im = qam_points(rng, 1280)
    v_re, v_im = qam_points(rng, 640)
    chips = np.arange(2560)
    sf2_sign = np.where(chips % 2 == 0, 1, -1)
    sf4_sign = np.where(chips % 4 < 2, 1, -1)
    b_re = gain_sf2 * u_re[chips // 2] * sf2_sign + gain_sf4 * v_re[chips // 4] * sf4_sign + gain_pilot
    b_im = gain_sf2 * u_im[chips // 2] * sf2_sign + gain_sf4 * v_im[chips // 4] * sf4_sign
    code_re, code_im = lane.code_chips(ctx)
    x_re = code_re * b_re - code_im * b_im
    x_im = code_re * b_im + code_im * b_re

    # Chips outside the slot belong to its neighbours and are random
    edge = 16
    full_re = rng.integers(-90, 90, 2560 + 2 * edge, endpoint=True)
    full_im = rng.integers(-90, 90, 2560 + 2 * edge, endpoint=True)
    full_re[edge:edge + 2560] = x_re
    full_im[edge:edge + 2560] = x_im
    n = np.arange(WORDS) + lane.FIRST_SAMPLE
    chip0 = np.floor_divide(n, 2) + edge
    chip1 = np.floor_divide(n - 1, 2) + edge
    rx = (full_re[chip0], full_im[chip0], full_re[chip1], full_im[chip1])

    taps = np.zeros((2, 32, 2), dtype=np.int64)
    taps[0, 12, 0] = 32
    taps[1, 13, 0] = 32

    expected = []
    for c in range(2560):
        if c % 4 == 1:
            m = c // 2
            expected.append((lane.KIND_SF2, 0, 2 * gain_sf2 * u_re[m], 2 * gain_sf2 * u_im[m]))
        if c % 4 == 3:
            m = c // 2
            expected.append((lane.KIND_SF2, 0, 2 * gain_sf2 * u_re[m], 2 * gain_sf2 * u_im[m]))
            m = c // 4
            expected.append((lane.KIND_SF4, int(c == 2559), 2 * gain_sf4 * v_re[m], 2 * gain_sf4 * v_im[m]))
        if c % 256 == 255 and c // 256 < lane.pilot_count(ctx["format"]):
            expected.append((lane.KIND_PILOT, 0, 2 * gain_pilot, 0))
    return rx, taps, expected


# ------------------------------------------------------------------------------
# Slots
# ------------------------------------------------------------------------------

def slot_plan(rng):
    slots = []

    ctx = make_ctx(rng, format_number=1)
    slots.append(dict(name="random full scale", mode=START_TAPS, consumer=TAKE_QUARTER, gaps=0,
                      ctx=ctx, rx=random_samples(rng, 128), taps=random_taps(rng, 512)))

    ctx = make_ctx(rng, format_number=3)
    rx, taps, known = known_channel(rng, ctx)
    slots.append(dict(name="known channel", mode=START_TAPS, consumer=TAKE_ALL, gaps=0,
                      ctx=ctx, rx=rx, taps=taps, known=known))

    ctx = make_ctx(rng, format_number=0)
    slots.append(dict(name="deadline on previous taps", mode=START_DEADLINE, consumer=TAKE_RANDOM,
                      gaps=1, ctx=ctx, rx=random_samples(rng, 40), taps=None))

    ctx = make_ctx(rng, enable=0)
    slots.append(dict(name="disabled user", mode=START_DISABLED, consumer=TAKE_ALL, gaps=0,
                      ctx=ctx, rx=random_samples(rng, 40), taps=None))

    ctx = make_ctx(rng, format_number=5)
    slots.append(dict(name="reset in mid-slot", mode=START_TAPS, consumer=TAKE_ALL, gaps=0,
                      ctx=ctx, rx=random_samples(rng, 60), taps=random_taps(rng, 300), reset_after=700))

    ctx = make_ctx(rng, slot=14, block=0, format_number=2)
    slots.append(dict(name="first slot after reset, block 0", mode=START_TAPS, consumer=TAKE_QUARTER,
                      gaps=0, ctx=ctx, rx=random_samples(rng, 60), taps=random_taps(rng, 200)))

    ctx = make_ctx(rng, slot=0, block=9, format_number=7)
    slots.append(dict(name="deadline after reset", mode=START_DEADLINE, consumer=TAKE_QUARTER,
                      gaps=1, ctx=ctx, rx=random_samples(rng, 127), taps=None))

    ctx = make_ctx(rng, slot=7, format_number=4)
    slots.append(dict(name="deadline while the lane drains", mode=START_EARLY, consumer=TAKE_ALL,
                      gaps=0, ctx=ctx, rx=random_samples(rng, 90), taps=None))

    ctx = make_ctx(rng, format_number=1)
    slots.append(dict(name="realign while the lane runs", mode=START_TAPS, consumer=TAKE_QUARTER,
                      gaps=0, ctx=ctx, rx=random_samples(rng, 100), taps=random_taps(rng, 400),
                      realign=2000))

    ctx = make_ctx(rng, format_number=6)
    slots.append(dict(name="taps kept across the realign, realign while idle", mode=START_DEADLINE,
                      consumer=TAKE_ALL, gaps=1, ctx=ctx, rx=random_samples(rng, 100), taps=None,
                      realign=REALIGN_IDLE))

    ctx = make_ctx(rng, format_number=3)
    slots.append(dict(name="realign in an open slot", mode=START_DEADLINE, consumer=TAKE_ALL,
                      gaps=0, ctx=ctx, rx=random_samples(rng, 100), taps=None,
                      realign=REALIGN_OPEN))

    ctx = make_ctx(rng, format_number=0)
    slots.append(dict(name="first slot after the realigns", mode=START_TAPS, consumer=TAKE_RANDOM,
                      gaps=0, ctx=ctx, rx=random_samples(rng, 80), taps=random_taps(rng, 350)))
    return slots


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{int(value) & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def main(folder):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(SEED)
    loaded_taps = np.zeros((2, 32, 2), dtype=np.int64)
    plan_lines = []
    for index, slot in enumerate(slot_plan(rng)):
        if slot["mode"] == START_TAPS:
            loaded_taps = slot["taps"]
        realign = slot.get("realign", REALIGN_NONE)
        # From the realign on the buffer gives zero words
        if realign >= 0:
            slot["rx"] = tuple(np.concatenate([part[:realign], np.zeros(WORDS - realign, dtype=part.dtype)])
                               for part in slot["rx"])
        if slot["mode"] == START_DISABLED or realign == REALIGN_OPEN:
            records = []
        else:
            records = lane.equalize(slot["rx"], loaded_taps, slot["ctx"])
        if slot.get("reset_after", 0):
            loaded_taps = np.zeros((2, 32, 2), dtype=np.int64)
        if "known" in slot and records != slot["known"]:
            print(f"slot {index}: model differs from the known channel's symbols")
            return 1

        write_hex(folder / f"slot{index}_words.mem", pack_words(slot["rx"]), 8)
        taps = slot["taps"] if slot["taps"] is not None else np.zeros((2, 32, 2), dtype=np.int64)
        write_hex(folder / f"slot{index}_taps.mem", pack_taps(taps), 5)
        write_hex(folder / f"slot{index}_expect.mem", [lane.record_word(r) for r in records] or [0], 9)
        plan_lines.append(f"{slot['mode']} {slot['consumer']} {slot['gaps']} "
                          f"{pack_ctx(slot['ctx']):022x} {len(records)} {slot.get('reset_after', 0)} "
                          f"{realign}")
        print(f"slot {index}: {slot['name']}, {len(records)} records")

    with open(folder / "plan.txt", "w") as handle:
        handle.write(f"{len(plan_lines)}\n")
        for line in plan_lines:
            handle.write(line + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
