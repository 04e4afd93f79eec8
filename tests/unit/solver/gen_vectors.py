#!/usr/bin/env python3
# ==============================================================================
# gen_vectors.py  Solver unit vectors and fixed-point loss from the model
# ==============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from ceq import solver  # noqa: E402

LANES = 4
INPUT_POWER = 800.0      # per complex sample, 20 LSB rms per component
ACC_LIMIT = (1 << 20) - 1


# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------

def random_context(rng):
    return {"enable": 1,
            "format": int(rng.integers(0, 8)),
            "beta_c": int(rng.integers(1, 16)),
            "beta_ed_sf2": int(rng.integers(4, 32)),
            "beta_ed_sf4": int(rng.integers(0, 32))}


def channel(kind, rng):
    h = np.zeros((2, 8), dtype=complex)
    if kind == "multipath":
        for _ in range(int(rng.integers(1, 5))):
            delay = int(rng.integers(0, 8))
            h[:, delay] += (rng.normal(size=2) + 1j * rng.normal(size=2)) / np.sqrt(2)
    elif kind == "notch":
        for antenna in range(2):
            gain = rng.normal() + 1j * rng.normal()
            h[antenna, 2] = gain
            h[antenna, 4] = -gain * (0.97 + 0.03j)
    elif kind == "spread":
        h = (rng.normal(size=(2, 8)) + 1j * rng.normal(size=(2, 8))) / np.sqrt(2)
    elif kind == "single":
        delay = int(rng.integers(0, 8))
        h[0, delay] = 0.3
        h[1, delay] = 1.0
    return h


def scaled(h, snr_db, ctx):
    """Scale h so that the mean antenna sees INPUT_POWER, signal plus noise."""
    beta_c, strongest, power = solver.gains(ctx)
    snr = 10.0 ** (snr_db / 10.0)
    signal = np.mean(np.sum(np.abs(h) ** 2, axis=1)) * 2.0 * power
    if signal == 0:
        return h, INPUT_POWER
    h = h * np.sqrt(INPUT_POWER * snr / (1.0 + snr) / signal)
    return h, INPUT_POWER / (1.0 + snr)


def estimate(h_true, sigma2, ctx, rng, noisy=True):
    beta_c, strongest, power = solver.gains(ctx)
    pilots = solver.NPILOT[ctx["format"]]
    value = h_true * beta_c * 512.0 * pilots
    if noisy:
        spread = np.sqrt(256.0 * pilots * sigma2)
        value = value + spread * (rng.normal(size=value.shape) + 1j * rng.normal(size=value.shape))
    acc = np.zeros((2, 8, 2), dtype=np.int64)
    acc[..., 0] = np.clip(np.round(value.real), -ACC_LIMIT - 1, ACC_LIMIT)
    acc[..., 1] = np.clip(np.round(value.imag), -ACC_LIMIT - 1, ACC_LIMIT)
    return acc


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

class Writer:
    def __init__(self):
        self.cases = []
        self.commands = []
        self.prev_energy = [None] * LANES
        self.losses = []

    def case(self, user, ctx, acc, noise_var, sigma2=None, cancelled=False):
        taps, cycles = solver.solve(acc, ctx, noise_var, self.prev_energy[user])
        if not cancelled:
            self.prev_energy[user] = solver.tap_energy(taps)
        if sigma2 is not None:
            h = solver.channel_from_estimate(acc, ctx)
            reference = solver.mmse_float(h, solver.regularization(sigma2, ctx))
            best = solver.output_sinr(reference, h, sigma2, ctx)
            fixed = solver.output_sinr(solver.taps_complex(taps), h, sigma2, ctx)
            if best > 0 and fixed > 0:
                self.losses.append(10 * np.log10(best / fixed))
        index = len(self.cases)
        self.cases.append((user, ctx, acc, noise_var, cycles, taps))
        return index, cycles

    def write(self, path):
        with open(path, "w") as out:
            out.write(f"{len(self.cases)}\n")
            for user, ctx, acc, noise_var, cycles, taps in self.cases:
                out.write(f"{user} {ctx['format']} {ctx['beta_c']} {ctx['beta_ed_sf2']} "
                          f"{ctx['beta_ed_sf4']} {noise_var} {cycles}\n")
                out.write(" ".join(str(int(v)) for v in acc.reshape(-1)) + "\n")
                out.write(" ".join(str(int(v)) for v in taps.reshape(-1)) + "\n")
            for command in self.commands:
                out.write(command + "\n")
            out.write("END\n")


def noise_for(prev_energy, sigma2):
    if prev_energy is None:
        return 0
    return min((1 << 24) - 1, int(round(prev_energy * sigma2 / 2 ** 19)))


