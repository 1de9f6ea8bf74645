# Newmarket-AGG case builder

import random
import re
from pathlib import Path

from line_format import (SYNC_WORD, SLOTS, TxSlot, superframe_words,
                         place_line_words)
from lane_model import (run_lane, sched_fields, KIND_PAYLOAD, KIND_BYPASS,
                        KIND_ABORT)

LANES = 4

# Register map
HUB_ID = 0x0000
HUB_CTRL = 0x0004
HUB_STATUS = 0x0008
SCHED_SWAP = 0x000C
HUB_ID_VALUE = 0x4E4D4147
LANE_CTRL_RESET = 0x600400
LANE_CTRL_MASK = 0x7F7F01


def stage_drops(lane):
    return 0x0010 + 4 * lane


def out_sched(slot):
    return 0x0400 + 4 * slot


def lane_base(lane):
    return 0x1000 * (lane + 1)


def lane_ctrl(lane):
    return lane_base(lane)


def lane_status(lane):
    return lane_base(lane) + 0x004


def lane_clear(lane):
    return lane_base(lane) + 0x008


def stream_map(lane, context):
    return lane_base(lane) + 0x100 + 4 * context


def lane_words(lane, context):
    return lane_base(lane) + 0x200 + 16 * context


def lane_drops(lane, context):
    return lane_base(lane) + 0x600 + 4 * context


def lane_sched(lane, slot):
    return lane_base(lane) + 0x800 + 4 * slot


def isp_words(lane, context):
    return 0x8000 + 0x400 * lane + 8 * context


# Script opcodes, in the order the bench decodes them
OPS = {
    "end": 0x00, "phase": 0x01, "write": 0x02, "read": 0x03, "start": 0x04,
    "wait_hold": 0x05, "wait_word": 0x06, "before": 0x07, "wait_ns": 0x08,
    "ready": 0x09, "drain": 0x0A, "lane_clock": 0x0B, "core_sel": 0x0C,
    "boot": 0x0D, "assert": 0x0E, "release": 0x0F, "pulse": 0x10,
    "core_reset": 0x11, "swap": 0x12, "counters": 0x13, "throughput": 0x14,
    "latency": 0x15, "bypass_window": 0x16, "burst": 0x17,
    "first_mark": 0x18, "first_gap": 0x19, "safety_run": 0x1A,
    "cut_access": 0x1B, "reset_read": 0x1C, "test_mode": 0x1D,
    "freeze": 0x1E, "delivered": 0x1F, "reset_request": 0x20,
}

READY_LOW, READY_HIGH, READY_RANDOM, READY_TOGGLE = range(4)
RESET_CFG = 2

# Entry classes: how the bench may treat a missing entry
EXACT, EB_DROP, STAGE_DROP, CUT = range(4)

HS_PS = 2500
LS_PS = 5000


def entry_value(length, context, reserved=0, enable=1, spare=0):
    return ((length & 0xFF) | (context << 8) | (reserved << 13)
            | (enable << 14) | (spare << 15))


def read_contexts(root):
    text = (Path(root) / "rtl" / "agg_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+CONTEXTS\s*=\s*(\d+)\s*;", text)
    if not match:
        raise SystemExit("CONTEXTS not found in rtl/agg_pkg.sv")
    return int(match.group(1))


def standard_schedule(rng, order=(0, 1, 2, 3)):
    entries = []
    for group in range(52):
        for lane in order:
            entries.append(4 | lane)
        if group < 48:
            entries.append(0)
    assert len(entries) == 256
    return [entry | (rng.getrandbits(29) << 3) for entry in entries]


