#!/usr/bin/env python3
# ==============================================================================
# gen_cases.py  Writes the testbench cases under tests/cases
# ==============================================================================

"""Each case folder holds dfe.mem, stim.txt, one expect_u<k>.txt per user and meta.txt.

The files follow the testbench case format with these additions. Each file
starts with a comment line ("//" in dfe.mem, "#" elsewhere). An ALT or OR
block holds the rest of that user's lock period, which may be several whole
slots or none. Every slot of an expect file starts with "SLOT <line>", the
line of its first sample, and a slot that a realign cuts while its lane runs
it is the line "CUT 1920". meta.txt gives users as a decimal mask and adds
the keys case (name), lanes (users needed), slots_u<k> (slots expected, cut
ones included, an alternative counted once), alt_blocks, breaks and, where a
case plans them, cancels_in_flight (solves stopped at their deadline or by a
realign with products in the solver's pipeline). channel_change also has
taps_u<k>.txt with one "SLOT <line> <slot>" line per slot, followed by the
64 tap words {im, re} that the lane holds from its start, in tap address
order. A "COMMITEDGE <line> <first> <last>" event of stim.txt is a commit
whose load the run places at a clk_core edge from first to last, counted
from the edge that takes the word of that line. Its range lies on one side
of the slot start, so one expected stream holds for all of it.
"""

import argparse
import pathlib
import sys

import numpy as np

from ceq import channel, solver, top

ROOT             = pathlib.Path(__file__).resolve().parents[1]
CASES            = ROOT / "tests" / "cases"
GENERATOR        = "model/gen_cases.py"
PRE_FRAME_LINES  = 48
END_MARGIN_LINES = 24
STORE_BIT        = 14


# ------------------------------------------------------------------------------
# Case builder
# ------------------------------------------------------------------------------

