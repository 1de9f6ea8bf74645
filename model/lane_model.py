# Newmarket-AGG lane receiver model

from line_format import (SYNC_WORD, SLOTS, KEYSTREAM, crc16_word,
                         HEADER_FRAME_START, HEADER_LINE_START,
                         TRAILER_LINE_END, TRAILER_FRAME_END,
                         FLAG_FRAME_START, FLAG_FRAME_END,
                         FLAG_LINE_START, FLAG_LINE_END)

KIND_PAYLOAD = 0
KIND_IDLE = 1
KIND_BYPASS = 2
KIND_ABORT = 3

IDLE, HUNT, CHECK, SYNC = range(4)
STATE_NAMES = ("IDLE", "HUNT", "CHECK", "SYNC")

RUNNING, PASSED, FAILED = range(3)
CHECKS = 2


class Entry:
    __slots__ = ("kind", "context", "low", "high", "keep", "flags", "error",
                 "slot_end", "word")

    def __init__(self, kind, context, low=0, high=0, keep=0, flags=0,
                 error=0, slot_end=0, word=0):
        self.kind = kind
        self.context = context
        self.low = low
        self.high = high
        self.keep = keep
        self.flags = flags
        self.error = error
        self.slot_end = slot_end
        self.word = word

    def key(self):
        high = self.high if self.keep & 2 else 0
        low = self.low if self.keep & 1 else 0
        return (self.kind, self.context, low, high, self.keep, self.flags,
                self.error, self.slot_end)


def sched_fields(value):
    length = value & 0xFF
    return (length if length else 1, (value >> 8) & 0x1F,
            (value >> 13) & 1, (value >> 14) & 1)


class Check:
    """One sync candidate: the slot 0 that follows it, on a fresh keystream."""

    __slots__ = ("length", "words", "crc")

    def __init__(self, entry):
        self.length = sched_fields(entry)[0]
        self.words = 0
        self.crc = 0xFFFF

    def advance(self, data):
        plain = data ^ KEYSTREAM[self.words]
        self.words += 1
        if self.words == 1:
            if plain & 0x3F:
                return FAILED
            self.crc = crc16_word(0xFFFF, plain)
            return RUNNING
        if self.words <= 1 + self.length:
            self.crc = crc16_word(self.crc, plain)
            return RUNNING
        return PASSED if (plain & 0xFFFF) == self.crc else FAILED


class Half:
    __slots__ = ("data", "flags", "error")

    def __init__(self, data, flags, error):
        self.data = data
        self.flags = flags
        self.error = error


