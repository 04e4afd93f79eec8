#!/usr/bin/env python3
# ==============================================================================
# gen.py  Back-end unit stimulus and model expectations
# ==============================================================================

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from ceq import back

LANES = 4
SF4_SYMBOLS = 640

CASES = {
    "steady": dict(users=0xF, slots=4, gap=28, lockstep=0, ready=1, seed=11),
    "lockstep": dict(users=0xF, slots=3, gap=0, lockstep=1, ready=0, seed=12),
    "full": dict(users=0xB, slots=3, gap=6, lockstep=0, ready=2, seed=13,
                 low_from=9000, low_to=13000, capture_at=11000),
    "single": dict(users=0x4, slots=3, gap=6, lockstep=0, ready=2, seed=15,
                   low_from=6000, low_to=10500),
    "reset": dict(users=0xF, slots=3, gap=28, lockstep=0, ready=0, seed=14,
                  reset_at=3000),
    # lane_ctx.enable of a slot drops before its noise job (user 1) and after
    # it (user 2), counted in symbols taken from the slot's start or end
    "cut": dict(users=0xF, slots=3, gap=28, lockstep=0, ready=0, seed=16,
                cuts=((1, 1, 100), (2, 1, -60))),
}

CTX_FIELDS = (
    ("enable", 1), ("slot", 4), ("block", 4), ("format", 3), ("beta_c", 4),
    ("beta_ed_sf2", 5), ("beta_ed_sf4", 5), ("noise_shift", 3),
    ("amp_shift", 3), ("llr_shift", 3), ("x_state", 25), ("y_state", 25),
)


# ------------------------------------------------------------------------------
# Packing
# ------------------------------------------------------------------------------

def pack_ctx(ctx):
    value = 0
    for name, width in CTX_FIELDS:
        value = (value << width) | (ctx[name] & ((1 << width) - 1))
    return value


def pack_symbol(kind, last, re, im):
    return (kind << 33) | (last << 32) | ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def clip16(value):
    return max(-32768, min(32767, value))


# ------------------------------------------------------------------------------
# Slot content
# ------------------------------------------------------------------------------

def make_context(rng, slot):
    return {
        "enable": 1,
        "slot": slot % 15,
        "block": rng.randrange(10),
        "format": rng.randrange(8),
        "beta_c": rng.choice([0, 5, 8, 15]),
        "beta_ed_sf2": rng.choice([0, 11, 21, 30, 31]),
        "beta_ed_sf4": rng.choice([1, 8, 15, 22]),
        "noise_shift": rng.randrange(4),
        "amp_shift": rng.randrange(4),
        "llr_shift": rng.randrange(5),
        "x_state": rng.getrandbits(25),
        "y_state": rng.getrandbits(25),
    }


def pam_symbol(rng, level, sent):
    sigma = level / 8
    points = (rng.choice((-3, -1, 1, 3)), rng.choice((-3, -1, 1, 3)))
    sent.append(points)
    re = points[0] * level + round(rng.gauss(0, sigma))
    im = points[1] * level + round(rng.gauss(0, sigma))
    return clip16(re), clip16(im)