class Case:

    def __init__(self, name, seed, snr_db=20.0):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.snr_db = snr_db
        self.links = {}
        self.moved_links = {}
        self.settings = {}
        self.events = []
        self.segments = [(0, PRE_FRAME_LINES)]
        self.frame_lines = []
        self.meta = {}
        self.taps_file = False
        self.drops = 0
        self.solve_check = None
        self.miss_snapshots = []
        self.store_rows = 0
        self.total_lines = 0
        self.received = []

    # user and link set-up
    def user(self, user, offset, code, format_number=0, beta_c=15, beta_sf2=12, beta_sf4=8,
             profile=None, enable=True, noise_shift=2, amp_shift=2, llr_shift=0):
        plan = channel.SlotPlan(code, format_number, beta_c, beta_sf2, beta_sf4)
        taps = channel.fixed_channel(profile) if profile else channel.rayleigh_channel(self.rng)
        self.links[user] = channel.UserLink(offset, plan, taps)
        self.settings[user] = dict(enable=int(enable), offset=offset, noise_shift=noise_shift,
                                   amp_shift=amp_shift, llr_shift=llr_shift, code=code)

    def start(self, user, k, chip=0, segment=0):
        """Line of chip `chip` of slot k of a user, in a frame segment."""
        frame_line = self.segments[segment][1]
        return frame_line + self.links[user].slot_start(k) + 2 * chip

    def plan_from(self, user, k, **changes):
        """The UE sends with changed settings from its slot k on."""
        link = self.links[user]
        for later in range(k, k + 8):
            link.plans[later] = channel.SlotPlan(**{**vars(link.plan_of(later)), **changes})

    def move_link(self, user, last_slot, offset, first_slot, **changes):
        """The UE sends up to its slot last_slot, then from slot first_slot of a new offset on."""
        link = self.links[user]
        for later in range(last_slot + 1, last_slot + 1 + channel.FRAME_SLOTS):
            link.plans[later] = None
        moved = channel.UserLink(offset, channel.SlotPlan(**{**vars(link.plan), **changes}), link.channel)
        for earlier in range(first_slot - channel.FRAME_SLOTS, first_slot):
            moved.plans[earlier] = None
        self.moved_links[user] = moved

    # stimulus events
    def add(self, line, name, *args):
        self.events.append(top.Event(line, name, list(args)))

    def write(self, line, address, data, error=None):
        self.add(line, "APBW", address, data, error)

    def write_user(self, line, user, code=True):
        settings = self.settings[user]
        control = top.uctrl_value(settings["enable"], settings["offset"], settings["noise_shift"],
                                  settings["amp_shift"], settings["llr_shift"])
        self.write(line, top.uctrl_address(user), control)
        if code:
            self.write(line, top.uscr_address(user), settings["code"])

    def wait_idle(self, line):
        self.add(line, "APBWAIT", top.ADDR_HSTAT, top.HSTAT_HELD | top.HSTAT_CORE_RESET, 0)

    def commit(self, line, users, code=True):
        """Staging writes, the commit and a wait for its end, all from one line."""
        for user in users:
            self.write_user(line, user, code)
        self.write(line, top.ADDR_COMMIT, 1)
        self.wait_idle(line)

    def placed_commit(self, line, target, edges):
        """Commit whose load the bench places at clk_core edge E + k, E being
        the edge that takes the word of line target and k one of edges, given
        by the run. A wait for its end follows."""
        self.add(line, "COMMITEDGE", target, min(edges), max(edges))
        self.wait_idle(line)

    def north(self, line, user, format_number, beta_c, beta_sf2, beta_sf4):
        self.add(line, "CCD", user, format_number, beta_c, beta_sf2, beta_sf4)

    def setup(self, line=0):
        """Configure every user and send its north word before the frame lock."""
        self.wait_idle(line)
        self.commit(line + 1, sorted(self.links))
        for user, link in sorted(self.links.items()):
            plan = link.plan
            self.north(line + 12, user, plan.format, plan.beta_c, plan.beta_ed_sf2, plan.beta_ed_sf4)

    def status_check(self, line):
        """Snapshot: no deadline miss, no overflow, and the last solve's cycles."""
        self.write(line, top.ADDR_SNAP, 1)
        self.add(line, "APBWAIT", top.ADDR_HSTAT, top.HSTAT_SNAP_BUSY | top.HSTAT_SNAP_VALID,
                 top.HSTAT_SNAP_VALID)
        self.add(line, "APBR", top.ADDR_STAT0, 0, 0xF1, 0)
        self.solve_check = line

    def miss_status(self, line):
        """Snapshot whose STAT0 MISS bits are those of the solves that the model drops."""
        self.write(line, top.ADDR_SNAP, 1)
        self.add(line, "APBWAIT", top.ADDR_HSTAT, top.HSTAT_SNAP_BUSY | top.HSTAT_SNAP_VALID,
                 top.HSTAT_SNAP_VALID)
        self.miss_snapshots.append(line)

    def stop(self, line, last_slot_line):
        """Disable every user, then run until the last enabled slot is whole."""
        for user in self.settings:
            self.settings[user]["enable"] = 0
        self.commit(line, sorted(self.links), code=False)
        end = last_slot_line + top.LANE_FIRST + top.LANE_READS + END_MARGIN_LINES
        self.add(end, "END")
        self.total_lines = end

    # samples
    def dfe_lines(self):
        bounds = [segment[0] for segment in self.segments[1:]] + [self.total_lines]
        parts = []
        received = []
        # A moved UE sends as a link of its own, after the others
        links = dict(self.links)
        for user, link in self.moved_links.items():
            links[top.USERS + user] = link
        for (first_line, frame_line), end_line in zip(self.segments, bounds):
            count = end_line - first_line
            record = channel.receive(links, first_line - frame_line, count, self.snr_db, self.rng)
            received.append(record)
        gain = channel.dfe_gain(received[0].samples)
        for index, record in enumerate(received):
            words = channel.pack_words(channel.quantize(record.samples, gain))
            flags = np.zeros(len(words), dtype=np.int64)
            frame_offset = self.segments[index][1] - self.segments[index][0]
            if 0 <= frame_offset < len(words):
                flags[frame_offset] = 1
            parts.append(words | (flags << 32))
        self.received = received
        lines = np.concatenate(parts)
        for line in self.frame_lines:
            lines[line] |= 1 << 32
        return lines

    def build(self):
        lines = self.dfe_lines()
        events = sorted(self.events, key=lambda event: event.sample)
        solver.TRACE = [] if self.store_rows else None
        result = top.run(lines, events)
        if self.store_rows:
            rows = store_rows(solver.TRACE)
            solver.TRACE = None
            if len(rows) < self.store_rows:
                raise top.CaseError(f"{self.name}: bit {STORE_BIT} of y and v differs in tail rows "
                                    f"{sorted(rows)} only, {self.store_rows} are needed")
        missed = [solve for solve in result.solves if solve.missed]
        if len(missed) != self.drops:
            raise top.CaseError(f"{self.name}: the solver drops {len(missed)} solves, the case plans {self.drops}")
        for solve in missed:
            flight = solve.in_flight
            state = "pending" if flight is None else f"{flight:.0f} cycles into the solve"
            print(f"{self.name}: solve of user {solve.user} for the slot at line {solve.line} dropped, {state}")

        # Each miss snapshot reads the MISS bits of the solves dropped since
        # the snapshot before it.
        taken_before = float("-inf")
        for line in self.miss_snapshots:
            taken = top.div2_cycle(line)
            misses = 0
            for solve in missed:
                if taken_before <= solve.dropped_at < taken:
                    misses |= 0x10 << solve.user
            position = max(i for i, event in enumerate(events) if event.sample == line)
            events.insert(position + 1, top.Event(line, "APBR", [top.ADDR_STAT0, misses, 0xF1, 0]))
            taken_before = taken

        # The last solve's cycle count is checked only where every solve
        # before the snapshot took the same number of cycles.
        if self.solve_check is not None:
            done = top.div2_cycle(self.solve_check)
            cycles = {solve.cycles for solve in result.solves if solve.finish is not None and solve.finish < done}
            if len(cycles) == 1:
                position = max(i for i, event in enumerate(events) if event.sample == self.solve_check)
                events.insert(position + 1, top.Event(self.solve_check, "APBR",
                                                      [top.ADDR_STAT1, cycles.pop() << 16, 0x07FFFFFF, 0]))
        if self.miss_snapshots or self.solve_check is not None:
            result.timeline = top.walk_events(events, len(lines))
        return lines, result


