# ==============================================================================
# top.py  Bit-exact model of the whole equalizer path
# ==============================================================================

import copy
import math
import pathlib
from dataclasses import dataclass

import numpy as np

from ceq import back, front, lane, solver

# The block's LANES parameter: one user per lane
USERS            = 3
SLOT_SAMPLES     = front.SLOT_SAMPLES
FRAME_SAMPLES    = front.FRAME_SAMPLES
DEADLINE_SAMPLE  = front.DEADLINE_SAMPLE
ESTIMATOR_LAG    = front.ESTIMATOR_LAG
PILOT_COUNT      = front.PILOT_COUNT
LANE_FIRST       = lane.FIRST_SAMPLE
LANE_READS       = lane.LANE_READS
SLOT_WORDS       = 1920
SOLVE_CYCLES_MAX = 1500

# ------------------------------------------------------------------------------
# Testbench timing
# ------------------------------------------------------------------------------

SAMPLE_CYCLES       = 15
FIRST_SAMPLE_CYCLES = 64
CORE_NS             = 8.680
PCLK_NS             = 25.0
LINE_NS             = SAMPLE_CYCLES * CORE_NS

# An event of line s starts once line s - 1 is driven, or later while earlier
# events still run, and a commit or a north word lands within SETTLE_LINES of
# its start. A slot start latched inside that spread can see either value.
EARLY_LINES        = 2
SETTLE_LINES       = 6
RESET_SETTLE_LINES = 4
EVENT_LINES        = {"APBW": 1, "APBR": 1, "APBWAIT": 8, "CCD": 2, "SBREADY": 1, "END": 0}

# A placed commit (COMMITEDGE) loads at a clk_core edge that the bench sets
# relative to edge 0 of its target line, the edge at which the DFE port takes
# that word. A load at edge 0 or before applies from that line, a later one
# from the next line. The bench needs the event to start at least
# PLACED_LEAD_LINES before the target line to reach the setup edge.
PLACED_LEAD_LINES  = 3

# Solver timing in clk_div2 cycles. A solve starts a few cycles after the
# estimate is done, and the lane stays busy for 5150 reads of 8 clk_core
# cycles plus its pipeline and the last pop, which the lane clock counts of
# the bench put at about 20 cycles.
SOLVE_START_DIV2 = 8
LANE_BUSY_DIV2   = LANE_READS * 4 + 20

# ------------------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------------------

ID_VALUE         = 0x0CE00100
ADDR_ID          = 0x000
ADDR_COMMIT      = 0x004
ADDR_HSTAT       = 0x008
ADDR_SNAP        = 0x00C
ADDR_STAT0       = 0x010
ADDR_STAT1       = 0x014
USER_BASE        = 0x100
USER_STRIDE      = 0x10
UCTRL_MASK       = 0x0777FF01
USCR_MASK        = 0x00FFFFFF
HSTAT_HELD       = 0x1
HSTAT_SNAP_BUSY  = 0x2
HSTAT_SNAP_VALID = 0x4
HSTAT_CORE_RESET = 0x8

NORTH_DEFAULT = dict(back.NORTH_DEFAULT)


def uctrl_address(user):
    return USER_BASE + USER_STRIDE * user


def uscr_address(user):
    return USER_BASE + USER_STRIDE * user + 4


def uctrl_value(enable, offset, noise_shift, amp_shift, llr_shift):
    return (int(enable) | (offset << 8) | (noise_shift << 16)
            | (amp_shift << 20) | (llr_shift << 24))


def register_user(address):
    if address < USER_BASE or address >= USER_BASE + USER_STRIDE * USERS:
        return None, None
    user, field_offset = divmod(address - USER_BASE, USER_STRIDE)
    if field_offset == 0:
        return user, "uctrl"
    if field_offset == 4:
        return user, "uscr"
    return None, None


def image_of(staging):
    """Active image (per user settings) from the staging registers."""
    image = []
    for user in range(USERS):
        control = staging[uctrl_address(user)]
        image.append({
            "enable": control & 1,
            "offset": (control >> 8) & 0xFF,
            "noise_shift": (control >> 16) & 7,
            "amp_shift": (control >> 20) & 7,
            "llr_shift": (control >> 24) & 7,
            "code": staging[uscr_address(user)] & USCR_MASK,
        })
    return tuple(image)


def cleared_staging():
    staging = {}
    for user in range(USERS):
        staging[uctrl_address(user)] = 0
        staging[uscr_address(user)] = 0
    return staging


# ------------------------------------------------------------------------------
# Stimulus events
# ------------------------------------------------------------------------------

