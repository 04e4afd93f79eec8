#!/usr/bin/env python3
# ==============================================================================
# report.py  Solver load, bit errors and float chain check
# ==============================================================================

import sys

import numpy as np

import gen_cases
from ceq import channel, scramble, top

HIGH_SNR_DB = 40.0


# ------------------------------------------------------------------------------
# Soft-bit words to hard bits
# ------------------------------------------------------------------------------

def llrs_of(words):
    fields = np.array([[(word >> (6 * i)) & 0x3F for i in range(4)] for word in words])
    return np.where(fields > 31, fields - 64, fields)


def bit_errors(words, bits):
    """Hard decisions (the LLR sign bit) that differ from the sent bits."""
    llrs = llrs_of(words)
    return ((llrs < 0).astype(int) != bits).sum(axis=0), (llrs == 0).sum(axis=0)


def sent_bits(case, result):
    link = case.links[result.start.user]
    k = (result.start.frame_sample - channel.OFFSET_SAMPLES * link.offset) // channel.SLOT_SAMPLES
    return case.received[result.start.epoch].bits[(result.start.user, k)]


# ------------------------------------------------------------------------------
# Solver cycles
# ------------------------------------------------------------------------------

def solver_table(name):
    case = {builder.__name__: builder for builder in gen_cases.CASE_BUILDERS}[name]()
    lines, result = case.build()
    print(f"{name}: solver cycles per user and slot (clk_div2)")
    print(f"  {'user':>4} {'slot':>4} {'line':>6} {'cycles':>6} {'wait':>6} {'margin':>7}")
    for solve in sorted(result.solves, key=lambda item: (item.line, item.user)):
        wait = "-" if solve.start is None else f"{solve.start - solve.release:.0f}"
        margin = "-" if solve.finish is None else f"{solve.margin:.0f}"
        flag = "  MISS" if solve.missed else ""
        print(f"  {solve.user:>4} {solve.slot:>4} {solve.line:>6} {solve.cycles:>6} "
              f"{wait:>6} {margin:>7}{flag}")
    worst_cycles = max(solve.cycles for solve in result.solves)
    worst_margin = min(solve.margin for solve in result.solves if solve.finish is not None)
    misses = sum(solve.missed for solve in result.solves)
    print(f"  worst: {worst_cycles} cycles a solve (limit {top.SOLVE_CYCLES_MAX}), "
          f"least margin {worst_margin:.0f} cycles, {misses} misses")
    return misses == 0 and worst_cycles <= top.SOLVE_CYCLES_MAX


# ------------------------------------------------------------------------------
# Bit errors of the gains case
# ------------------------------------------------------------------------------

def gains_errors():
    case = gen_cases.gains()
    lines, result = case.build()
    print("gains: bit errors of the integer model (sign, amplitude, sign, amplitude)")
    passed = True
    for slot in result.slot_results(0):
        errors, zeros = bit_errors(slot.words, sent_bits(case, slot))
        ctx = slot.ctx
        print(f"  slot {slot.start.slot}: beta_sf2 {ctx['beta_ed_sf2']} beta_sf4 {ctx['beta_ed_sf4']}, "
              f"errors {errors.tolist()} of {len(slot.words)} words, zero LLRs {zeros.tolist()}")
        passed = passed and int(errors.sum()) == 0
    print(f"  {'pass' if passed else 'FAIL'}")
    return passed


# ------------------------------------------------------------------------------
# Float chain
# ------------------------------------------------------------------------------

def float_taps(h):
    """Unit-gain MMSE taps of the 32-sample window, chip delay 0 at tap 12."""
    rows = []
    for delay in range(-10, 11):
        row = np.zeros(64, dtype=complex)
        for antenna in range(2):
            for k in range(32):
                index = 2 * delay - 12 + k
                if 0 <= index < channel.CHANNEL_TAPS:
                    row[32 * antenna + k] = h[antenna, index]
        rows.append(row)
    matrix = np.array(rows)
    target = np.zeros(len(rows))
    target[10] = 1.0
    gram = matrix.conj().T @ matrix + 1e-3 * np.eye(64)
    return np.linalg.solve(gram, matrix.conj().T @ target).reshape(2, 32)