def store_rows(trace):
    """Tail rows (from the target row on) where y and v differ in bit STORE_BIT of either part.

    The solver keeps y and v in one store, each v[i] starting from y[i] in
    place, so a fault on a bit of that store shows only where the two values
    differ in it. Below the target row they differ in most bits; in the tail
    the solution is small and bit 14 differs only where back substitution
    changes a sign or crosses 2^14.
    """
    rows = set()
    for y, v in trace:
        for row in range(solver.TARGET_ROW, solver.ROWS - 1):
            for part in range(2):
                if (y[row][part] >> STORE_BIT) & 1 != (v[row][part] >> STORE_BIT) & 1:
                    rows.add(row)
    return rows


# ------------------------------------------------------------------------------
# Output files
# ------------------------------------------------------------------------------

def case_files(case, lines, result):
    """Text of every file of a case folder, by file name."""
    comment = f"generated by {GENERATOR}"
    files = {}
    files["dfe.mem"] = [f"// {comment}"] + [f"{int(value):09x}" for value in lines]
    files["stim.txt"] = [f"# {comment}"] + [event.text() for event in result.timeline.events]

    mask = 0
    for user in range(top.USERS):
        items = result.streams[user]
        if top.has_words(items):
            mask |= 1 << user
        files[f"expect_u{user}.txt"] = [f"# {comment}"] + top.stream_lines(items)

    if case.taps_file:
        for user in range(top.USERS):
            text = [f"# {comment}"]
            for slot in result.slot_results(user):
                text.append(f"SLOT {slot.start.line} {slot.start.slot}")
                for antenna in range(2):
                    for k in range(32):
                        real, imag = (int(value) & 0x3FF for value in slot.taps[antenna, k])
                        text.append(f"{(imag << 10) | real:05x}")
            files[f"taps_u{user}.txt"] = text

    meta = {"samples": len(lines), "users": mask, "lanes": 1 + max(case.links), "fifo_full_test": 0}
    meta.update(case.meta)
    for user in range(top.USERS):
        meta[f"slots_u{user}"] = count_slots(result.streams[user])
    meta["alt_blocks"] = sum(count_alts(result.streams[user]) for user in range(top.USERS))
    meta["breaks"] = sum(1 for reset in result.timeline.resets if reset.kind == "rst_n")
    # Only a case whose streams arrive whole gives an exact count
    whole = all(item[0] == "slot" for user in range(top.USERS) for item in result.streams[user])
    if whole and not meta["fifo_full_test"]:
        meta["floor_llrs"] = sum(floor_llrs(item[1].words) for user in range(top.USERS)
                                 for item in result.streams[user])
    files["meta.txt"] = [f"# {comment}", f"case {case.name}"] + [f"{key} {value}" for key, value in meta.items()]
    return {name: "\n".join(text) + "\n" for name, text in files.items()}


