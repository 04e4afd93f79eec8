# ==============================================================================
# check_front.py  Compares the front-end testbench log with the model
# ==============================================================================

import pathlib
import sys

import numpy as np

from ceq import front

USERS = 4
READY_LIMIT = 100
FIELDS = ("enable", "slot", "block", "format", "beta_c", "beta_ed_sf2", "beta_ed_sf4",
          "noise_shift", "amp_shift", "llr_shift", "x_state", "y_state")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_samples(folder):
    samples = []
    for line in (folder / "dfe.mem").read_text().splitlines():
        if line.startswith("//") or not line.strip():
            continue
        value = int(line, 16)
        samples.append((not (value >> 33) & 1, (value >> 32) & 1, value & 0xFFFFFFFF))
    return samples


def read_settings(folder):
    events = []
    for line in (folder / "settings.txt").read_text().splitlines():
        words = line.split()
        values = [int(words[0]), int(words[1]), int(words[2]), int(words[3], 16)]
        values += [int(word) for word in words[4:]]
        events.append(values)
    return events


def read_resets(folder):
    path = folder / "resets.txt"
    if not path.exists():
        return []
    return [int(line) for line in path.read_text().split()]


def read_log(folder):
    records = {}
    for line in (folder / "front.log").read_text().splitlines():
        words = line.split()
        records.setdefault(words[0], []).append(words[1:])
    return records


# ------------------------------------------------------------------------------
# Expected behaviour
# ------------------------------------------------------------------------------

def settings_of(values):
    settings = {
        "enable": values[0], "code": values[1], "offset": values[2],
        "noise_shift": values[3], "amp_shift": values[4], "llr_shift": values[5],
    }
    north = {"format": values[6], "beta_c": values[7], "beta_ed_sf2": values[8],
             "beta_ed_sf4": values[9]}
    return settings, north