def plain(writer, user, ctx, acc, noise_var, sigma2=None):
    index, cycles = writer.case(user, ctx, acc, noise_var, sigma2)
    writer.commands.append(f"LOAD {index}")
    writer.commands.append(f"ESTDONE {user}")
    writer.commands.append(f"DONE {user} {index} {cycles + 3000}")
    writer.commands.append(f"LATENCY {user} {cycles}")
    return index


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--random", type=int, default=80)
    parser.add_argument("--loss", type=int, default=200)
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)
    writer = Writer()

    # first solve of every lane uses the initial lambda
    for user in range(LANES):
        ctx = random_context(rng)
        h, sigma2 = scaled(channel("multipath", rng), 15.0, ctx)
        plain(writer, user, ctx, estimate(h, sigma2, ctx, rng), 0)

    # random channels, SNR 0 to 25 dB, noise from the previous taps
    kinds = ["multipath", "spread", "notch", "single"]
    for number in range(arguments.random):
        user = number % LANES
        kind = kinds[number % len(kinds)] if number >= arguments.random // 2 else "multipath"
        ctx = random_context(rng)
        snr_db = float(rng.uniform(0.0, 25.0))
        h, sigma2 = scaled(channel(kind, rng), snr_db, ctx)
        acc = estimate(h, sigma2, ctx, rng)
        noise_var = noise_for(writer.prev_energy[user], sigma2)
        plain(writer, user, ctx, acc, noise_var, sigma2)

    # single path on one phase, gains 0.3 and 1, noise 0.01 of the path power
    for delay in (0, 3, 7):
        ctx = {"enable": 1, "format": 1, "beta_c": 8, "beta_ed_sf2": 15, "beta_ed_sf4": 11}
        h = np.zeros((2, 8), dtype=complex)
        h[0, delay] = 0.3
        h[1, delay] = 1.0
        beta_c, strongest, power = solver.gains(ctx)
        h = h * np.sqrt(INPUT_POWER / (2.0 * power))
        sigma2 = 0.01 * INPUT_POWER
        acc = estimate(h, sigma2, ctx, rng, noisy=False)
        noise_var = noise_for(writer.prev_energy[1], sigma2)
        plain(writer, 1, ctx, acc, noise_var, sigma2)

    # gains at their limits
    for beta_c, sf2, sf4 in ((0, 0, 0), (15, 31, 31), (1, 31, 0), (15, 1, 2), (3, 0, 17)):
        ctx = {"enable": 1, "format": int(rng.integers(0, 8)), "beta_c": beta_c,
               "beta_ed_sf2": sf2, "beta_ed_sf4": sf4}
        h, sigma2 = scaled(channel("multipath", rng), 12.0, ctx)
        acc = estimate(h, sigma2, ctx, rng)
        plain(writer, 2, ctx, acc, noise_for(writer.prev_energy[2], sigma2), sigma2)

    # noise_var extremes
    for noise_var in (1, (1 << 24) - 1, 3, 50000):
        ctx = random_context(rng)
        h, sigma2 = scaled(channel("spread", rng), 10.0, ctx)
        plain(writer, 3, ctx, estimate(h, sigma2, ctx, rng), noise_var)

    # full-scale and tiny estimates
    ctx = random_context(rng)
    acc = rng.integers(-(1 << 20), 1 << 20, size=(2, 8, 2))
    acc[0, 0, 0] = -(1 << 20)
    plain(writer, 0, ctx, acc, 1000)
    acc = rng.integers(-2, 3, size=(2, 8, 2))
    plain(writer, 0, ctx, acc, 5)

    # zero estimate, then a solve whose previous taps are all zero
    ctx = random_context(rng)
    plain(writer, 3, ctx, np.zeros((2, 8, 2), dtype=np.int64), 100)
    h, sigma2 = scaled(channel("multipath", rng), 20.0, ctx)
    plain(writer, 3, ctx, estimate(h, sigma2, ctx, rng), 100)

    # earliest deadline first: user 1 takes the solver, then user 0 (NPILOT 5)
    # arrives ahead of user 2 (NPILOT 8), whose deadline is earlier
    contexts = []
    for user, format_ in ((0, 2), (1, 0), (2, 1)):
        ctx = random_context(rng)
        ctx["format"] = format_
        h, sigma2 = scaled(channel("multipath", rng), 15.0, ctx)
        acc = estimate(h, sigma2, ctx, rng)
        index, cycles = writer.case(user, ctx, acc, noise_for(writer.prev_energy[user], sigma2))
        contexts.append((user, index))
    for user, index in contexts:
        writer.commands.append(f"LOAD {index}")
    writer.commands += ["ESTDONE 1", "WAIT 3", "ESTDONE 0", "WAIT 3", "ESTDONE 2"]
    for user, index in contexts:
        writer.commands.append(f"DONE {user} {index} {4 * solver.CYCLES}")
    writer.commands += ["ORDER 1 2", "ORDER 2 0"]

    # a busy lane and a busy tracker hold the solve back
    ctx = random_context(rng)
    h, sigma2 = scaled(channel("multipath", rng), 18.0, ctx)
    acc = estimate(h, sigma2, ctx, rng)
    index, cycles = writer.case(0, ctx, acc, noise_for(writer.prev_energy[0], sigma2))
    writer.commands += [f"LOAD {index}", "BUSY 0 1", "IDLE 0 0", "ESTDONE 0", "WAIT 200",
                        "BUSY 0 0", "WAIT 100", "IDLE 0 1",
                        f"DONE 0 {index} {cycles + 3000}", f"LATENCY 0 {cycles + 301}"]

    # deadline while computing: dropped, miss reported, energy kept
    ctx = random_context(rng)
    h, sigma2 = scaled(channel("multipath", rng), 18.0, ctx)
    acc = estimate(h, sigma2, ctx, rng)
    index, cycles = writer.case(1, ctx, acc, 77, cancelled=True)
    writer.commands += [f"LOAD {index}", "ESTDONE 1", "WAIT 600", "DEADLINE 1",
                        "MISS 1", "LANESTART 1 1", f"NODONE 1 {cycles}", "LANESTART 1 0"]

    # the same estimate again, solved with the energy the drop left in place
    plain(writer, 1, ctx, acc, noise_for(writer.prev_energy[1], sigma2), sigma2)

    # A deadline given WAIT w after est_done acts in solve cycle w - 2. The tap
    # phase starts in cycle CYCLES - TAP_CYCLES, and from its second cycle,
    # where tap_load rises, the solve is kept.
    first_kept = solver.CYCLES - solver.TAP_CYCLES + 3

    # deadline in the first cycle of the tap phase, before tap_load rises
    index, cycles = writer.case(1, ctx, acc, 77, cancelled=True)
    writer.commands += [f"LOAD {index}", "ESTDONE 1", f"WAIT {first_kept - 1}", "DEADLINE 1",
                        "MISS 1", "LANESTART 1 1", f"NODONE 1 {cycles}", "LANESTART 1 0"]

    # deadline in the second cycle of the tap phase and late in the transfer:
    # the solve completes, no miss and no lane start from the solver
    for wait in (first_kept, solver.CYCLES - 100):
        index, cycles = writer.case(1, ctx, acc, 77)
        writer.commands += [f"LOAD {index}", "ESTDONE 1", f"WAIT {wait}", "DEADLINE 1",
                            "NOMISS 1", "LANESTART 1 0", f"DONE 1 {index} {cycles}",
                            f"LATENCY 1 {cycles}", "WAIT 10", "NOMISS 1", "LANESTART 1 0"]

    # deadline after tap_done, and in a slot with no estimate: lane start only
    writer.commands += ["DEADLINE 1", "NOMISS 1", "LANESTART 1 1",
                        "DEADLINE 0", "NOMISS 0", "LANESTART 0 1"]

    # deadline while queued behind another user
    index_run, cycles = writer.case(2, ctx, acc, 900)
    index_drop, _ = writer.case(3, ctx, acc, 900, cancelled=True)
    writer.commands += [f"LOAD {index_run}", f"LOAD {index_drop}", "ESTDONE 2", "WAIT 5",
                        "ESTDONE 3", "WAIT 50", "DEADLINE 3", "MISS 3", "LANESTART 3 1",
                        f"DONE 2 {index_run} {cycles + 100}", f"NODONE 3 {cycles}",
                        "LANESTART 2 0", "LANESTART 3 0"]

    # the kept solve set the energy of the lane
    h, sigma2 = scaled(channel("notch", rng), 22.0, ctx)
    acc = estimate(h, sigma2, ctx, rng)
    plain(writer, 1, ctx, acc, noise_for(writer.prev_energy[1], sigma2), sigma2)

    # Realign with user 1 solving before its tap phase and users 2 and 3
    # queued: every solve is dropped, with no miss and no lane start
    dropped = []
    for user in (1, 2, 3):
        ctx = random_context(rng)
        h, sigma2 = scaled(channel("multipath", rng), 16.0, ctx)
        acc = estimate(h, sigma2, ctx, rng)
        index, cycles = writer.case(user, ctx, acc, noise_for(writer.prev_energy[user], sigma2),
                                    cancelled=True)
        dropped.append((user, ctx, acc, sigma2))
        writer.commands.append(f"LOAD {index}")
    writer.commands += ["ESTDONE 1", "WAIT 5", "ESTDONE 2", "WAIT 5", "ESTDONE 3", "WAIT 300",
                        "REALIGN"]
    for user, _, _, _ in dropped:
        writer.commands += [f"NOMISS {user}", f"NODONE {user} {solver.CYCLES}",
                            f"LANESTART {user} 0", f"NOWRITES {user}"]

    # the next solves start from the energies that the drop left in place
    for user, ctx, acc, sigma2 in dropped:
        plain(writer, user, ctx, acc, noise_for(writer.prev_energy[user], sigma2), sigma2)

    # realign in the last cycle before tap_load rises: dropped
    ctx = random_context(rng)
    h, sigma2 = scaled(channel("spread", rng), 14.0, ctx)
    acc = estimate(h, sigma2, ctx, rng)
    index, cycles = writer.case(1, ctx, acc, noise_for(writer.prev_energy[1], sigma2),
                                cancelled=True)
    writer.commands += [f"LOAD {index}", "ESTDONE 1", f"WAIT {first_kept - 1}", "REALIGN",
                        "NOMISS 1", f"NODONE 1 {cycles}", "LANESTART 1 0", "NOWRITES 1"]
    plain(writer, 1, ctx, acc, noise_for(writer.prev_energy[1], sigma2), sigma2)

    # realign as tap_load rises and late in the transfer, with user 2 queued:
    # all 64 taps and the energy are written but tap_done stays, and user 2
    # is dropped
    for wait in (first_kept, solver.CYCLES - 100):
        ctx = random_context(rng)
        h, sigma2 = scaled(channel("multipath", rng), 20.0, ctx)
        acc = estimate(h, sigma2, ctx, rng)
        index, cycles = writer.case(1, ctx, acc, noise_for(writer.prev_energy[1], sigma2))
        queued, _ = writer.case(2, ctx, acc, noise_for(writer.prev_energy[2], sigma2),
                                cancelled=True)
        writer.commands += [f"LOAD {index}", f"LOAD {queued}", "ESTDONE 1", "WAIT 5", "ESTDONE 2",
                            f"WAIT {wait - 6}", "REALIGN", f"WAIT {cycles - wait + 20}",
                            f"TAPS 1 {index}", "NODONE 1 10", "NOMISS 1", "LANESTART 1 0",
                            f"NODONE 2 {cycles}", "NOMISS 2", "LANESTART 2 0", "NOWRITES 2"]
        plain(writer, 1, ctx, acc, noise_for(writer.prev_energy[1], sigma2), sigma2)
        plain(writer, 2, ctx, acc, noise_for(writer.prev_energy[2], sigma2), sigma2)

    writer.write(arguments.output)
    print(f"cases {len(writer.cases)}  solve cycles {solver.CYCLES}")
    report("loss with noise_var from the previous taps", writer.losses)
    report("loss with exact noise ratio", exact_losses(rng, arguments.loss))