class CaseError(Exception):
    pass


@dataclass
class Event:
    sample: int
    name: str
    args: list

    def text(self):
        a = self.args
        if self.name == "APBW":
            return f"{self.sample} APBW {a[0]:03x} {a[1]:08x} {a[2]}"
        if self.name == "APBR":
            return f"{self.sample} APBR {a[0]:03x} {a[1]:08x} {a[2]:08x} {a[3]}"
        if self.name == "APBWAIT":
            return f"{self.sample} APBWAIT {a[0]:03x} {a[1]:08x} {a[2]:08x}"
        return " ".join([str(self.sample), self.name] + [str(v) for v in a])


def parse_event(text):
    fields = text.split()
    sample = int(fields[0])
    name = fields[1]
    if name in ("APBW", "APBR", "APBWAIT"):
        hex_fields = {"APBW": 2, "APBR": 3, "APBWAIT": 3}[name]
        args = [int(v, 16) for v in fields[2:2 + hex_fields]]
        args += [int(v) for v in fields[2 + hex_fields:]]
    else:
        args = [int(v) for v in fields[2:]]
    return Event(sample, name, args)


def read_case(directory):
    directory = pathlib.Path(directory)
    lines = []
    for text in (directory / "dfe.mem").read_text().splitlines():
        text = text.strip()
        if text and not text.startswith("//") and not text.startswith("#"):
            lines.append(int(text, 16))
    events = []
    for text in (directory / "stim.txt").read_text().splitlines():
        text = text.strip()
        if text and not text.startswith("#"):
            events.append(parse_event(text))
    return np.array(lines, dtype=np.int64), events


# ------------------------------------------------------------------------------
# Setting changes with their landing windows
# ------------------------------------------------------------------------------

@dataclass
class Update:
    ident: int
    kind: str
    value: object
    first: int
    last: int
    maybe: bool = False
    user: int = -1


@dataclass
class Reset:
    kind: str
    first: int
    last: int


class RegisterModel:
    """pclk side of the register bank, as far as the stimulus can know it.

    held is True, False or None (unknown). A commit is certainly still held
    for the one event that follows it back to back. The bank is certainly
    unarmed for two such events after rst_n and for one after presetn.
    """

    def __init__(self):
        self.staging = cleared_staging()
        self.held = None
        self.snap_busy = None
        self.snap_flight = False
        self.settling = False
        self.certain = 0
        self.snap_certain = 0
        self.staging_known = True

    def next_event(self, back_to_back):
        if self.snap_busy and self.snap_flight:
            if back_to_back and self.snap_certain > 0:
                self.snap_certain -= 1
            else:
                self.snap_busy = None
        if not self.settling:
            return
        if back_to_back and self.certain > 0:
            self.certain -= 1
            return
        self.held = None
        self.settling = False
        self.certain = 0

    def write(self, address, data):
        """Expected pslverr of a write, and True if it starts a commit."""
        user, name = register_user(address)
        if address == ADDR_COMMIT or name is not None:
            if self.held is None:
                raise CaseError(f"write of {address:03x} while the commit handshake state is unknown")
            if self.held:
                return 1, False
            if name is not None:
                mask = UCTRL_MASK if name == "uctrl" else USCR_MASK
                self.staging[address] = data & mask
                return 0, False
            if data & 1:
                self.held = True
                self.settling = True
                self.certain = 1
                return 0, True
            return 0, False
        if address == ADDR_SNAP:
            if self.snap_busy is None or self.held is None:
                raise CaseError("snapshot request while the snapshot state is unknown")
            if self.snap_busy:
                return 1, False
            if data & 1:
                self.snap_busy = True
                self.snap_flight = True
                self.snap_certain = 1
            return 0, False
        return 1, False

    def read(self, address):
        """Expected (data, mask) of a read, or None where it depends on status."""
        user, name = register_user(address)
        if name is not None:
            if not self.staging_known:
                raise CaseError(f"read of {address:03x} before the bank has cleared its staging image")
            mask = UCTRL_MASK if name == "uctrl" else USCR_MASK
            return self.staging[address], mask
        if address == ADDR_ID:
            return ID_VALUE, 0xFFFFFFFF
        if address in (ADDR_HSTAT, ADDR_STAT0, ADDR_STAT1):
            return None
        return 0, 0xFFFFFFFF

    def wait(self, address, mask, value):
        if address != ADDR_HSTAT:
            return
        if mask & HSTAT_HELD and not value & HSTAT_HELD:
            self.held = False
            self.settling = False
            self.certain = 0
            self.staging_known = True
            if not self.snap_flight:
                self.snap_busy = False
        if mask & HSTAT_SNAP_BUSY and not value & HSTAT_SNAP_BUSY:
            self.snap_busy = False
            self.snap_flight = False

    def reset(self, certain, staging_cleared):
        """Either reset: the staging image is clear at the latest when the bank arms."""
        self.staging = cleared_staging()
        self.staging_known = staging_cleared
        self.held = True
        self.settling = True
        self.certain = certain
        self.snap_busy = True
        self.snap_flight = False