def floor_llrs(words):
    """LLRs at -31, the negative end of the range, in soft-bit words."""
    return sum(1 for word in words for index in range(4) if (word >> (6 * index)) & 0x3F == 0x21)


def write_case(case, lines, result):
    folder = CASES / case.name
    folder.mkdir(parents=True, exist_ok=True)
    files = case_files(case, lines, result)
    for stale in folder.iterdir():
        if stale.name not in files:
            stale.unlink()
    for name, text in files.items():
        (folder / name).write_text(text)


def count_slots(items):
    total = 0
    for item in items:
        if item[0] in ("slot", "cut"):
            total += 1
        elif item[0] == "alt":
            total += max(count_slots(item[1]), count_slots(item[2]))
    return total


def count_alts(items):
    return sum(1 for item in items if item[0] == "alt")


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

def workload():
    case = Case("workload", seed=101)
    case.user(0, offset=1, code=0x0A1B2C, format_number=0)
    case.user(1, offset=4, code=0x13579B, format_number=1, beta_sf2=14, beta_sf4=10)
    case.user(2, offset=6, code=0x2468AC, format_number=2, beta_c=12)
    case.setup()

    # users 0 to 2 three slots each
    last = case.start(2, 2)
    case.status_check(last + 40)
    case.stop(last + 60, last)
    return case


def coincident():
    case = Case("coincident", seed=202)
    for user, code in enumerate((0x111111, 0x222222, 0x333333)):
        case.user(user, offset=1, code=code, format_number=1, beta_c=14 - user, beta_sf2=12, beta_sf4=8)
    case.setup()
    last = case.start(0, 2)
    case.status_check(last + 40)
    case.stop(last + 60, last)
    return case


def channel_change():
    # The seed gives channels whose solutions cross bit 14 of the solver's
    # y and v store in 8 of the 9 tail rows (checked in build).
    case = Case("channel_change", seed=742)
    case.store_rows = 8
    case.user(0, offset=1, code=0x3C3C3C, format_number=0)
    case.user(1, offset=2, code=0x5A5A5A, format_number=2, beta_sf2=14, beta_sf4=10)
    # a new channel in every slot of both users
    for user in (0, 1):
        for k in range(-1, 4):
            case.links[user].channels[k] = channel.rayleigh_channel(case.rng, decay=1.0 + k % 3)
    case.setup()
    last = case.start(1, 2)
    case.stop(last + 40, last)
    case.taps_file = True
    return case


def gains():
    case = Case("gains", seed=404, snr_db=30.0)

    # SF2 gain 7 against 5 is a ratio of 1.40, close to sqrt(2). The strong
    # DPCCH keeps the estimate clean enough for error-free decisions.
    case.user(0, offset=1, code=0x1D2E3F, format_number=1, beta_c=15, beta_sf2=7, beta_sf4=5,
              profile="echo")
    case.setup()
    last = case.start(0, 1)
    case.stop(last + 40, last)
    return case


def commits():
    case = Case("commits", seed=505)
    case.user(0, offset=1, code=0x0C0FFE, format_number=2)
    case.user(1, offset=2, code=0x15EED5, format_number=1, beta_sf2=14, beta_sf4=10)
    case.user(2, offset=8, code=0x2BEEF0, format_number=3, enable=False)
    case.setup()

    # enable at chip 100
    case.settings[2]["enable"] = 1
    case.commit(case.start(2, 0, chip=100), [2], code=False)

    # shift change at chip 0, lands on either side of the slot start
    case.settings[0]["llr_shift"] = 1
    case.settings[0]["noise_shift"] = 1
    case.commit(case.start(0, 1, chip=0), [0], code=False)

    # disable at chip 2200
    case.settings[2]["enable"] = 0
    case.commit(case.start(2, 1, chip=2200), [2], code=False)

    # code change at chip 1000
    case.settings[0]["code"] = 0x0C1FFE
    case.commit(case.start(0, 1, chip=1000), [0])
    case.plan_from(0, 2, code=0x0C1FFE)

    # code change at chip 2559, lands on either side of the slot start
    case.settings[1]["code"] = 0x15EED6
    case.commit(case.start(1, 1, chip=2559), [1])
    case.plan_from(1, 2, code=0x15EED6)

    last = case.start(1, 2)
    case.stop(last + 40, last)
    return case