def report(title, losses):
    losses = np.array(losses)
    print(f"{title}: {len(losses)} channels, mean {losses.mean():.3f} dB, "
          f"95th percentile {np.percentile(losses, 95):.3f} dB, max {losses.max():.3f} dB, "
          f"{int(np.sum(losses > 0.5))} above 0.5 dB")


def exact_losses(rng, count):
    """Loss of the integer solve when noise_var carries the noise ratio to 24 bits."""
    losses = []
    kinds = ["multipath", "spread", "notch", "single"]
    prev_energy = (1 << 25) - 1
    for number in range(count):
        ctx = random_context(rng)
        snr_db = float(rng.uniform(0.0, 25.0))
        h, sigma2 = scaled(channel(kinds[number % len(kinds)], rng), snr_db, ctx)
        acc = estimate(h, sigma2, ctx, rng)
        noise_var = noise_for(prev_energy, sigma2)
        taps, cycles = solver.solve(acc, ctx, noise_var, prev_energy)
        estimate_h = solver.channel_from_estimate(acc, ctx)
        reference = solver.mmse_float(estimate_h, solver.regularization(sigma2, ctx))
        best = solver.output_sinr(reference, estimate_h, sigma2, ctx)
        fixed = solver.output_sinr(solver.taps_complex(taps), estimate_h, sigma2, ctx)
        losses.append(10 * np.log10(best / fixed))
    return losses


if __name__ == "__main__":
    main()
