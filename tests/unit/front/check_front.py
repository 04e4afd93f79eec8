# ==============================================================================
# check_front.py  Compares the front-end testbench log with the model
# ==============================================================================

import pathlib
import sys

import numpy as np

from ceq import front

USERS = 4
READY_LIMIT = 100
READY_WRITES = 8
LANE_READS = 5150
RUN_WRITES = LANE_READS * 8 // 15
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


def read_lanes(folder):
    path = folder / "lanes.txt"
    if not path.exists():
        return []
    return [tuple(int(word) for word in line.split()) for line in path.read_text().splitlines()
            if line.strip()]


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


def offset_block(offset):
    return (offset % front.FRAME_BLOCKS) % front.SLOT_MACROS


def offset_slot(frame_sample, offset):
    """Slot number latched at a boundary, from the frame slot and the live offset."""
    frame_slot = frame_sample // front.SLOT_SAMPLES
    return (frame_slot - (offset % front.FRAME_BLOCKS) // front.SLOT_MACROS) % front.SLOTS_PER_FRAME


class Refused(Exception):
    pass


def expected_run(samples, events, resets):
    """Slot timing of the ingress with a block in use per user.

    A boundary of a user is the first word of its block in use. It starts a
    slot when the live offset keeps that block, and otherwise latches a
    disabled context and moves the block in use. A dfe_frame word reloads
    every block in use unless it lands where the count expects frame sample 0,
    and a realign clears every context that does not start at that word.
    """
    counter = front.FrameCounter()
    reset_writes = []
    current = [None] * USERS
    writes = []
    starts = []
    deadlines = []
    realigns = []
    cuts = []
    contexts = [[] for _ in range(USERS)]
    context_now = [None] * USERS
    use_block = [0] * USERS
    counts = {"blocked": 0, "on_time": 0, "slot_changes": 0}
    last_slot = [None] * USERS
    next_event = 0
    for time, (valid, frame, data) in enumerate(samples):
        while next_event < len(events) and events[next_event][0] <= time:
            current[events[next_event][1]] = events[next_event][2:]
            next_event += 1
        if time in resets:
            counter = front.FrameCounter()
            context_now = [None] * USERS
            use_block = [0] * USERS
            reset_writes.append(len(writes))
        if not valid:
            continue
        expected_zero = counter.locked and counter.sample == front.FRAME_SAMPLES - 1
        realign = bool(frame) and counter.locked and not expected_zero
        reload = bool(frame) and not expected_zero
        counts["on_time"] += int(bool(frame) and expected_zero)
        frame_sample = counter.accept(frame)
        if frame_sample is None:
            continue
        writes.append((frame_sample % front.SLOT_SAMPLES, data))
        index = len(writes)
        macro = (frame_sample // front.MACRO_WORDS) % front.SLOT_MACROS
        word = frame_sample % front.MACRO_WORDS
        offsets = [values[2] for values in current]
        if reload:
            use_block = [offset_block(offset) for offset in offsets]
        latched = []
        for user in range(USERS):
            enabled = context_now[user] is not None and context_now[user]["enable"]
            deadline_macro = (use_block[user] - 1) % front.SLOT_MACROS
            if (word == front.DEADLINE_SAMPLE % front.MACRO_WORDS and macro == deadline_macro
                    and enabled):
                deadlines.append((user, index))
            if word != 0 or macro != use_block[user]:
                continue
            settings, north = settings_of(current[user])
            keep = offset_block(settings["offset"]) == use_block[user]
            if not keep:
                settings["enable"] = 0
                use_block[user] = offset_block(settings["offset"])
                counts["blocked"] += 1
            slot = offset_slot(frame_sample, settings["offset"])
            if settings["enable"]:
                if last_slot[user] is not None and slot != (last_slot[user] + 1) % front.SLOTS_PER_FRAME:
                    counts["slot_changes"] += 1
                last_slot[user] = slot
            context = front.slot_context(settings, north, slot, macro)
            context_now[user] = context
            contexts[user].append(context)
            starts.append((user, index, context["enable"]))
            latched.append(user)
        if realign:
            realigns.append(index)
            for user in range(USERS):
                if user in latched or context_now[user] is None or not context_now[user]["enable"]:
                    continue
                context_now[user] = dict(context_now[user], enable=0)
                cuts.append((user, index))
    # A context is logged when its long-code state is ready, some writes after
    # the latch. A cut within that time would log it disabled, so such a case
    # is refused.
    for user, index in cuts:
        for start_user, start_index, enable in starts:
            if start_user == user and enable and 0 < index - start_index <= READY_WRITES:
                raise Refused(f"realign at write {index} within {READY_WRITES} writes of the "
                              f"slot start of user {user} at write {start_index}")
    return writes, starts, deadlines, contexts, reset_writes, realigns, cuts, counts


def expected_estimates(writes, starts, contexts, reset_writes, cuts, realigns):
    """Replays the estimator read stream; returns per-user lists of (write, acc).

    A reset cuts the estimator read of the last write before it, and a read
    that does not follow the previous one closes every open window. A window
    whose context is replaced by a slot start or cleared by a realign gives
    no estimate.
    """
    memory = {}
    pending = [list(contexts[user]) for user in range(USERS)]
    start_at = {}
    for user, index, _ in starts:
        start_at.setdefault(index, []).append(user)
    cut_at = {}
    for user, index in cuts:
        cut_at.setdefault(index, []).append(user)
    realign_writes = set(realigns)
    context_now = [None] * USERS
    collecting = [None] * USERS
    results = [[] for _ in range(USERS)]
    dropped = 0
    previous = None
    for index, (address, data) in enumerate(writes, start=1):
        memory[address] = data
        for user in start_at.get(index, []):
            context_now[user] = pending[user].pop(0)
            dropped += int(collecting[user] is not None)
            collecting[user] = None
        for user in cut_at.get(index, []):
            context_now[user] = dict(context_now[user], enable=0)
            dropped += int(collecting[user] is not None)
            collecting[user] = None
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
                # The estimate leaves a few clk_div2 cycles after the last read,
                # so a realign at the next write may or may not drop it
                if index + 1 in realign_writes:
                    raise Refused(f"window of user {user} ends at write {index}, "
                                  f"just before a realign")
                window = dict(collecting[user])
                collecting[user] = None
                words = [window.get(k, 0) for k in range(front.SLOT_SAMPLES)]
                results[user].append((index, front.estimate(front.unpack_samples(words), context)))
    return results, dropped


def expected_runs(lane_events, realigns):
    """Per lane, the start write of each read run and the realign that cuts it.

    A run starts a few clk_core cycles after its start write is issued, so a
    realign at a later write cuts it until all its reads are issued, about
    LANE_READS * 8 / 15 writes later.
    """
    runs = [[] for _ in range(USERS)]
    for write_index, lane, _ in lane_events:
        cut = None
        for realign in realigns:
            distance = realign - write_index
            if abs(distance) <= 1 or abs(distance - RUN_WRITES) <= 8:
                raise Refused(f"realign at write {realign} too near the start or end of the "
                              f"lane {lane} run that starts at write {write_index}")
            if 0 < distance < RUN_WRITES:
                cut = distance
                break
        runs[lane].append((write_index, cut))
    return runs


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
    try:
        writes, starts, deadlines, contexts, reset_writes, realigns, cuts, counts = \
            expected_run(samples, events, resets)
        estimates, counts["cut_windows"] = expected_estimates(writes, starts, contexts,
                                                              reset_writes, cuts, realigns)
        runs = expected_runs(read_lanes(folder), realigns)
    except Refused as refusal:
        print(f"MISMATCH case refused by the model: {refusal}")
        print("0 passed, 1 failed")
        return 1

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

    logged_realigns = [int(words[0]) for words in log.get("A", [])]
    tally.check(logged_realigns == realigns,
                f"realign toggles at writes {logged_realigns}, expected {realigns}")
    logged_cuts = sorted((int(user), int(index)) for user, index in log.get("K", []))
    tally.check(logged_cuts == sorted(cuts), f"contexts cleared {logged_cuts}, expected {sorted(cuts)}")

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

    logged_runs = [[] for _ in range(USERS)]
    for lane, first, words, zero, cut, _ in log.get("Q", []):
        logged_runs[int(lane)].append((int(first), int(words), int(zero), int(cut)))
    cut_runs = 0
    for lane in range(USERS):
        tally.check(len(logged_runs[lane]) == len(runs[lane]),
                    f"lane {lane}: {len(logged_runs[lane])} read runs, expected {len(runs[lane])}")
        for (first, words, zero, cut), (start_write, want_cut) in zip(logged_runs[lane], runs[lane]):
            tally.check(bool(cut) == (want_cut is not None),
                        f"lane {lane} run from write {start_write}: cut {cut}, expected "
                        f"{want_cut is not None}")
            if want_cut is None:
                tally.check(zero == 0, f"lane {lane} run from write {start_write}: {zero} zero words")
                continue
            # Reads issued before the realign, one every 8 clk_core cycles
            real = words - zero
            tally.check(abs(real - want_cut * 15 // 8) <= 4 and zero > 0,
                        f"lane {lane} run from write {start_write} cut at {want_cut} writes: "
                        f"{real} read words, {zero} zero words")
            cut_runs += 1

    for lane, starts_seen, words, short, errors in log.get("L", []):
        tally.check(int(short) == 0 and int(errors) == 0,
                    f"lane {lane}: {starts_seen} starts, {short} short, {errors} data errors")
    summary = log.get("R", [["0", "0", "0", "1"]])[0]
    tally.check(int(summary[3]) == 0, f"testbench counted {summary[3]} errors")

    # What the case was made to exercise
    counts.update(realigns=len(realigns), cuts=len(cuts), cut_runs=cut_runs)
    expect_path = folder / "expect.txt"
    wanted = expect_path.read_text().split() if expect_path.exists() else []
    for key, value in zip(wanted[0::2], wanted[1::2]):
        value = int(value)
        tally.check(counts[key] >= value if value else counts[key] == 0,
                    f"case exercises {key} {counts[key]} times, expected {value}")

    print(f"{folder.name}: {len(writes)} writes, {context_count} contexts, "
          f"{estimate_count} estimates, {len(deadlines)} deadlines, "
          f"lane starts {[int(words[1]) for words in log.get('L', [])]} ({cut_runs} cut), "
          f"{len(realigns)} realigns, {len(cuts)} contexts cleared, "
          f"{counts['blocked']} boundaries without a start, {counts['cut_windows']} windows dropped, "
          f"estimator reads {summary[0]} ({summary[1]} checked), "
          f"worst context delay {summary[2]} cycles")
    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