def float_slot(samples, plan, frame_slot):
    """Estimate, equalize, descramble and despread one slot in floating point.

    samples holds slot samples -12 .. 5137 per antenna (complex).
    """
    pilots = channel.PILOTS[plan.format]
    code = channel.code_chips(plan.code, frame_slot)
    chips = 256 * pilots
    weight = np.conj(1j * code[:chips])
    h = np.zeros((2, channel.CHANNEL_TAPS), dtype=complex)
    for antenna in range(2):
        for k in range(channel.CHANNEL_TAPS):
            h[antenna, k] = np.sum(samples[antenna, 12 + k:12 + k + 2 * chips:2] * weight)
    h /= chips * plan.beta_c

    taps = float_taps(h)
    y = np.zeros(channel.SLOT_CHIPS, dtype=complex)
    for antenna in range(2):
        for k in range(32):
            y += taps[antenna, k] * samples[antenna, k:k + 2 * channel.SLOT_CHIPS:2]
    d = y * np.conj(code)
    sf2 = (d[0::2] - d[1::2]) / 2
    sf4 = (d[0::4] + d[1::4] - d[2::4] - d[3::4]) / 4
    return sf2, sf4


def float_bits(symbols, level):
    bits = np.empty((len(symbols), 4), dtype=np.int64)
    for column, part in ((0, symbols.real), (2, symbols.imag)):
        bits[:, column] = part < 0
        bits[:, column + 1] = np.abs(part) > 2 * level
    return bits


def float_chain():
    rng = np.random.default_rng(7)
    plan = channel.SlotPlan(code=0x2B3C4D, format=1, beta_c=15, beta_ed_sf2=7, beta_ed_sf4=5)
    passed = True
    print(f"float chain at {HIGH_SNR_DB:.0f} dB: bit errors (sign, amplitude, sign, amplitude)")
    for profile in ("direct", "echo", "spread"):
        link = channel.UserLink(offset=1, plan=plan, channel=channel.fixed_channel(profile))
        first = link.slot_start(0) - 12
        record = channel.receive({0: link}, first, channel.SLOT_SAMPLES + 30, HIGH_SNR_DB, rng)
        sf2, sf4 = float_slot(record.samples, plan, 0)
        sf2_bits = float_bits(sf2, plan.beta_ed_sf2)
        sf4_bits = float_bits(sf4, plan.beta_ed_sf4)
        decided = channel.word_bits(sf2_bits, sf4_bits)
        errors = (decided != record.bits[(0, 0)]).sum(axis=0)
        print(f"  {profile:>6}: {errors.tolist()} of {len(decided)} words")
        passed = passed and int(errors[[0, 2]].sum()) == 0
    print(f"  soft-bit signs {'match' if passed else 'DO NOT match'} the sent bits")
    return passed


# ------------------------------------------------------------------------------
# Committed cases against the unit models
# ------------------------------------------------------------------------------

def committed_cases():
    """Build every case again and compare it with the committed files."""
    passed = True
    print("committed cases against the current models")
    for builder in gen_cases.CASE_BUILDERS:
        case = builder()
        lines, result = case.build()
        folder = gen_cases.CASES / case.name
        differing = []
        for name, text in gen_cases.case_files(case, lines, result).items():
            path = folder / name
            if not path.exists() or path.read_text() != text:
                differing.append(name)
        print(f"  {case.name:<15} {'same' if not differing else 'DIFFERENT: ' + ' '.join(differing)}")
        passed = passed and not differing
    return passed


def main():
    checks = [solver_table("workload"), solver_table("coincident"), gains_errors(), float_chain(),
              committed_cases()]
    return 0 if all(checks) else 1


if __name__ == "__main__":
    sys.exit(main())