def presetn():
    case = Case("presetn", seed=606)
    case.user(0, offset=1, code=0x600DF0, format_number=0)
    case.user(1, offset=3, code=0x0DDBA1, format_number=1, beta_sf2=14, beta_sf4=10)
    case.setup()

    def pulse_in_commit(line, reads, width):
        """presetn at a phase of a commit, a refused commit right after it, then a clean one."""
        case.write_user(line, 0, code=False)
        case.write(line, top.ADDR_COMMIT, 1)
        for _ in range(reads):
            case.add(line, "APBR", top.ADDR_ID, None)
        case.add(line, "PRESETN", width)
        case.write(line, top.ADDR_COMMIT, 1)
        case.wait_idle(line)
        case.commit(line, [0, 1])

    # sweep of handshake phases and pulse widths, each image new for user 0
    case.settings[1]["llr_shift"] = 1
    for step, (reads, width) in enumerate(((0, 1), (1, 3), (2, 2), (3, 1), (4, 6), (6, 12))):
        case.settings[0]["amp_shift"] = 3 - step % 2
        pulse_in_commit(case.start(0, 0, chip=600 + 300 * step), reads, width)

    # pulse with the bank idle
    line = case.start(0, 1, chip=100)
    case.add(line, "PRESETN", 8)
    case.write(line, top.ADDR_COMMIT, 1)
    case.wait_idle(line)
    case.commit(line, [0, 1])

    # pulse in a commit during the second slot
    case.settings[0]["noise_shift"] = 3
    pulse_in_commit(case.start(0, 1, chip=300), 1, 3)

    last = case.start(1, 1)
    case.stop(last + 40, last)
    return case


def rst_n():
    case = Case("rst_n", seed=707)
    case.user(0, offset=1, code=0x7E57ED, format_number=0)
    case.user(1, offset=3, code=0x0BEEF7, format_number=1, beta_sf2=14, beta_sf4=10)
    case.setup()

    # reset in a commit while user 0 delivers its first slot, then accesses right after it
    line = case.start(0, 0, chip=2250)
    case.write(line, top.ADDR_COMMIT, 1)
    case.add(line, "RSTN", 200)
    case.add(line, "APBR", top.ADDR_ID, None)
    case.write(line, top.ADDR_COMMIT, 1)
    for user, link in sorted(case.links.items()):
        plan = link.plan
        case.north(line, user, plan.format, plan.beta_c, plan.beta_ed_sf2, plan.beta_ed_sf4)
    case.wait_idle(line)
    case.commit(line, [0, 1])

    # the front end restarts its frame after the reset
    restart = line + 120
    case.segments.append((restart, restart))
    last = case.start(1, 0, segment=1)
    case.stop(last + 40, last)
    return case


def fifo_full():
    case = Case("fifo_full", seed=808)
    case.user(0, offset=1, code=0x0F1F0F, format_number=0)
    case.user(1, offset=2, code=0x1F0F1F, format_number=1)
    case.user(2, offset=4, code=0x2F2F2F, format_number=1, beta_sf2=14, beta_sf4=10)
    case.setup()

    # Decoder stalls until the FIFO has filled and words are dropped. The first
    # stall takes the slot end of user 0 alone, the second those of users 1
    # and 2, so a marker owed by one user never stands for another's.
    case.add(case.start(0, 0) + 3440, "SBREADY", 0)
    case.add(case.start(0, 0) + 6940, "SBREADY", 1)
    case.add(case.start(0, 0) + 7100, "SBREADY", 0)
    case.add(case.start(0, 0) + 9400, "SBREADY", 1)
    last = case.start(2, 1)
    case.stop(last + 40, last)
    case.meta["fifo_full_test"] = 1
    return case


def north_words():
    case = Case("north_words", seed=909)
    case.user(0, offset=2, code=0x4E0001, format_number=0)
    case.user(1, offset=4, code=0x4E0002, format_number=2, beta_sf2=14, beta_sf4=10)
    case.setup()

    # user 0: new format and gains in mid-slot
    case.north(case.start(0, 0, chip=1300), 0, 3, 12, 21, 10)
    case.plan_from(0, 1, format=3, beta_c=12, beta_ed_sf2=21, beta_ed_sf4=10)

    # user 1: two words in one slot, the later one counts
    case.north(case.start(1, 0, chip=750), 1, 3, 15, 9, 6)
    case.north(case.start(1, 0, chip=1500), 1, 0, 13, 18, 11)
    case.plan_from(1, 1, format=0, beta_c=13, beta_ed_sf2=18, beta_ed_sf4=11)

    # a word for a disabled user
    case.north(case.start(1, 0, chip=1600), 3, 5, 9, 9, 9)

    last = case.start(1, 1)
    case.stop(last + 40, last)
    return case