# ------------------------------------------------------------------------------
# Event walk
# ------------------------------------------------------------------------------

@dataclass
class Timeline:
    updates: list
    resets: list
    events: list
    end_line: int


def walk_events(events, line_count):
    """Expected APB responses, setting changes and resets of a stimulus.

    APB response fields given as None are filled in, given ones are checked.
    """
    registers = RegisterModel()
    updates = []
    resets = []
    filled = []
    free_line = 0
    end_line = line_count
    previous_sample = None
    commit_open = False

    for event in events:
        name = event.name
        args = list(event.args)
        first = event.sample - EARLY_LINES
        last = max(event.sample, free_line)
        registers.next_event(event.sample == previous_sample)
        if registers.held is not True:
            commit_open = registers.held is None and commit_open

        if name == "APBW":
            error, commit = registers.write(args[0], args[1])
            if commit:
                commit_open = True
                updates.append(Update(len(updates), "image", image_of(registers.staging),
                                      first, last + SETTLE_LINES))
            args = fill(event, args, 2, error)
        elif name == "COMMITEDGE":
            target, first_edge, last_edge = args
            if first_edge > last_edge or first_edge <= 0 < last_edge:
                raise CaseError(f"line {event.sample} COMMITEDGE: edges {first_edge} to {last_edge} "
                                f"lie on both sides of the slot start")
            if last > target - PLACED_LEAD_LINES:
                raise CaseError(f"line {event.sample} COMMITEDGE can start after line "
                                f"{target - PLACED_LEAD_LINES}, too late for line {target}")
            error, commit = registers.write(ADDR_COMMIT, 1)
            if error or not commit:
                raise CaseError(f"line {event.sample} COMMITEDGE: the commit would be refused")
            commit_open = True
            applies = target if last_edge <= 0 else target + 1
            updates.append(Update(len(updates), "image", image_of(registers.staging), applies, applies - 1))
        elif name == "APBR":
            if len(args) < 4 or args[1] is None:
                expected = registers.read(args[0])
                if expected is None:
                    raise CaseError(f"read of {args[0]:03x} at line {event.sample} needs its value")
                args = [args[0], expected[0] & expected[1], expected[1], 0]
        elif name == "APBWAIT":
            registers.wait(args[0], args[1], args[2])
            if registers.held is False:
                commit_open = False
        elif name == "CCD":
            user, format_number, beta_c, beta_sf2, beta_sf4 = args
            word = {"format": format_number, "beta_c": beta_c,
                    "beta_ed_sf2": beta_sf2, "beta_ed_sf4": beta_sf4}
            updates.append(Update(len(updates), "north", word, first, last + SETTLE_LINES, user=user))
        elif name in ("RSTN", "PRESETN"):
            if name == "RSTN":
                span = math.ceil(args[0] * CORE_NS / LINE_NS) + 1
            else:
                span = math.ceil((args[0] + 2) * PCLK_NS / LINE_NS) + 1
            if commit_open:
                mark_maybe(updates, last + span)
            commit_open = False
            if name == "RSTN":
                registers.reset(2, staging_cleared=True)
            else:
                registers.reset(1, staging_cleared=False)
            if name == "RSTN":
                resets.append(Reset("rst_n", first, last + span + RESET_SETTLE_LINES))
                updates.append(Update(len(updates), "image", image_of(cleared_staging()),
                                      first, last + span))
                for user in range(USERS):
                    updates.append(Update(len(updates), "north", dict(NORTH_DEFAULT),
                                          first, last + span, user=user))
            else:
                resets.append(Reset("presetn", first, last + span))
        elif name == "END":
            end_line = event.sample
        elif name != "SBREADY":
            raise CaseError(f"unknown event {name}")

        if name in ("RSTN", "PRESETN"):
            duration = span
        elif name == "COMMITEDGE":
            duration = args[0] + 1 - last
        else:
            duration = EVENT_LINES[name]
        free_line = last + duration
        previous_sample = event.sample
        filled.append(Event(event.sample, name, args))

    return Timeline(updates, resets, filled, min(end_line, line_count))


