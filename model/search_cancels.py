#!/usr/bin/env python3
# ==============================================================================
# search_cancels.py  Random schedules searched for a cancel mid-solve
# ==============================================================================

"""Draws schedules of three users with random offsets, offset changes and
pilot formats, plans their solves and lane starts as the expected streams do,
and counts the solves that a deadline cancels after they began and before
tap_load. A schedule is left out where a lane would start outside chips 1,211
to 2,554 of its slot, which the specification excludes, or where the model
cannot follow it (a slot opening while another is open, or a start held for
a busy lane). An estimate that comes after its slot has started is followed
as far as its timing goes.
"""

import argparse
import random
import sys

import numpy as np

from ceq import top

SAMPLES = 40000
USERS = 3


def value_at(changes, time):
    value = changes[0][1]
    for when, new in changes:
        if when <= time:
            value = new
    return value


def draw(rng):
    blocks = {user: [(0, rng.randrange(10))] for user in range(USERS)}
    for _ in range(rng.randrange(1, 6)):
        blocks[rng.randrange(USERS)].append((rng.randrange(2000, SAMPLES - 8000), rng.randrange(10)))
    formats = {user: [(0, rng.choice((0, 1, 2, 3)))] for user in range(USERS)}
    for _ in range(rng.randrange(0, 4)):
        formats[rng.randrange(USERS)].append((rng.randrange(SAMPLES), rng.choice((0, 1, 2, 3))))
    for table in (blocks, formats):
        for user in table:
            table[user].sort()
    return blocks, formats


def plan(blocks, formats):
    """Solves of one schedule, in sample lines from the frame lock at line 0."""
    slots = []
    deadlines = {}
    for user in range(USERS):
        positions = []
        for macro in range(SAMPLES // 512):
            time = 512 * macro
            if macro % 10 == value_at(blocks[user], time):
                ctx = {"enable": 1, "format": value_at(formats[user], time)}
                slots.append((top.SlotStart(user, 0, time, time, time, 0, macro % 10), ctx))
            if macro % 10 == (value_at(blocks[user], time + 384) - 1) % 10:
                positions.append(time + 384)
        deadlines[(0, user)] = positions
    slots.sort(key=lambda item: item[0].line)
    starts = {}
    _, solves = top.plan_lanes(slots, deadlines, np.arange(SAMPLES + 10000), [top.Epoch(0, 0, 0, SAMPLES)],
                               late_estimates=True, lane_starts=starts)
    for (user, line), cycle in starts.items():
        sample = (2 * cycle - top.FIRST_SAMPLE_CYCLES) / top.SAMPLE_CYCLES
        if not line + 2422 <= sample <= line + 5108:
            raise top.CaseError("lane start outside chips 1,211 to 2,554")
    return solves


def main():
    parser = argparse.ArgumentParser(description="Search random schedules for a solve cancelled mid-solve.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--draws", type=int, default=5000)
    options = parser.parse_args()
    rng = random.Random(options.seed)
    kept = drops = cancels = 0
    for _ in range(options.draws):
        blocks, formats = draw(rng)
        try:
            solves = plan(blocks, formats)
        except top.CaseError:
            continue
        kept += 1
        for solve in solves:
            drops += solve.missed
            if solve.in_flight is not None and solve.in_flight < top.TAP_LOAD_CYCLE:
                cancels += 1
                print(f"cancel {solve.in_flight:.0f} cycles into the solve of user {solve.user}: "
                      f"blocks {blocks}, formats {formats}")
    print(f"seed {options.seed}: {kept} of {options.draws} schedules kept, {drops} solves dropped, "
          f"{cancels} cancelled mid-solve")
    return 0


if __name__ == "__main__":
    sys.exit(main())