def apb_rules():
    case = Case("apb_rules", seed=1010)
    case.user(0, offset=1, code=0x0A0B0C, format_number=0)
    case.user(1, offset=6, code=0x0C0B0A, format_number=1, beta_sf2=14, beta_sf4=10)
    case.setup()
    line = case.start(0, 0, chip=300)

    # identification, read-only and unmapped addresses
    case.add(line, "APBR", top.ADDR_ID, None)
    case.write(line, top.ADDR_ID, 0x12345678)
    for address in (0x018, 0x0FC, 0x108, 0x10C, 0x140, 0xFFC):
        case.add(line, "APBR", address, None)
        case.write(line, address, 0xFFFFFFFF)
    case.add(line, "APBR", top.ADDR_HSTAT, 0, top.HSTAT_HELD | top.HSTAT_CORE_RESET, 0)

    # staging read-back, reserved bits read as zero
    case.write(line + 4, top.uctrl_address(2), 0xFFFFFFFE)
    case.write(line + 4, top.uscr_address(2), 0xFFFFFFFF)
    case.add(line + 4, "APBR", top.uctrl_address(2), None)
    case.add(line + 4, "APBR", top.uscr_address(2), None)
    case.write(line + 4, top.uctrl_address(2), 0)
    case.write(line + 4, top.uscr_address(2), 0)

    # staging writes and a second commit while a commit is held
    line += 40
    case.write(line, top.ADDR_COMMIT, 1)
    case.write(line, top.uctrl_address(1), 0)
    case.wait_idle(line)
    case.add(line, "APBR", top.uctrl_address(1), None)
    line += 20
    case.write(line, top.ADDR_COMMIT, 1)
    case.write(line, top.uscr_address(1), 0x0FFFFF)
    case.wait_idle(line)
    case.add(line, "APBR", top.uscr_address(1), None)
    line += 20
    case.write(line, top.ADDR_COMMIT, 1)
    case.write(line, top.ADDR_COMMIT, 1)
    case.wait_idle(line)

    # a second snapshot request while one is pending, then a commit and a
    # snapshot pending together
    line += 20
    case.write(line, top.ADDR_SNAP, 1)
    case.write(line, top.ADDR_SNAP, 1)
    case.add(line, "APBWAIT", top.ADDR_HSTAT, top.HSTAT_SNAP_BUSY, 0)
    case.write(line, top.ADDR_COMMIT, 1)
    case.write(line, top.ADDR_SNAP, 1)
    case.add(line, "APBWAIT", top.ADDR_HSTAT, top.HSTAT_HELD | top.HSTAT_SNAP_BUSY, 0)

    last = case.start(1, 0)
    case.status_check(last + 40)
    case.stop(last + 60, last)
    return case


def deadlines():
    case = Case("deadlines", seed=1212)
    for user, code in enumerate((0x0DEAD0, 0x0DEAD1, 0x0DEAD2)):
        case.user(user, offset=1, code=code, format_number=1, beta_c=14 - user, beta_sf2=12, beta_sf4=8)
    case.setup()

    # one slot of every user loads every lane's taps, then all are disabled
    first = case.start(0, 0)
    for user in case.settings:
        case.settings[user]["enable"] = 0
    case.commit(first + 3000, [0, 1, 2], code=False)

    # rst_n with the lanes idle, then the same settings again on a new frame
    line = first + 7800
    case.add(line, "RSTN", 200)
    for user, link in sorted(case.links.items()):
        plan = link.plan
        case.north(line, user, plan.format, plan.beta_c, plan.beta_ed_sf2, plan.beta_ed_sf4)
    case.wait_idle(line)
    for user in case.settings:
        case.settings[user]["enable"] = 1
    case.commit(line, [0, 1, 2])
    restart = line + 120
    case.segments.append((restart, restart))

    # First slot after the reset: users 0 and 2 move to offset 0 while their
    # three coincident solves run. The slot completes on the offset 1 grid, its
    # next boundary starts no slot, and their next slot starts 5,120 + 9 x 512
    # samples after this one.
    reset_slot = case.start(0, 0, segment=1)
    for user in (0, 2):
        case.settings[user]["offset"] = 0
    case.commit(reset_slot + 4250, [0, 2], code=False)
    case.miss_status(reset_slot + 4560)

    # Four offset commits of user 2 (9, 0, 9, 0) around its boundaries. The
    # boundary at block 0 finds offset 9 and the one at block 9 finds offset
    # 0, so neither starts a slot, and user 2 misses the first slot that user
    # 0 runs at block 0.
    slot = reset_slot + 4608
    case.north(slot + 1000, 2, 2, 12, 12, 8)
    for line, offset in ((slot + 4486, 9), (slot + 4616, 0), (slot + 5000, 9), (slot + 5200, 0)):
        case.settings[2]["offset"] = offset
        case.commit(line, [2], code=False)
    case.miss_status(slot + 10180)

    last = slot + 10240
    case.stop(last + 40, last)
    return case