def make_slot(rng, ctx, scale, sent):
    top = back.strongest(ctx)
    level2 = max(1, scale * back.gain(ctx["beta_ed_sf2"]) // top)
    level4 = max(1, scale * back.gain(ctx["beta_ed_sf4"]) // top)
    pilot_level = scale * back.gain(ctx["beta_c"]) // 4
    pilot_sigma = rng.choice([2, 20, 200])
    pilots = back.PILOT_COUNT[ctx["format"]]
    symbols = []
    for m in range(SF4_SYMBOLS):
        symbols.append((back.KIND_SF2, 0) + pam_symbol(rng, level2, sent))
        symbols.append((back.KIND_SF2, 0) + pam_symbol(rng, level2, sent))
        last = 1 if m == SF4_SYMBOLS - 1 else 0
        symbols.append((back.KIND_SF4, last) + pam_symbol(rng, level4, sent))
        if m % 64 == 63 and m // 64 < pilots:
            re = clip16(pilot_level + round(rng.gauss(0, pilot_sigma)))
            im = clip16(round(rng.gauss(0, pilot_sigma)))
            symbols.append((back.KIND_PILOT, 0, re, im))
    return symbols


def decision_errors(words, sent):
    errors = 0
    for word, points in zip(words, sent):
        for branch, point in enumerate(points):
            sign_llr = (word >> (12 * branch)) & 0x3F
            amp_llr = (word >> (12 * branch + 6)) & 0x3F
            if (sign_llr >= 32) != (point < 0) or (amp_llr >= 32) != (abs(point) == 3):
                errors += 1
    return errors


def cut_slot(model, symbols, ctx, noise_kept):
    """UserBack.slot for a slot whose lane_ctx.enable drops in it.

    The words are those of a whole slot. The noise write is made only when the
    noise job ends before the drop, and the references are never updated.
    """
    thresh = model.thresholds(ctx)
    pilots = []
    words = []
    for kind, last, re, im in symbols:
        if kind == back.KIND_PILOT:
            pilots.append((re, im))
            continue
        words.append(back.llr_word(model.user, last, back.demap(re, im, thresh[kind], int(ctx["llr_shift"]))))
    count = back.PILOT_COUNT[int(ctx["format"])]
    if noise_kept and len(pilots) >= count:
        model.update_noise(back.pilot_residual(pilots[:count]), int(ctx["noise_shift"]))
    return words


def noise_symbol(symbols, ctx):
    """Index of the symbol that completes the slot's pilots."""
    count = back.PILOT_COUNT[int(ctx["format"])]
    seen = 0
    for index, (kind, _, _, _) in enumerate(symbols):
        seen += kind == back.KIND_PILOT
        if seen == count:
            return index
    return len(symbols)


# The noise job takes N + 42 clk_div4 cycles after the last pilot. A drop is
# taken as after the job only with this many symbols of margin, at one symbol
# in at least eight clk_div4 cycles.
NOISE_MARGIN = 16


# ------------------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------------------

def write_case(name, folder):
    case = CASES[name]
    rng = random.Random(case["seed"])
    os.makedirs(folder, exist_ok=True)
    cut_lines = []
    for user in range(LANES):
        model = back.UserBack(user)
        symbol_lines = []
        ctx_lines = []
        words = []
        noise = []
        refs = []
        active = (case["users"] >> user) & 1
        for slot in range(case["slots"] if active else 0):
            if slot == 1 and "reset_at" in case:
                model = back.UserBack(user)
                words.append(None)
                noise = []
            ctx = make_context(rng, slot)
            scale = 64 if slot < 2 else rng.choice([40, 64, 90, 300])
            sent = []
            symbols = make_slot(rng, ctx, scale, sent)
            symbol_lines += ["%09x" % pack_symbol(*s) for s in symbols]
            ctx_lines.append("%022x" % pack_ctx(ctx))
            cut = [point for lane, when, point in case.get("cuts", ()) if (lane, when) == (user, slot)]
            if cut:
                point = cut[0] if cut[0] >= 0 else len(symbols) + cut[0]
                done = noise_symbol(symbols, ctx)
                if abs(point - done) < NOISE_MARGIN:
                    sys.exit("model: drop at symbol %d too near the noise job of symbol %d" % (point, done))
                slot_words = cut_slot(model, symbols, ctx, noise_kept=point > done)
                cut_lines.append("%d %d %d" % (user, slot, point))
            else:
                slot_words = model.slot(symbols, ctx)
            words += slot_words
            noise.append(model.noise_var)
            refs.append((model.ref[back.KIND_SF2], model.ref[back.KIND_SF4]))
            if slot < 2:
                wrong = decision_errors(slot_words, sent)
                if wrong:
                    sys.exit("model: %d wrong hard decisions in slot %d of user %d" % (wrong, slot, user))
        if not symbol_lines:
            symbol_lines = ["%09x" % pack_symbol(0, 1, 0, 0)]
            ctx_lines = ["%022x" % 0]
        with open(os.path.join(folder, "symbols_%d.mem" % user), "w") as handle:
            handle.write("\n".join(symbol_lines) + "\n")
        with open(os.path.join(folder, "context_%d.mem" % user), "w") as handle:
            handle.write("\n".join(ctx_lines) + "\n")
        with open(os.path.join(folder, "expect_%d.txt" % user), "w") as handle:
            handle.write("".join("BREAK\n" if word is None else "%07x\n" % word for word in words))
        with open(os.path.join(folder, "noise_%d.txt" % user), "w") as handle:
            handle.write("".join("%06x\n" % value for value in noise))
        if "cuts" in case:
            with open(os.path.join(folder, "refs_%d.txt" % user), "w") as handle:
                handle.write("".join("%06x %06x\n" % pair for pair in refs))
    with open(os.path.join(folder, "cuts.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in cut_lines))
    plus = ["+case=%s" % folder, "+slots=%d" % case["slots"], "+users=%d" % case["users"],
            "+gap=%d" % case["gap"], "+lockstep=%d" % case["lockstep"],
            "+ready=%d" % case["ready"], "+low_from=%d" % case.get("low_from", 0),
            "+low_to=%d" % case.get("low_to", 0), "+reset_at=%d" % case.get("reset_at", 0),
            "+capture_at=%d" % case.get("capture_at", 0),
            "+seed=%d" % case["seed"]]
    with open(os.path.join(folder, "plusargs"), "w") as handle:
        handle.write(" ".join(plus) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("folder")
    args = parser.parse_args()
    write_case(args.case, args.folder)


if __name__ == "__main__":
    main()