class LaneRx:
    """Receives one lane's words and returns the elastic-buffer entries.

    drop_halves_on_loss selects how held half words behave when lock or sync
    is lost with no slot open; the specification only covers an open slot, so
    the cases are built to give the same result either way.
    """

    def __init__(self, contexts, table, drop_halves_on_loss=True, dropped=()):
        self.contexts = contexts
        self.dropped = set(dropped)
        self.attempts = 0
        self.drops = {}
        self.table = list(table)
        self.drop_halves_on_loss = drop_halves_on_loss
        self.state = IDLE
        self.enable = 0
        self.in_reset = False
        self.halves = {}
        self.reserved_half = None
        self.lost = set()
        self.entries = []
        self.prefetches = []
        self.history = []
        self.checks = []
        self.word = 0
        self.clear_frame()

    def clear_frame(self):
        self.position = 0
        self.slot = 0
        self.phase = "header"
        self.expect_sync = False
        self.next_entry = None
        self.slot_entry = None
        self.open = False
        self.delivered = False
        self.count = 0
        self.crc = 0xFFFF
        self.header_flags = 0
        self.held = None
        self.header_ok = False

    # Entry writes
    def write(self, entry):
        entry.word = self.word
        if self.entries and self.entries[-1].word == self.word:
            raise AssertionError("two entries in rx cycle %d" % self.word)
        self.attempts += 1
        if self.attempts in self.dropped:
            # Meets a full buffer: count it and mark the context, idle aside
            if entry.kind != KIND_IDLE:
                self.drops[entry.context] = self.drops.get(entry.context, 0) + 1
                self.lost.add(entry.context)
            return False
        self.entries.append(entry)
        return True

    def write_payload(self, context, low, high, keep, flags, error, slot_end):
        lost = slot_end and context in self.lost
        if self.write(Entry(KIND_PAYLOAD, context, low, high, keep, flags,
                            error | lost, slot_end)) and lost:
            self.lost.discard(context)

    # State changes
    def goto(self, state):
        if state != self.state:
            self.history.append((self.word, STATE_NAMES[state]))
        self.state = state

    def drop_halves(self):
        self.halves = {}
        self.reserved_half = None

    def lose(self, state):
        self.checks = []
        was_open = self.open and self.delivered
        if was_open:
            _, context, reserved, _ = sched_fields(self.slot_entry)
            if not reserved:
                self.write(Entry(KIND_ABORT, context, error=1))
        if was_open or (self.drop_halves_on_loss and self.state != IDLE):
            self.drop_halves()
        self.clear_frame()
        self.goto(state)

    def start_superframe(self):
        self.clear_frame()
        self.goto(SYNC)
        self.next_entry = self.table[0]
        self.prefetches.append((self.word, 0))

    # Per-word processing
    def apply(self, event):
        kind = event[0]
        if kind == "sched":
            self.table[event[1]] = event[2]
        elif kind == "enable":
            self.enable = event[1]
        elif kind == "reset":
            self.in_reset = event[1]
            if event[1]:
                self.drop_halves()
                self.lost = set()
                self.clear_frame()
                self.checks = []
                self.goto(IDLE)
        else:
            raise ValueError(kind)

    def receive(self, lock, data):
        if self.in_reset:
            return
        if not lock or not self.enable:
            if self.state != IDLE:
                if lock and self.open and self.phase == "trailer":
                    # A trailer seen as sync enable clears was sampled with
                    # lock high, so it completes first; one sampled with lock
                    # low is discarded like any other word
                    delivered = self.delivered
                    self.trailer(data ^ KEYSTREAM[self.position])
                    if delivered:
                        self.drop_halves()
                self.lose(IDLE)
            return
        if self.state == IDLE:
            self.goto(HUNT)
        if self.state in (HUNT, CHECK):
            self.hunt(data)
            return
        if self.expect_sync:
            if data == SYNC_WORD:
                self.write(Entry(KIND_IDLE, 0))
                self.start_superframe()
            else:
                self.lose(HUNT)
            return
        plain = data ^ KEYSTREAM[self.position]
        self.position += 1
        if self.phase == "header":
            self.header(plain)
        elif self.phase == "payload":
            self.payload(plain)
        else:
            self.trailer(plain)

    def hunt(self, data):
        running = []
        for check in self.checks:
            verdict = check.advance(data)
            if verdict == PASSED:
                self.lock_on(check)
                return
            if verdict == RUNNING:
                running.append(check)
        self.checks = running
        if data == SYNC_WORD and len(running) < CHECKS:
            self.checks.append(Check(self.table[0]))
            self.prefetches.append((self.word, 0))
        self.goto(CHECK if self.checks else HUNT)

    def lock_on(self, check):
        # Slot 1's entry is read in the trailer cycle of the passing check
        self.checks = []
        self.clear_frame()
        self.goto(SYNC)
        self.position = check.words
        self.slot = 1
        self.next_entry = self.table[1]
        self.prefetches.append((self.word, 1))

    def header(self, plain):
        if (plain & 0x3F) != self.slot:
            self.lose(HUNT)
            return
        self.slot_entry = self.next_entry
        if self.slot + 1 < SLOTS:
            self.next_entry = self.table[self.slot + 1]
            self.prefetches.append((self.word, self.slot + 1))
        length, context, reserved, enable = sched_fields(self.slot_entry)
        self.length = length
        self.open = True
        self.delivered = (self.state == SYNC and enable == 1
                          and context < self.contexts)
        self.crc = crc16_word(0xFFFF, plain)
        self.header_flags = 0
        if plain & HEADER_FRAME_START:
            self.header_flags |= FLAG_FRAME_START
        if plain & HEADER_LINE_START:
            self.header_flags |= FLAG_LINE_START
        self.count = 0
        self.phase = "payload"
        if self.delivered and not reserved and self.header_flags:
            half = self.halves.pop(context, None)
            if half is not None:
                # Unterminated line: flush the waiting word with its error
                self.write_payload(context, half.data, 0, 1, half.flags, 1, 0)

    def payload(self, plain):
        self.crc = crc16_word(self.crc, plain)
        flags = self.header_flags if self.count == 0 else 0
        self.count += 1
        last = self.count == self.length
        if last:
            self.phase = "trailer"
        if not self.delivered:
            return
        if last:
            self.held = Half(plain, flags, 0)
            return
        _, context, reserved, _ = sched_fields(self.slot_entry)
        if reserved:
            if self.reserved_half is None:
                self.reserved_half = Half(plain, flags, 0)
            else:
                half = self.reserved_half
                self.reserved_half = None
                self.write(Entry(KIND_BYPASS, context, half.data, plain, 3,
                                 half.flags | flags, 0, 0))
            return
        half = self.halves.pop(context, None)
        if half is None:
            self.halves[context] = Half(plain, flags, 0)
        else:
            self.write_payload(context, half.data, plain, 3,
                               half.flags | flags, half.error, 0)

    def trailer(self, plain):
        crc_error = 1 if (plain & 0xFFFF) != self.crc else 0
        end_flags = 0
        if plain & TRAILER_LINE_END:
            end_flags |= FLAG_LINE_END
        if plain & TRAILER_FRAME_END:
            end_flags |= FLAG_FRAME_END
        if self.delivered:
            self.finish_slot(crc_error, end_flags)
        self.open = False
        self.delivered = False
        self.held = None
        if self.slot == SLOTS - 1:
            self.expect_sync = True
        else:
            self.slot += 1
            self.phase = "header"

    def finish_slot(self, crc_error, end_flags):
        _, context, reserved, _ = sched_fields(self.slot_entry)
        last = self.held
        flags = last.flags | end_flags
        if reserved:
            half = self.reserved_half
            self.reserved_half = None
            if half is None:
                self.write(Entry(KIND_BYPASS, context, last.data, 0, 1, flags,
                                 crc_error, 1))
            else:
                self.write(Entry(KIND_BYPASS, context, half.data, last.data, 3,
                                 half.flags | flags, crc_error, 1))
            return
        half = self.halves.pop(context, None)
        if half is not None:
            self.write_payload(context, half.data, last.data, 3,
                               half.flags | flags, half.error | crc_error, 1)
        elif end_flags or crc_error:
            self.write_payload(context, last.data, 0, 1, flags, crc_error, 1)
        else:
            self.halves[context] = Half(last.data, flags, 0)


def run_lane(contexts, table, words, events, drop_halves_on_loss=True,
             dropped=()):
    """words: list of (lock, data); events: dict word index -> list of events.

    dropped holds the ordinal numbers (from 1) of entry writes that meet a
    full elastic buffer.
    """
    lane = LaneRx(contexts, table, drop_halves_on_loss, dropped)
    for index, (lock, data) in enumerate(words):
        lane.word = index
        for event in events.get(index, ()):
            lane.apply(event)
        lane.receive(lock, data)
    return lane