def sparse_schedule(rng, spacing=16):
    entries = []
    for slot in range(256):
        offset = slot % spacing
        if offset % 4 == 0 and offset // 4 < LANES:
            entries.append(4 | (offset // 4))
        else:
            entries.append(0)
    return [entry | (rng.getrandbits(29) << 3) for entry in entries]


class LineFlags:
    """Line and frame flags of one stream context, slot by slot."""

    def __init__(self, rng, max_slots=3, lines_per_frame=3, min_slots=1,
                 unterminated=0.0):
        self.rng = rng
        self.max_slots = max_slots
        self.min_slots = min_slots
        self.lines_per_frame = lines_per_frame
        self.unterminated = unterminated
        self.left = 0
        self.lines_left = lines_per_frame

    def next(self, close=False):
        line_start = frame_start = False
        if self.left == 0:
            line_start = True
            frame_start = self.lines_left == self.lines_per_frame
            self.left = self.rng.randint(self.min_slots, self.max_slots)
        self.left -= 1
        line_end = frame_end = False
        if self.left == 0 or close:
            self.left = 0
            self.lines_left -= 1
            if self.lines_left == 0:
                frame_end = True
                self.lines_left = self.lines_per_frame
            line_end = not (self.rng.random() < self.unterminated and not close)
            if not line_end:
                frame_end = False
        return frame_start, line_start, line_end, frame_end


class LaneStim:
    def __init__(self, scenario, lane):
        self.scenario = scenario
        self.lane = lane
        self.rng = scenario.rng
        self.words = []
        self.ends = []
        self.events = []
        self.classes = [(0, EXACT)]
        self.cuts = []
        self.frames = []
        self.flags = {}
        self.table = [None] * SLOTS
        self.tx_table = [None] * SLOTS
        self.active = False

    def here(self):
        return len(self.words)

    def flow(self, context):
        if context not in self.flags:
            self.flags[context] = LineFlags(self.rng, **self.scenario.flow_options)
        return self.flags[context]

    def payload_word(self, reserved):
        if reserved:
            return (self.lane << 30) | self.rng.getrandbits(30)
        return self.rng.getrandbits(32)

    # Line stimulus
    def filler(self, count, lock):
        self.words.extend([(lock, 0)] * count)

    def lead_in(self, low=6, high=40):
        self.filler(low, 0)
        self.filler(high, 1)

    def lead_out(self, low=12):
        self.words.append((1, SYNC_WORD))
        self.filler(low, 0)
        self.end()

    def end(self):
        self.ends.append(len(self.words) - 1)

    def superframe(self, errors=None, close=False, sync_word=SYNC_WORD,
                   stop=None, line=None):
        """Append one superframe from the transmitter's table.

        errors maps a slot to 'crc' or 'index'. stop cuts the superframe
        after that many words (the PHY stops with lock low after it). line
        places chosen line words, as place_line_words takes them.
        """
        errors = errors or {}
        slots = []
        for index in range(SLOTS):
            length, context, reserved, enable = sched_fields(self.tx_table[index])
            payload = [self.payload_word(reserved) for _ in range(length)]
            normal = enable and not reserved and context < self.scenario.contexts
            if normal:
                flags = self.flow(context).next(close)
            else:
                # No frame end outside normal slots, which keeps the lane
                # frame counter of a reserved slot's context unambiguous
                flags = tuple(self.rng.random() < 0.3 for _ in range(3)) + (False,)
            slot = TxSlot(index, payload, *flags)
            if errors.get(index) == "crc":
                slot.crc_flip = 1 << self.rng.randrange(16)
            elif errors.get(index) == "index":
                slot.header_index = (index + self.rng.randrange(1, SLOTS)) % SLOTS
            slots.append(slot)
        placed = place_line_words(slots, line or {})
        words = superframe_words(slots, sync_word)
        # A scrambled word equal to the sync word would make the hunt
        # ambiguous, unless it was placed there
        for position, word in enumerate(words[1:]):
            if word == SYNC_WORD and position not in placed:
                raise AssertionError("lane %d: scrambled word equals the sync word"
                                     % self.lane)
        start = len(self.words)
        headers = []
        position = start + 1
        for slot in slots:
            headers.append(position)
            position += len(slot.payload) + 2
        self.frames.append({"sync": start, "headers": headers,
                            "end": start + len(words)})
        if stop is not None:
            words = words[:stop]
        self.words.extend((1, word) for word in words)
        return self.frames[-1]

    def drop_lock(self, index, count):
        for position in range(index, index + count):
            _, data = self.words[position]
            self.words[position] = (0, data)

    def unlock(self, index, data):
        """Lock low from a word on, with the PHY's own words in place of the line's."""
        for position, word in enumerate(data, index):
            self.words[position] = (0, word)

    def set_class(self, value):
        self.classes.append((len(self.words), value))

    def class_at(self, word):
        value = EXACT
        for start, entry_class in self.classes:
            if word >= start:
                value = entry_class
        for low, high in self.cuts:
            if low <= word < high:
                value = CUT
        return value

    # Model
    def model(self):
        results = {}
        for timing in ("early", "late"):
            events = {}
            for low, high, event in self.events:
                at = low if timing == "early" else high
                events.setdefault(at, []).append(event)
            for policy in (True, False):
                lane = run_lane(self.scenario.contexts, [None] * SLOTS,
                                self.words, events, policy)
                results[(timing, policy)] = lane
        reference = results[("early", True)]
        expected = [entry.key() for entry in reference.entries
                    if self.class_at(entry.word) != CUT]
        for variant, lane in results.items():
            keys = [entry.key() for entry in lane.entries
                    if self.class_at(entry.word) != CUT]
            if keys != expected:
                first = next((n for n, (a, b) in enumerate(zip(keys, expected))
                              if a != b), min(len(keys), len(expected)))
                raise AssertionError(
                    "lane %d: result depends on %s (entry %d of %d/%d)"
                    % (self.lane, variant, first, len(keys), len(expected)))
        return reference


class Scenario:
    def __init__(self, name, seed, contexts, mode="hs"):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.contexts = contexts
        self.mode = mode
        self.script = []
        self.lanes = [LaneStim(self, lane) for lane in range(LANES)]
        self.stream_ids = [dict() for _ in range(LANES)]
        self.flow_options = {}
        self.spread_phases = False
        ids = list(range(1, 256))
        self.rng.shuffle(ids)
        self.free_ids = ids

    # Script
    def op(self, name, a=0, b=0, c=0, d=0):
        self.script.append((OPS[name], a, b & 0xFFFFFFFF, c & 0xFFFFFFFF,
                            d & 0xFFFFFFFF))

    def phase(self, name):
        text = name.encode()[:12].ljust(12, b"\0")
        self.op("phase", 0, int.from_bytes(text[0:4], "big"),
                int.from_bytes(text[4:8], "big"), int.from_bytes(text[8:12], "big"))

    def write(self, address, data):
        self.op("write", 0, address, data)

    def read(self, address, expect, mask=0xFFFFFFFF):
        self.op("read", 0, address, expect, mask)

    def access_only(self, address):
        self.op("read", 0, address, 0, 0)

    def lane_event(self, lane, event, window=None):
        stim = self.lanes[lane]
        low, high = window if window else (stim.here(), stim.here())
        stim.events.append((low, high, event))
        if event[0] == "sched":
            stim.table[event[1]] = event[2]

    # Register programs
    def boot(self):
        sel = 1 if self.mode == "ls" else 0
        self.op("boot", sel, LS_PS if self.mode == "ls" else HS_PS,
                1 if self.spread_phases else 0, self.contexts)

    def out_schedule(self, entries):
        for slot, value in enumerate(entries):
            self.write(out_sched(slot), value)

    def lane_table(self, lane, table, window=None):
        stim = self.lanes[lane]
        for slot, value in enumerate(table):
            self.write(lane_sched(lane, slot), value)
            self.lane_event(lane, ("sched", slot, value), window)
        stim.tx_table = list(table)

    def map_streams(self, lane, contexts):
        for context in contexts:
            if context not in self.stream_ids[lane]:
                self.stream_ids[lane][context] = self.free_ids.pop()
            self.write(stream_map(lane, context), self.stream_ids[lane][context])

    def sync_enable(self, lane, enable, window=None, marks=(4, 96)):
        value = enable | (marks[0] << 8) | (marks[1] << 16)
        self.write(lane_ctrl(lane), value)
        self.lane_event(lane, ("enable", enable), window)

    def setup(self, schedule, tables, marks=(4, 96), boot=True):
        """Reset checks and the register program before traffic."""
        if boot:
            self.boot()
        self.phase("config")
        self.read(HUB_ID, HUB_ID_VALUE)
        self.read(HUB_CTRL, 0, 1)
        self.read(HUB_STATUS, 0, 1)
        self.out_schedule(schedule)
        self.op("swap", 1)
        self.read(HUB_STATUS, 1, 1)
        for lane, table in tables.items():
            self.read(lane_ctrl(lane), LANE_CTRL_RESET, LANE_CTRL_MASK)
            self.lane_table(lane, table)
            contexts = sorted({sched_fields(value)[1] for value in table
                               if sched_fields(value)[1] < self.contexts})
            self.map_streams(lane, contexts)
            self.sync_enable(lane, 1, marks=marks)
        self.write(HUB_CTRL, 1)

    # Writing the case
    def expected_records(self):
        records = []
        summary = {"payload_words": 0, "entries": 0, "bypass_words": 0,
                   "aborts": 0, "idle": 0, "lanes": []}
        for stim in self.lanes:
            lane = stim.model()
            counts = {"lane": stim.lane, "entries": 0, "bypass": 0,
                      "states": lane.history[:]}
            per_context = {}
            for entry in lane.entries:
                entry_class = stim.class_at(entry.word)
                stream = 0
                if entry.kind in (KIND_PAYLOAD, KIND_ABORT):
                    stream = self.stream_ids[stim.lane][entry.context]
                record = ((1 << 127) | (entry_class << 90) | (stream << 82)
                          | (stim.lane << 80) | (entry.context << 74)
                          | (entry.kind << 72) | (entry.slot_end << 71)
                          | (entry.error << 70) | (entry.flags << 66)
                          | (entry.keep << 64) | (entry.high << 32) | entry.low)
                records.append(record)
                words = bin(entry.keep).count("1")
                if entry.kind == KIND_PAYLOAD:
                    counts["entries"] += 1
                    summary["entries"] += 1
                    summary["payload_words"] += words
                    totals = per_context.setdefault(entry.context, [0, 0, 0])
                    totals[0] += words
                    totals[1] += 1 if entry.flags & 2 else 0
                    totals[2] += 1 if entry.slot_end and entry.error else 0
                elif entry.kind == KIND_BYPASS:
                    counts["bypass"] += 1
                    summary["bypass_words"] += words
                elif entry.kind == KIND_ABORT:
                    summary["aborts"] += 1
                else:
                    summary["idle"] += 1
            counts["contexts"] = per_context
            summary["lanes"].append(counts)
        return records, summary

    def write_case(self, folder, command):
        folder = Path(folder) / self.name
        folder.mkdir(parents=True, exist_ok=True)
        header = "// generated by: %s\n" % command
        records, summary = self.expected_records()
        for stim in self.lanes:
            ends = set(stim.ends)
            lines = [header]
            for index, (lock, data) in enumerate(stim.words):
                control = lock | (2 if index in ends else 0)
                lines.append("%01x%08x\n" % (control, data))
            (folder / ("lane%d.hex" % stim.lane)).write_text("".join(lines))
        lines = [header] + ["%032x\n" % record for record in records]
        (folder / "expected.hex").write_text("".join(lines))
        lines = [header]
        for opcode, a, b, c, d in self.script + [(OPS["end"], 0, 0, 0, 0)]:
            lines.append("%02x%06x%08x%08x%08x\n" % (opcode, a & 0xFFFFFF, b, c, d))
        (folder / "script.hex").write_text("".join(lines))
        summary["words"] = [len(stim.words) for stim in self.lanes]
        summary["ops"] = len(self.script)
        return summary