def fill(event, args, position, value):
    if len(args) <= position or args[position] is None:
        return args[:position] + [value]
    if args[position] != value:
        raise CaseError(f"line {event.sample} {event.name} {args[0]:03x}: "
                        f"stimulus expects {args[position]}, model gives {value}")
    return args


def mark_maybe(updates, last):
    """A commit cut by a reset may load before the reset or never."""
    for update in reversed(updates):
        if update.kind == "image":
            update.maybe = True
            update.last = max(update.last, last)
            return


# ------------------------------------------------------------------------------
# Samples, frame lock and slot starts
# ------------------------------------------------------------------------------

@dataclass
class SlotStart:
    user: int
    epoch: int
    line: int
    position: int
    frame_sample: int
    slot: int
    block: int
    count: int = 0
    origin: int = 0
    starts: bool = True


@dataclass
class Epoch:
    """Lock period: from the first dfe_frame after a reset to the next rst_n.

    counts holds the (first, end) positions of each frame count, which
    starts at the lock word or at a realign word.
    """
    index: int
    lock_line: int
    lock_position: int
    end_line: int
    counts: list = None


def valid_lines(lines):
    return np.nonzero(((lines >> 33) & 1) == 0)[0]


def epochs_of(lines, valid, timeline):
    """Lock periods, each split into frame counts at its realign words.

    A dfe_frame where the count expects frame sample 0 is no realign.
    """
    core_resets = [reset for reset in timeline.resets if reset.kind == "rst_n"]
    bounds = [0] + [reset.last for reset in core_resets]
    ends = [reset.first for reset in core_resets] + [timeline.end_line]
    frames = [line for line in valid if (lines[line] >> 32) & 1 and line < timeline.end_line]
    for reset in core_resets:
        for line in frames:
            if reset.first - 1 <= line <= reset.last:
                raise CaseError(f"dfe_frame at line {line} falls inside an rst_n pulse")
    epochs = []
    positions = {line: p for p, line in enumerate(valid)}
    for index, (begin, end) in enumerate(zip(bounds, ends)):
        locks = [positions[line] for line in frames if begin <= line < end]
        if not locks:
            continue
        origins = [locks[0]]
        for position in locks[1:]:
            if (position - origins[-1]) % FRAME_SAMPLES != 0:
                origins.append(position)
        last = int(np.searchsorted(valid, end))
        counts = list(zip(origins, origins[1:] + [last]))
        epochs.append(Epoch(index, int(valid[locks[0]]), locks[0], end, counts))
    return epochs


# ------------------------------------------------------------------------------
# Settings seen at a line
# ------------------------------------------------------------------------------

def settings_at(updates, kind, user, line, choices):
    """Value of a setting latched at line, and the first update left open.

    An update whose window holds the line, or one that may never land, is
    taken as landed unless choices says otherwise.
    """
    value = image_of(cleared_staging()) if kind == "image" else dict(NORTH_DEFAULT)
    open_update = None
    for update in updates:
        if update.kind != kind or (kind == "north" and update.user != user):
            continue
        if line < update.first:
            continue
        if not update.maybe and line > update.last:
            value = update.value
            continue
        if update.ident in choices:
            if choices[update.ident]:
                value = update.value
            continue
        if open_update is None:
            open_update = update
        value = update.value
    return value, open_update


def context_at(updates, start, choices):
    image, open_image = settings_at(updates, "image", start.user, start.line, choices)
    north, open_north = settings_at(updates, "north", start.user, start.line, choices)
    ctx = front.slot_context(image[start.user], north, start.slot, start.block)
    return ctx, open_image or open_north


def offset_options(updates, user, line):
    """Offsets that user can have at line: one, or two while a commit is landing."""
    image, open_update = settings_at(updates, "image", user, line, {})
    options = {image[user]["offset"]}
    if open_update is not None:
        other, _ = settings_at(updates, "image", user, line, {open_update.ident: False})
        options.add(other[user]["offset"])
    return options


