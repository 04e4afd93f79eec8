#!/usr/bin/env python3
# ==============================================================================
# check.py  Compare back-end testbench output with the model
# ==============================================================================

import argparse
import os
import sys

LANES = 4
DEADLINE = 10


def read_hex(path):
    with open(path) as handle:
        return [None if line.startswith("BREAK") else int(line, 16) for line in handle if line.strip()]


def compare_reset(user, got, expected, errors):
    split = expected.index(None)
    before = expected[:split]
    after = expected[split + 1:]
    kept = len(got) - len(after)
    if kept < 0 or got[:kept] != before[:kept] or got[kept:] != after:
        errors.append("user %d: %d words do not match a prefix of the %d words before the reset "
                      "followed by the %d after it" % (user, len(got), len(before), len(after)))


def split_slots(words):
    slots = []
    current = []
    for word in words:
        current.append(word)
        if (word >> 24) & 1:
            slots.append(current)
            current = []
    if current:
        slots.append(current)
    return slots


def is_marker(word, user):
    return word == ((user << 25) | (1 << 24))


def subsequence(part, whole):
    position = 0
    for word in part:
        while position < len(whole) and whole[position] != word:
            position += 1
        if position == len(whole):
            return False
        position += 1
    return True


def compare_lossy(user, got, expected, errors):
    got_slots = split_slots(got)
    want_slots = split_slots(expected)
    lost = 0
    if len(got_slots) != len(want_slots):
        errors.append("user %d: %d slots received, %d expected" % (user, len(got_slots), len(want_slots)))
        return 0
    for index, (got_slot, want_slot) in enumerate(zip(got_slots, want_slots)):
        if not (got_slot[-1] == want_slot[-1] or is_marker(got_slot[-1], user)):
            errors.append("user %d slot %d: last word %07x neither %07x nor a marker"
                          % (user, index, got_slot[-1], want_slot[-1]))
        if not subsequence(got_slot[:-1], want_slot[:-1]):
            errors.append("user %d slot %d: words out of order or altered" % (user, index))
        lost += len(want_slot) - len(got_slot) + (1 if got_slot[-1] != want_slot[-1] else 0)
    return lost


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--lossy", action="store_true")
    args = parser.parse_args()

    got = {user: [] for user in range(LANES)}
    noise = {user: [] for user in range(LANES)}
    refs = {user: [] for user in range(LANES)}
    deadline = []
    status = None
    cleared = None
    captures = []
    with open(os.path.join(args.folder, "out.txt")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "W":
                word = int(fields[1], 16)
                got[word >> 25].append(word)
            elif fields[0] == "R":
                refs[int(fields[1])].append((int(fields[2], 16), int(fields[3], 16)))
            elif fields[0] == "N":
                noise[int(fields[1])].append(int(fields[2], 16))
            elif fields[0] == "D":
                deadline.append(int(fields[2]))
            elif fields[0] == "S":
                status = (int(fields[1]), int(fields[2]))
            elif fields[0] == "P":
                captures.append((int(fields[1]), int(fields[2])))
            elif fields[0] == "C":
                cleared = (int(fields[1]), int(fields[2]))

    errors = []
    lost = 0
    total = 0
    for user in range(LANES):
        expected = read_hex(os.path.join(args.folder, "expect_%d.txt" % user))
        expected_noise = read_hex(os.path.join(args.folder, "noise_%d.txt" % user))
        total += len(got[user])
        if None in expected:
            compare_reset(user, got[user], expected, errors)
        elif args.lossy:
            lost += compare_lossy(user, got[user], expected, errors)
        elif got[user] != expected:
            first = next((i for i, (a, b) in enumerate(zip(got[user], expected)) if a != b),
                         min(len(got[user]), len(expected)))
            errors.append("user %d: %d words, %d expected, first difference at word %d"
                          % (user, len(got[user]), len(expected), first))
        refs_path = os.path.join(args.folder, "refs_%d.txt" % user)
        if os.path.exists(refs_path):
            with open(refs_path) as handle:
                expected_refs = [tuple(int(word, 16) for word in line.split()) for line in handle]
            if refs[user] != expected_refs:
                errors.append("user %d: references %s, expected %s" % (user, refs[user], expected_refs))
        if noise[user] != expected_noise:
            errors.append("user %d: noise_var %s, expected %s"
                          % (user, [hex(v) for v in noise[user]], [hex(v) for v in expected_noise]))

    if status is None or cleared is None or not captures:
        errors.append("no status lines")
    else:
        if captures[-1] != status:
            errors.append("last capture %s differs from the status %s" % (captures[-1], status))
        if sum(count for count, _ in captures) != lost:
            errors.append("captured drop counts %s do not add up to %d" % (captures, lost))
        if any(flag != (1 if count else 0) for count, flag in captures):
            errors.append("overflow flag does not follow the drop count: %s" % (captures,))
        if cleared != (0, 0):
            errors.append("status not cleared by the capture: %s" % (cleared,))
    worst = max(deadline) if deadline else None
    if worst is None or worst > DEADLINE:
        errors.append("tracker update took %s cycles" % worst)

    print("%s: %d words, %d dropped, %d slot updates, worst update %s cycles"
          % (os.path.basename(args.folder), total, lost, len(deadline), worst))
    for error in errors:
        print("  MISMATCH " + error)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
