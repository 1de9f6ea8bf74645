# Newmarket-AGG line format

SYNC_WORD = 0x1ACFFC1D
SLOTS = 64
MAX_LENGTH = 255
WORD_MASK = 0xFFFFFFFF

# Header and trailer fields
HEADER_FRAME_START = 1 << 8
HEADER_LINE_START = 1 << 9
TRAILER_LINE_END = 1 << 16
TRAILER_FRAME_END = 1 << 17

# Line flags in ISP order
FLAG_FRAME_START = 1
FLAG_FRAME_END = 2
FLAG_LINE_START = 4
FLAG_LINE_END = 8

LONGEST_SUPERFRAME = 1 + SLOTS * (MAX_LENGTH + 2)


def make_keystream(words):
    state = 0x7FFFFFFF
    stream = []
    for _ in range(words):
        word = 0
        for _ in range(32):
            bit = ((state >> 30) ^ (state >> 27)) & 1
            state = ((state << 1) & 0x7FFFFFFF) | bit
            word = (word << 1) | bit
        stream.append(word)
    return stream


# The keystream restarts at every sync word, so one table serves every superframe
KEYSTREAM = make_keystream(LONGEST_SUPERFRAME)


def make_crc_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
        table.append(crc)
    return table


CRC_TABLE = make_crc_table()


def crc16_word(crc, word):
    for shift in (24, 16, 8, 0):
        byte = (word >> shift) & 0xFF
        crc = ((crc << 8) & 0xFFFF) ^ CRC_TABLE[((crc >> 8) ^ byte) & 0xFF]
    return crc


def crc16_bitwise(crc, word):
    for bit in range(31, -1, -1):
        feedback = ((crc >> 15) ^ (word >> bit)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


class TxSlot:
    """One slot as the PHY sends it, before scrambling."""

    def __init__(self, index, payload, frame_start=False, line_start=False,
                 line_end=False, frame_end=False):
        self.index = index
        self.payload = list(payload)
        self.frame_start = frame_start
        self.line_start = line_start
        self.line_end = line_end
        self.frame_end = frame_end
        self.header_index = index
        self.crc_flip = 0
        self.trailer_spare = 0

    def header(self):
        word = self.header_index & 0x3F
        if self.frame_start:
            word |= HEADER_FRAME_START
        if self.line_start:
            word |= HEADER_LINE_START
        return word

    def trailer(self):
        crc = crc16_word(0xFFFF, self.header())
        for word in self.payload:
            crc = crc16_word(crc, word)
        word = ((crc ^ self.crc_flip) & 0xFFFF) | self.trailer_spare
        if self.line_end:
            word |= TRAILER_LINE_END
        if self.frame_end:
            word |= TRAILER_FRAME_END
        return word


def slot_offsets(slots):
    """Keystream index of each slot's header."""
    offsets = []
    position = 0
    for slot in slots:
        offsets.append(position)
        position += len(slot.payload) + 2
    return offsets


def place_line_words(slots, wanted):
    """Choose plain words so that chosen words go on the line as given.

    wanted maps (slot, word) to a line word, where word counts the payload
    words from 1 and L(s) + 1 is the trailer. A placed trailer takes its
    CRC, flags and ignored bits [31:18] from the line word, and the low half
    of the slot's last unplaced payload word is chosen to give that CRC.
    Returns the keystream indexes of the placed words.
    """
    offsets = slot_offsets(slots)
    placed = []
    for (index, word), line in sorted(wanted.items()):
        slot = slots[index]
        position = offsets[index] + word
        plain = line ^ KEYSTREAM[position]
        placed.append(position)
        if word <= len(slot.payload):
            slot.payload[word - 1] = plain
            continue
        assert word == len(slot.payload) + 1, (index, word)
        free = [number for number in range(len(slot.payload))
                if (index, number + 1) not in wanted]
        assert free, "slot %d has no payload word left for the CRC" % index
        slot.line_end = bool(plain & TRAILER_LINE_END)
        slot.frame_end = bool(plain & TRAILER_FRAME_END)
        slot.trailer_spare = plain & 0xFFFC0000
        solve_crc(slot, free[-1], plain & 0xFFFF)
    return placed


def solve_crc(slot, number, target):
    # Brute force over the low half of one payload word: the CRC of the rest
    # is a bijection of it, so exactly one value fits
    before = crc16_word(0xFFFF, slot.header())
    for word in slot.payload[:number]:
        before = crc16_word(before, word)
    high = slot.payload[number] & 0xFFFF0000
    for low in range(1 << 16):
        crc = crc16_word(before, high | low)
        for word in slot.payload[number + 1:]:
            crc = crc16_word(crc, word)
        if crc == target:
            slot.payload[number] = high | low
            return
    raise AssertionError("no payload word gives CRC %04x" % target)


def superframe_words(slots, sync_word=SYNC_WORD):
    """Scrambled line words of one superframe: sync word, then 64 slots."""
    plain = []
    for slot in slots:
        plain.append(slot.header())
        plain.extend(slot.payload)
        plain.append(slot.trailer())
    line = [sync_word]
    for position, word in enumerate(plain):
        line.append(word ^ KEYSTREAM[position])
    return line


def self_test():
    # CRC-16/CCITT-FALSE check value over "123456789" padded into words
    table_crc = 0xFFFF
    bit_crc = 0xFFFF
    for word in (0x31323334, 0x35363738, 0x39000000, 0xDEADBEEF):
        table_crc = crc16_word(table_crc, word)
        bit_crc = crc16_bitwise(bit_crc, word)
    assert table_crc == bit_crc
    byte_crc = 0xFFFF
    for byte in b"123456789":
        byte_crc = ((byte_crc << 8) & 0xFFFF) ^ CRC_TABLE[((byte_crc >> 8) ^ byte) & 0xFF]
    assert byte_crc == 0x29B1
    # First keystream word: 31 ones shifted through x^31 + x^28 + 1
    assert KEYSTREAM[0] >> 28 == 0