def slot_starts(epoch, valid, timeline, user):
    """Boundaries of a user in each frame count, with and without a slot start.

    The in-use block is loaded from the active offset at the count's first
    word. A boundary is word 0 of the in-use block's macro. A slot starts
    there if the active offset has that block, and otherwise the boundary
    latches a disabled context and the in-use block follows the offset. A
    boundary where the offsets that can be active disagree is refused.
    """
    starts = []
    for count, (origin, end) in enumerate(epoch.counts):
        options = offset_options(timeline.updates, user, int(valid[origin]))
        if len({front.slot_block(offset) for offset in options}) > 1:
            raise CaseError(f"user {user} offset is not settled at the frame word of line {valid[origin]}")
        use_block = front.slot_block(options.pop())
        for frame_sample in range(0, end - origin, front.MACRO_WORDS):
            if (frame_sample % SLOT_SAMPLES) // front.MACRO_WORDS != use_block:
                continue
            position = origin + frame_sample
            line = int(valid[position])
            options = offset_options(timeline.updates, user, line)
            decisions = {(front.slot_block(offset), front.slot_position(frame_sample % FRAME_SAMPLES, offset)[0])
                         for offset in options}
            if len(decisions) > 1:
                raise CaseError(f"user {user} offset is not settled at line {line}")
            block, slot = decisions.pop()
            starts.append(SlotStart(user, epoch.index, line, position, frame_sample, slot, use_block,
                                    count, origin, block == use_block))
            use_block = block
    return starts


def deadline_positions(starts, valid, epoch):
    """Deadline of every slot start, where its frame count still runs."""
    positions = []
    for start in starts:
        position = start.position + DEADLINE_SAMPLE
        if start.starts and position < epoch.counts[start.count][1] and position < len(valid):
            positions.append(position)
    return positions


# ------------------------------------------------------------------------------
# Per-user slot processing
# ------------------------------------------------------------------------------

@dataclass
class LaneState:
    user: int
    tracker: object
    taps: object = None


@dataclass
class SlotResult:
    start: SlotStart
    ctx: dict
    words: list
    symbols: list
    taps: np.ndarray
    cycles: int
    noise_var: int
    prev_energy: object
    choices: dict
    cut: bool = False


def new_lane(user):
    return LaneState(user, back.UserBack(user))


def process_slot(state, start, ctx, samples, choices, held=False, cut=None):
    """One slot of a lane. held: the solve was dropped or never ran, so the
    lane runs on the taps of the last complete transfer (zeros after reset).
    cut: the realign found the lane running this slot, so its words are not
    known and the tracker takes the noise power only where cut says so."""
    first = start.position
    if first + LANE_FIRST < 0 or first + LANE_FIRST + LANE_READS > samples.shape[1]:
        raise CaseError(f"user {start.user} slot at line {start.line} runs past the samples")
    rx_estimate = tuple(samples[i, first:first + SLOT_SAMPLES] for i in range(4))
    rx_lane = tuple(samples[i, first + LANE_FIRST:first + LANE_FIRST + LANE_READS] for i in range(4))

    prev_energy = None if state.taps is None else solver.tap_energy(state.taps)
    noise_var = state.tracker.noise_var
    if held:
        taps = state.taps if state.taps is not None else np.zeros((2, 32, 2), dtype=np.int64)
        cycles = 0
    else:
        acc = front.estimate(rx_estimate, ctx)
        taps, cycles = solver.solve(acc, ctx, noise_var, prev_energy)
    symbols = lane.equalize(rx_lane, taps, ctx)
    if cut is None:
        words = state.tracker.slot(symbols, ctx)
    else:
        state.tracker.slot(symbols, ctx, noise=cut["noise"], refs=False)
        words = []
    if not held:
        state.taps = taps
    return SlotResult(start, ctx, words, symbols, taps, cycles, noise_var, prev_energy, dict(choices),
                      cut is not None)


def load_taps(state, start, ctx, samples):
    """A cut slot whose tap transfer had begun: the lane keeps that solve's taps."""
    first = start.position
    rx_estimate = tuple(samples[i, first:first + SLOT_SAMPLES] for i in range(4))
    prev_energy = None if state.taps is None else solver.tap_energy(state.taps)
    acc = front.estimate(rx_estimate, ctx)
    state.taps, _ = solver.solve(acc, ctx, state.tracker.noise_var, prev_energy)