def expected_run(samples, events, resets):
    counter = front.FrameCounter()
    reset_writes = []
    current = [None] * USERS
    writes = []
    starts = []
    deadlines = []
    contexts = [[] for _ in range(USERS)]
    context_now = [None] * USERS
    next_event = 0
    for time, (valid, frame, data) in enumerate(samples):
        while next_event < len(events) and events[next_event][0] <= time:
            current[events[next_event][1]] = events[next_event][2:]
            next_event += 1
        if time in resets:
            counter = front.FrameCounter()
            context_now = [None] * USERS
            reset_writes.append(len(writes))
        if not valid:
            continue
        frame_sample = counter.accept(frame)
        if frame_sample is None:
            continue
        writes.append((frame_sample % front.SLOT_SAMPLES, data))
        index = len(writes)
        offsets = [values[2] for values in current]
        begun, due = front.slot_events(frame_sample, offsets)
        for user in due:
            if context_now[user] is not None and context_now[user]["enable"]:
                deadlines.append((user, index))
        for user in begun:
            settings, north = settings_of(current[user])
            slot, _ = front.slot_position(frame_sample, settings["offset"])
            block = (frame_sample // front.MACRO_WORDS) % front.SLOT_MACROS
            context = front.slot_context(settings, north, slot, block)
            context_now[user] = context
            contexts[user].append(context)
            starts.append((user, index, context["enable"]))
    return writes, starts, deadlines, contexts, reset_writes


def expected_estimates(writes, starts, contexts, reset_writes):
    """Replays the estimator read stream; returns per-user lists of (write, acc).

    A reset cuts the estimator read of the last write before it, and a read
    that does not follow the previous one closes every open window.
    """
    memory = {}
    pending = [list(contexts[user]) for user in range(USERS)]
    start_at = {}
    for user, index, _ in starts:
        start_at.setdefault(index, []).append(user)
    context_now = [None] * USERS
    collecting = [None] * USERS
    results = [[] for _ in range(USERS)]
    previous = None
    for index, (address, data) in enumerate(writes, start=1):
        memory[address] = data
        for user in start_at.get(index, []):
            context_now[user] = pending[user].pop(0)
        if index in reset_writes:
            context_now = [None] * USERS
            collecting = [None] * USERS
            continue
        read_address = front.estimator_address(address)
        follows = previous is not None and read_address == (previous + 1) % front.SLOT_SAMPLES
        previous = read_address
        if not follows:
            collecting = [None] * USERS
        if read_address not in memory:
            continue
        read_data = memory[read_address]
        for user in range(USERS):
            context = context_now[user]
            if context is None:
                continue
            relative = (read_address // front.MACRO_WORDS - context["block"]) % front.SLOT_MACROS
            n = relative * front.MACRO_WORDS + read_address % front.MACRO_WORDS
            end = front.pilot_window(context)
            if n == 0:
                collecting[user] = [] if context["enable"] else None
            if collecting[user] is None or n >= end:
                continue
            collecting[user].append((n, read_data))
            if n == end - 1:
                window = dict(collecting[user])
                collecting[user] = None
                words = [window.get(k, 0) for k in range(front.SLOT_SAMPLES)]
                results[user].append((index, front.estimate(front.unpack_samples(words), context)))
    return results


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            if self.failed <= 20:
                print("MISMATCH " + message)


def main():
    folder = pathlib.Path(sys.argv[1])
    samples = read_samples(folder)
    events = read_settings(folder)
    log = read_log(folder)
    tally = Tally()

    resets = read_resets(folder)
    writes, starts, deadlines, contexts, reset_writes = expected_run(samples, events, resets)

    logged_writes = log.get("W", [])
    tally.check(len(logged_writes) == len(writes),
                f"write count {len(logged_writes)}, expected {len(writes)}")
    for (index, address, data), (want_address, want_data) in zip(logged_writes, writes):
        tally.check(int(address) == want_address and int(data, 16) == want_data,
                    f"write {index}: {address} {data}, expected {want_address} {want_data:08x}")

    logged_starts = [(int(user), int(index)) for user, index in log.get("S", [])]
    tally.check(logged_starts == [(user, index) for user, index, _ in starts],
                f"slot starts {logged_starts[:8]}, expected {[s[:2] for s in starts][:8]}")
    logged_toggles = [(int(user), int(index)) for user, index in log.get("T", [])]
    tally.check(logged_toggles == [(user, index) for user, index, enable in starts if enable],
                "slot_start_tgl events differ")
    logged_deadlines = [(int(user), int(index)) for user, index in log.get("D", [])]
    tally.check(logged_deadlines == deadlines,
                f"deadlines {logged_deadlines}, expected {deadlines}")

    context_count = 0
    by_user = [[] for _ in range(USERS)]
    for words in log.get("C", []):
        by_user[int(words[0])].append(words)
    for user in range(USERS):
        tally.check(len(by_user[user]) == len(contexts[user]),
                    f"user {user}: {len(by_user[user])} contexts, expected {len(contexts[user])}")
        for words, want in zip(by_user[user], contexts[user]):
            delay = int(words[1])
            got = [int(word) for word in words[2:12]] + [int(words[12], 16), int(words[13], 16)]
            expected = [want[field] for field in FIELDS]
            tally.check(delay <= READY_LIMIT, f"user {user}: context ready after {delay} cycles")
            tally.check(got == expected, f"user {user} context {got}, expected {expected}")
            context_count += 1

    estimates = expected_estimates(writes, starts, contexts, reset_writes)
    logged_estimates = [[] for _ in range(USERS)]
    for words in log.get("E", []):
        logged_estimates[int(words[0])].append(words[1:])
    estimate_count = 0
    for user in range(USERS):
        tally.check(len(logged_estimates[user]) == len(estimates[user]),
                    f"user {user}: {len(logged_estimates[user])} estimates, "
                    f"expected {len(estimates[user])}")
        for words, (index, acc) in zip(logged_estimates[user], estimates[user]):
            got = np.array([int(word) for word in words[1:]], dtype=np.int64).reshape(2, 8, 2)
            tally.check(int(words[0]) in (index, index + 1),
                        f"user {user}: estimate done at write {words[0]}, expected {index}")
            tally.check(np.array_equal(got, acc),
                        f"user {user} estimate at write {index}: first taps {got[0, :2].tolist()}, "
                        f"expected {acc[0, :2].tolist()}")
            estimate_count += 1

    for lane, starts_seen, words, short, errors in log.get("L", []):
        tally.check(int(short) == 0 and int(errors) == 0,
                    f"lane {lane}: {starts_seen} starts, {short} short, {errors} data errors")
    summary = log.get("R", [["0", "0", "0", "1"]])[0]
    tally.check(int(summary[3]) == 0, f"testbench counted {summary[3]} errors")

    print(f"{folder.name}: {len(writes)} writes, {context_count} contexts, "
          f"{estimate_count} estimates, {len(deadlines)} deadlines, "
          f"lane starts {[int(words[1]) for words in log.get('L', [])]}, "
          f"estimator reads {summary[0]} ({summary[1]} checked), "
          f"worst context delay {summary[2]} cycles")
    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