def offset_move():
    # UCTRL[0] = 0x0000_0701 and the north words at their defaults
    case = Case("offset_move", seed=1313)
    case.user(0, offset=7, code=0x07A0B1, format_number=1, beta_c=15, beta_sf2=21, beta_sf4=15,
              noise_shift=0, amp_shift=0, llr_shift=0)
    case.wait_idle(0)
    case.commit(1, [0])

    # Disabled and moved to offset 0 at chip 260 of slot 2, while lane 0
    # still runs slot 1. Slot 2 completes on its own grid, and the boundary of
    # slot 3 starts no slot and moves the in-use block to 0.
    case.settings[0].update(enable=0, offset=0)
    case.commit(case.start(0, 2, chip=260), [0], code=False)

    # Back to offset 7 at the first sample of slot 4 on the old grid. The
    # boundary at block 0 starts no slot and moves the in-use block back to
    # 7, so slot 5 is the next slot.
    case.settings[0].update(enable=1, offset=7)
    case.commit(case.start(0, 4), [0], code=False)

    # disabled again at chip 272 of slot 5, with lane 0 idle
    case.settings[0].update(enable=0, offset=0)
    case.commit(case.start(0, 5, chip=272), [0], code=False)

    end = case.start(0, 5) + top.LANE_FIRST + top.LANE_READS + END_MARGIN_LINES
    case.add(end, "END")
    case.total_lines = end
    return case


def realign():
    case = Case("realign", seed=1414)
    case.user(0, offset=8, code=0x0EA119, format_number=1)
    case.setup()

    # dfe_frame at chip 1,845 of slot 2, in its pilot field
    line = case.start(0, 2, chip=1845)
    case.segments.append((line, line))

    last = case.start(0, 1, segment=1)
    case.status_check(last + 40)
    case.stop(last + 60, last)
    return case


def realign_running():
    # The realign of the realign case comes at chip 1,228 of lane 1's run of
    # user 1's slot 2, after that slot's noise job and before its last
    # symbol. User 1's slot 3 has not started its lane.
    case = Case("realign_running", seed=1515)
    case.user(0, offset=8, code=0x0EA119, format_number=1)
    case.user(1, offset=2, code=0x1EA11A, format_number=1, beta_sf2=14, beta_sf4=10)
    case.setup()

    line = case.start(0, 2, chip=1845)
    case.segments.append((line, line))

    last = case.start(0, 1, segment=1)
    case.status_check(last + 40)
    case.stop(last + 60, last)
    return case


def realign_solve():
    # The first realign stops the solve of slot 2 about 600 cycles in, before
    # tap_load, with products in the multiplier pipeline. The second comes
    # after tap_load of the solve of slot 1 of the new count, so that transfer
    # completes and the lane keeps its taps, but starts no slot on them.
    # Slot 1 of each frame comes through a weaker channel, so the taps that
    # the second realign leaves differ in energy from those of slot 0, and the
    # next solve's regularization shows which the lane holds.
    case = Case("realign_solve", seed=1616, snr_db=10.0)
    case.user(0, offset=8, code=0x0EA11C, format_number=1)
    case.links[0].channels[1] = 0.4 * case.links[0].channel
    case.setup()

    line = case.start(0, 2, chip=2100)
    case.segments.append((line, line))
    line = case.start(0, 1, chip=2140, segment=1)
    case.segments.append((line, line))
    case.meta["cancels_in_flight"] = 1

    last = case.start(0, 1, segment=2)
    case.status_check(last + 40)
    case.stop(last + 60, last)
    return case