def user_stream(starts, updates, samples, state, choices, held=frozenset(), cuts=None):
    """Items of one lock period: ("slot", result), ("cut", result) and
    ("alt", items, items).

    held holds the (user, line) of the slot starts whose lane runs on held
    taps, and cuts the slots that a realign cut, as plan_lanes gives them.
    """
    cuts = cuts or {}
    items = []
    for index, start in enumerate(starts):
        if not start.starts:
            continue
        ctx, open_update = context_at(updates, start, choices)
        if open_update is not None:
            worlds = []
            for applied in (True, False):
                branch = dict(choices)
                branch[open_update.ident] = applied
                worlds.append(branch)
            contexts = [context_at(updates, start, world)[0] for world in worlds]
            if contexts[0] != contexts[1]:
                blocks = []
                for world in worlds:
                    blocks.append(user_stream(starts[index:], updates, samples,
                                              copy.deepcopy(state), world, held, cuts))
                if any(item[0] == "alt" for block in blocks for item in block):
                    raise CaseError(f"user {start.user}: two open settings in one lock period")
                items.append(("alt", blocks[0], blocks[1]))
                return items
        if not ctx["enable"]:
            continue
        cut = cuts.get((start.user, start.line))
        if cut is not None and cut["state"] == "open":
            if cut["taps"]:
                load_taps(state, start, ctx, samples)
            continue
        if start.position + LANE_FIRST < start.origin:
            raise CaseError(f"user {start.user} slot at line {start.line} needs samples from before "
                            f"the frame word of its count")
        result = process_slot(state, start, ctx, samples, choices, (start.user, start.line) in held, cut)
        items.append(("cut" if cut is not None else "slot", result))
    return items


# ------------------------------------------------------------------------------
# Solver and lane schedule
# ------------------------------------------------------------------------------

# A deadline drops a solve that is pending or has not yet raised tap_load,
# which it does in cycle 936. A deadline closer than DECISION_MARGIN cycles to
# that cycle is refused, because the schedule is exact only to a few cycles.
TAP_LOAD_CYCLE  = solver.CYCLES - solver.TAP_CYCLES + 1
DECISION_MARGIN = 60

# A realign is refused within REALIGN_MARGIN cycles of a lane start or end,
# an estimate, a deadline or tap_load, and inside a noise job of a lane that
# it cuts. The job runs N + 42 clk_div4 cycles after the slot's last pilot
# and can wait behind the jobs of the other users.
REALIGN_MARGIN   = 100
NOISE_QUEUE_DIV2 = 2 * 50 * (USERS - 1)


@dataclass
class Solve:
    user: int
    epoch: int
    line: int
    slot: int
    cycles: int
    release: float
    deadline: float
    stamp: float = 0.0
    start: float = None
    finish: float = None
    missed: bool = False
    dropped_at: float = None
    late: bool = False
    realigned: bool = False

    @property
    def margin(self):
        return self.deadline - self.finish

    @property
    def in_flight(self):
        """Cycles into the solve at which it was dropped, None if it had not begun."""
        if self.dropped_at is None or self.start is None:
            return None
        return self.dropped_at - self.start


def div2_cycle(line):
    return (FIRST_SAMPLE_CYCLES + SAMPLE_CYCLES * line) / 2


def slack_cycles(pilots):
    return (4970 - front.MACRO_WORDS * pilots) * 15 // 2


def plan_lanes(slots, deadlines, valid, epochs):
    """Lane starts of every slot, the solves that ran or were dropped, and
    the slots that a realign cut.

    slots holds (start, ctx) of every boundary, deadlines the deadline
    positions of each (epoch, user). Returns the (user, line) of the starts
    whose lane runs on held taps, the solves, and the cut slots by (user,
    line). A start event that finds the lane busy waits until the lane is
    free, and the lane then starts its open slot before the solver sees it
    free. An estimate that comes after its slot has started gives a late
    solve, which waits for the lane. A late solve that completes is refused,
    because its tap_done would start the next open slot on taps that the
    expected streams cannot follow. A lane start outside chips 1,211 to
    2,554 of its slot is refused, and so is a realign within REALIGN_MARGIN
    of a decision that it cuts.
    """
    held = set()
    solves = []
    cuts = {}
    for epoch in epochs:
        realigns = [div2_cycle(valid[origin]) + 2 for origin, _ in epoch.counts[1:]]
        events = [(moment, 3, "realign", -1, None) for moment in realigns]

        def near_realign(time, what):
            for moment in realigns:
                if abs(time - moment) < REALIGN_MARGIN:
                    raise CaseError(f"realign at div2 cycle {moment:.0f} is too close to {what} "
                                    f"at {time:.0f}")

        for start, ctx in slots:
            if start.epoch != epoch.index:
                continue
            events.append((div2_cycle(valid[start.position]), 0, "open", start.user, (start, ctx)))
            if not ctx["enable"]:
                continue
            pilots = PILOT_COUNT[ctx["format"]]
            done_position = start.position + front.MACRO_WORDS * pilots + 6 + ESTIMATOR_LAG
            if done_position < len(valid):
                release = div2_cycle(valid[done_position]) + SOLVE_START_DIV2
                near_realign(release, f"the estimate of user {start.user}")
                if done_position < epoch.counts[start.count][1]:
                    events.append((release, 1, "estimate", start.user, (start, ctx)))
        for (index, user), positions in deadlines.items():
            if index == epoch.index:
                for position in positions:
                    events.append((div2_cycle(valid[position]) + 2, 2, "deadline", user, None))
        events.sort(key=lambda event: (event[0], event[1], event[3]))

        open_slot = {}
        started = {}
        latest_ctx = {}
        lane_free = {}
        lane_slot = {}
        waiting = {}
        pending = {}
        running = None
        solver_free = 0.0

        def start_lane(user, now, taps_held):
            if lane_free.get(user, 0.0) > now:
                waiting[user] = taps_held
                return
            start, ctx = open_slot.pop(user)
            opened = div2_cycle(valid[start.position])
            chip = (now - opened) / 15
            if not 1211 <= chip <= 2554:
                raise CaseError(f"user {user} slot at line {start.line} would start at chip {chip:.0f}")
            near_realign(now, f"the lane start of user {user}")
            near_realign(now + LANE_BUSY_DIV2, f"the lane end of user {user}")
            lane_free[user] = now + LANE_BUSY_DIV2
            lane_slot[user] = (start, ctx, now)
            if taps_held:
                held.add((start.user, start.line))
            started[(start.user, start.line)] = now

        def advance(now):
            """Lanes, then the solver, up to now, one step at a time."""
            nonlocal running, solver_free
            while True:
                steps = []
                for user, taps_held in waiting.items():
                    steps.append((lane_free[user], 0, user))
                if running is not None:
                    steps.append((running.finish, 1, running.user))
                else:
                    for user, job in pending.items():
                        if user not in waiting:
                            steps.append((max(job.release, lane_free.get(user, 0.0), solver_free), 2, user))
                if not steps:
                    return
                at, kind, user = min(steps)
                if at > now:
                    return
                if kind == 0:
                    taps_held = waiting.pop(user)
                    if user in open_slot:
                        start_lane(user, at, taps_held)
                elif kind == 1:
                    done = running
                    running = None
                    solver_free = done.finish
                    if done.late:
                        raise CaseError(f"late solve of user {done.user} for the slot at line {done.line} completes")
                    if done.user in open_slot and open_slot[done.user][0].line == done.line:
                        start_lane(done.user, done.finish, False)
                else:
                    ready = [job for other, job in pending.items() if other not in waiting
                             and max(job.release, lane_free.get(other, 0.0), solver_free) <= at]
                    job = min(ready, key=lambda item: (item.stamp, item.user))
                    del pending[job.user]
                    job.start = at
                    job.finish = at + job.cycles + 4
                    running = job

        def realign(now):
            """Every slot in flight is cut. Pending solves and a running solve
            before its tap transfer are dropped without a miss, and a transfer
            already begun completes without starting the lane."""
            nonlocal running, solver_free
            for job in pending.values():
                job.dropped_at = now
                job.realigned = True
            pending.clear()
            if running is not None:
                into = now - running.start
                if abs(into - TAP_LOAD_CYCLE) < REALIGN_MARGIN:
                    raise CaseError(f"realign at {into:.0f} cycles into the solve of user {running.user}, "
                                    f"too close to tap_load")
                if into < TAP_LOAD_CYCLE:
                    running.dropped_at = now
                    running.realigned = True
                    running.finish = None
                    running = None
                    solver_free = now
            transfer = (running.user, running.line) if running is not None else None
            waiting.clear()
            for user, (start, ctx) in list(open_slot.items()):
                cuts[(user, start.line)] = {"state": "open", "taps": transfer == (user, start.line)}
            open_slot.clear()
            for user, (start, ctx, began) in lane_slot.items():
                if lane_free[user] <= now:
                    continue
                pilot = began + (256 + 16 * (256 * PILOT_COUNT[ctx["format"]] - 1) + 40) / 2
                job_end = pilot + 2 * (PILOT_COUNT[ctx["format"]] + 42) + NOISE_QUEUE_DIV2
                if pilot - REALIGN_MARGIN < now < job_end + REALIGN_MARGIN:
                    raise CaseError(f"realign at div2 cycle {now:.0f} falls in the noise job of user {user} "
                                    f"({pilot:.0f} to {job_end:.0f})")
                cuts[(user, start.line)] = {"state": "running", "noise": now > job_end}
            for user in range(USERS):
                latest_ctx[user] = {"enable": 0}

        for time, _, kind, user, item in events:
            advance(time)
            if kind == "realign":
                realign(time)
            elif kind == "open":
                start, ctx = item
                latest_ctx[user] = ctx
                if user in open_slot:
                    raise CaseError(f"user {user} slot at line {start.line} opens while one is still open")
                if ctx["enable"]:
                    open_slot[user] = item
            elif kind == "estimate":
                start, ctx = item
                job = Solve(user, epoch.index, start.line, start.slot, solver.CYCLES, time,
                            time + slack_cycles(PILOT_COUNT[ctx["format"]]))
                job.late = (start.user, start.line) in started
                job.stamp = job.deadline
                pending[user] = job
                solves.append(job)
                advance(time)
            elif kind == "deadline":
                near_realign(time, f"the deadline of user {user}")
                if not latest_ctx.get(user, {}).get("enable"):
                    continue
                if user in pending:
                    job = pending.pop(user)
                    job.missed = True
                    job.dropped_at = time
                    if user in open_slot:
                        start_lane(user, time, True)
                elif running is not None and running.user == user:
                    into = time - running.start
                    if abs(into - TAP_LOAD_CYCLE) < DECISION_MARGIN:
                        raise CaseError(f"deadline of user {user} at {into:.0f} cycles into its solve, "
                                        f"too close to tap_load")
                    if into < TAP_LOAD_CYCLE:
                        running.missed = True
                        running.dropped_at = time
                        running.finish = None
                        running = None
                        solver_free = time
                        if user in open_slot:
                            start_lane(user, time, True)
                        advance(time)
                elif user in open_slot:
                    start_lane(user, time, True)
        advance(float("inf"))
    return held, solves, cuts