def frame_word():
    # A dfe_frame word at frame sample 0 of the next frame, at chip 512 of
    # slot 14 of user 0, is no realign, so slot 14 and the next slots go on.
    case = Case("frame_word", seed=1717)
    case.user(0, offset=8, code=0x0F4A3E, format_number=1, enable=False)
    case.setup()
    case.settings[0]["enable"] = 1
    case.commit(case.start(0, 12, chip=100), [0], code=False)
    case.frame_lines.append(PRE_FRAME_LINES + channel.SLOT_SAMPLES * channel.FRAME_SLOTS)

    last = case.start(0, 16)
    case.status_check(last + 40)
    case.stop(last + 60, last)
    return case


def commit_edge(name, edges, user=0, seed=1818, codes=(0x3F8388, 0xB95939)):
    """A commit that moves one user from offset 2 to offset 8, with a new code
    and new shifts, loaded at clk_core edge E + k of the user's slot start at
    frame sample 31,744 (slot 6, block 2), for each k in edges. The other
    users are never enabled."""
    old_code, new_code = codes
    case = Case(name, seed=seed)
    case.user(user, offset=2, code=old_code, format_number=1, beta_c=15, beta_sf2=21, beta_sf4=15,
              noise_shift=0, amp_shift=0, llr_shift=0)
    case.wait_idle(0)
    case.commit(1, [user])

    # UCTRL = 0x0251_0801 and the new USCR staged, then the commit
    target = case.start(user, 6)
    case.settings[user].update(offset=8, noise_shift=1, amp_shift=5, llr_shift=2, code=new_code)
    case.write_user(target - 40, user)
    case.placed_commit(target - 8, target, edges)

    # A load at E or before gives no slot at the target line, and the first
    # slot of offset 8 is its slot 6 (frame sample 34,816). A later load
    # leaves slot 6 of offset 2 on the old image, the next block 2 boundary
    # (36,864) starts no slot, and offset 8 begins with its slot 7 (39,936).
    # The UE switches where the receiver does.
    if max(edges) <= 0:
        case.move_link(user, 5, 8, 6, code=new_code)
    else:
        case.move_link(user, 6, 8, 7, code=new_code)

    # both end with slot 7 of offset 8
    last = PRE_FRAME_LINES + case.moved_links[user].slot_start(7)
    case.stop(last + 40, last)
    return case


def commit_edge_before():
    return commit_edge("commit_edge_before", range(-8, 1))


def commit_edge_after():
    return commit_edge("commit_edge_after", range(1, 5))


# the same move for users 1 and 2, each alone
def commit_edge_u1_before():
    return commit_edge("commit_edge_u1_before", range(-3, 1), user=1, seed=1819,
                       codes=(0x1C2D3E, 0x95A6B7))


def commit_edge_u1_after():
    return commit_edge("commit_edge_u1_after", range(1, 3), user=1, seed=1819,
                       codes=(0x1C2D3E, 0x95A6B7))


def commit_edge_u2_before():
    return commit_edge("commit_edge_u2_before", range(-3, 1), user=2, seed=1820,
                       codes=(0x2E4F60, 0xA71829))


def commit_edge_u2_after():
    return commit_edge("commit_edge_u2_after", range(1, 3), user=2, seed=1820,
                       codes=(0x2E4F60, 0xA71829))


CASE_BUILDERS = [workload, coincident, channel_change, gains, commits, presetn, rst_n,
                 fifo_full, north_words, apb_rules, deadlines, offset_move, realign, realign_running,
                 realign_solve, frame_word, commit_edge_before, commit_edge_after,
                 commit_edge_u1_before, commit_edge_u1_after, commit_edge_u2_before, commit_edge_u2_after]


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    options = parser.parse_args()
    wanted = set(options.names)
    for builder in CASE_BUILDERS:
        if wanted and builder.__name__ not in wanted:
            continue
        case = builder()
        lines, result = case.build()
        write_case(case, lines, result)
        print(f"{case.name}: {len(lines)} lines, "
              + ", ".join(f"u{u} {count_slots(result.streams[u])}" for u in range(top.USERS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