# ------------------------------------------------------------------------------
# Whole case
# ------------------------------------------------------------------------------

@dataclass
class CaseResult:
    timeline: Timeline
    epochs: list
    streams: dict
    results: list
    solves: list

    def slot_results(self, user=None):
        return [r for r in self.results if user is None or r.start.user == user]


def flatten(items, results):
    for item in items:
        if item[0] in ("slot", "cut"):
            results.append(item[1])
        elif item[0] == "alt":
            flatten(item[1], results)
            flatten(item[2], results)


def run(lines, events):
    lines = np.asarray(lines, dtype=np.int64)
    timeline = walk_events(events, len(lines))
    valid = valid_lines(lines[:timeline.end_line])
    samples = np.array(front.unpack_samples(lines[valid] & 0xFFFFFFFF))
    epochs = epochs_of(lines, valid, timeline)

    # slot starts and deadlines, then the schedule of solves and lane starts
    starts = {}
    deadlines = {}
    planned = []
    for user in range(USERS):
        for epoch in epochs:
            starts[(epoch.index, user)] = slot_starts(epoch, valid, timeline, user)
            deadlines[(epoch.index, user)] = deadline_positions(starts[(epoch.index, user)], valid, epoch)
            for start in starts[(epoch.index, user)]:
                ctx, _ = context_at(timeline.updates, start, {})
                if not start.starts:
                    ctx = dict(ctx, enable=0)
                planned.append((start, ctx))
    held, solves, cuts = plan_lanes(planned, deadlines, valid, epochs)

    core_resets = sum(1 for reset in timeline.resets if reset.kind == "rst_n")
    streams = {}
    results = []
    for user in range(USERS):
        items = []
        for period in range(core_resets + 1):
            if period > 0:
                items.append(("break",))
            for epoch in epochs:
                if epoch.index == period:
                    items += user_stream(starts[(epoch.index, user)], timeline.updates, samples, new_lane(user),
                                         {}, frozenset(held), cuts)
        streams[user] = items
        flatten(items, results)

    # solve cycles of the solves that completed, from the slot results
    cycles = {(result.start.epoch, result.start.user, result.start.line): result.cycles for result in results}
    for job in solves:
        job.cycles = cycles.get((job.epoch, job.user, job.line), job.cycles)
    return CaseResult(timeline, epochs, streams, results, solves)


# ------------------------------------------------------------------------------
# Expected stream text
# ------------------------------------------------------------------------------

def stream_lines(items):
    text = []
    for item in items:
        if item[0] == "slot":
            text.append(f"SLOT {item[1].start.line}")
            text += [f"{word:07x}" for word in item[1].words]
        elif item[0] == "cut":
            text.append(f"SLOT {item[1].start.line}")
            text.append(f"CUT {SLOT_WORDS}")
        elif item[0] == "break":
            text.append("BREAK")
        else:
            text.append("ALT")
            text += stream_lines(item[1])
            text.append("OR")
            text += stream_lines(item[2])
            text.append("END")
    return text


def has_words(items):
    return any(item[0] in ("slot", "cut") or (item[0] == "alt" and (has_words(item[1]) or has_words(item[2])))
               for item in items)
