"""Per-lane receive side: lock, decode and the 64b/66b word buffer.

Lane words are strings of 40 characters '0'/'1' in wire order. A canonical
word is a list of four bytes (value, control, error), byte 0 first on the wire.
"""

from . import code8b10b
from . import code64b66b
from . import counters as cnt
from .packets import CONTROL_VALUES

ERROR_BYTE = (0, False, True)


class LaneRecord:
    """Everything one lane hands to the deskew: bytes with their write cycle,
    and the events that break the byte stream."""

    def __init__(self):
        self.values = []
        self.controls = []
        self.errors = []
        self.stamps = []
        self.segments = []
        self.segment = 0
        self.events = []
        self.hazards = []

    def write(self, word, cycle):
        for value, control, error in word:
            self.values.append(value)
            self.controls.append(control)
            self.errors.append(error)
            self.stamps.append(cycle)
            self.segments.append(self.segment)

    def event(self, cycle, kind):
        self.events.append((cycle, kind))
        self.segment += 1


class Align8b10b:
    LOCK_COMMAS = 4
    LOSS_BAD_WORDS = 4
    GOOD_RUN = 16

    def __init__(self, lane, counters, record):
        self.lane = lane
        self.counters = counters
        self.record = record
        self.previous = "0" * 40
        self.locked = False
        self.candidate = None
        self.commas = 0
        self.offset = None
        self.last_offset = None
        self.bad_words = 0
        self.good_words = 0
        self.disparity = None

    def push(self, word, cycle):
        window = self.previous + word
        self.previous = word
        if self.locked:
            return self._decode(window, cycle)
        self._search(window, cycle)
        return None

    def _symbols(self, window, offset):
        return [window[offset + 10 * i: offset + 10 * i + 10] for i in range(4)]

    def _search(self, window, cycle):
        for position in range(40):
            if not code8b10b.is_comma(window, position):
                continue
            offset = position % 10
            if offset == self.candidate:
                self.commas += 1
            else:
                self.candidate = offset
                self.commas = 1

        # an invalid code at the candidate offset restarts the comma count
        if self.candidate is None:
            return
        for symbol in self._symbols(window, self.candidate):
            if not self._valid_code(symbol):
                self.commas = 0
                return
        if self.commas >= self.LOCK_COMMAS:
            self._lock(cycle)

    def _valid_code(self, symbol):
        return self._legal(symbol, -1) or self._legal(symbol, 1)

    @staticmethod
    def _legal(symbol, rd):
        if symbol not in code8b10b.DECODE[rd]:
            return False
        value, control = code8b10b.DECODE[rd][symbol]
        return not control or value in CONTROL_VALUES

    def _lock(self, cycle):
        self.locked = True
        self.offset = self.candidate
        if self.last_offset is not None and self.offset != self.last_offset:
            self.counters.add(self.lane, cnt.REALIGN)
        else:
            self.counters.add(self.lane, cnt.LOCK_ACQUIRED)
        self.last_offset = self.offset
        self.bad_words = 0
        self.good_words = 0
        # unknown until a symbol fixes it
        self.disparity = None
        self.record.event(cycle, "lock")

    def _disparity_after(self, symbol, legal):
        """Sub-block rule from the received bits. Before the disparity is known, a
        symbol legal at one entry disparity gives it, and one whose sub-blocks
        set it whatever the entry fixes it; any other leaves it unknown."""
        entry = self.disparity
        if entry is None:
            if legal[-1] == legal[1]:
                after = {rd: code8b10b.running_disparity_after(symbol, rd) for rd in (-1, 1)}
                return after[-1] if after[-1] == after[1] else None
            entry = -1 if legal[-1] else 1
        return code8b10b.running_disparity_after(symbol, entry)

    def _decode(self, window, cycle):
        word = []
        invalid = 0
        disparity_errors = 0
        for symbol in self._symbols(window, self.offset):
            legal = {rd: self._legal(symbol, rd) for rd in (-1, 1)}
            if not legal[-1] and not legal[1]:
                invalid += 1
                word.append(ERROR_BYTE)
            else:
                value, control = code8b10b.DECODE[-1 if legal[-1] else 1][symbol]
                wrong = self.disparity is not None and not legal[self.disparity]
                disparity_errors += wrong
                word.append((value, control, wrong))
            self.disparity = self._disparity_after(symbol, legal)

        # a word with both kinds moves both counters
        if invalid:
            self.counters.add(self.lane, cnt.CODE_VIOLATION, invalid)
        if disparity_errors:
            self.counters.add(self.lane, cnt.DISPARITY_ERROR, disparity_errors)

        self.record.write(word, cycle)
        if invalid or disparity_errors:
            self.bad_words += 1
            self.good_words = 0
        else:
            self.good_words += 1
            if self.good_words == self.GOOD_RUN:
                self.bad_words = 0
                self.good_words = 0
        if self.bad_words == self.LOSS_BAD_WORDS:
            self.locked = False
            self.candidate = None
            self.commas = 0
            self.counters.add(self.lane, cnt.LOCK_LOST)
            self.record.event(cycle, "loss")
        return word


class Align64b66b:
    LOCK_HEADERS = 64
    WINDOW = 64
    LOSS_INVALID = 16

    def __init__(self, lane, counters, record):
        self.lane = lane
        self.counters = counters
        self.record = record
        self.bits = ""
        self.consumed = 0
        self.pending_slip = 0
        self.locked = False
        self.valid_run = 0
        self.window_blocks = 0
        self.window_invalid = 0
        self.recent = []
        self.lock_consumed = None
        self.last_offset = None
        self.descrambler = code64b66b.Scrambler()

    def push(self, word, cycle):
        if self.pending_slip:
            drop = min(self.pending_slip, len(word))
            word = word[drop:]
            self.consumed += drop
            self.pending_slip -= drop
        self.bits += word
        words = []
        while len(self.bits) >= 66:
            block = self.bits[:66]
            self.bits = self.bits[66:]
            self.consumed += 66
            words.extend(self._block(block, cycle))
        return words

    def _slip(self):
        if self.bits:
            self.bits = self.bits[1:]
            self.consumed += 1
        else:
            self.pending_slip += 1

    def _block(self, block, cycle):
        header = block[:2]
        header_valid = header in ("01", "10")
        payload = self.descrambler.descramble([int(bit) for bit in block[2:]])

        if not self.locked:
            if not header_valid:
                self.valid_run = 0
                self._slip()
                return []
            self.valid_run += 1
            if self.valid_run == self.LOCK_HEADERS:
                self._lock(cycle)
            return []

        words = self._decode(header, header_valid, payload)
        self.window_blocks += 1
        if not header_valid:
            self.window_invalid += 1
        self._check_window(header_valid, cycle)
        if self.window_invalid == self.LOSS_INVALID:
            self.locked = False
            self.valid_run = 0
            self.counters.add(self.lane, cnt.LOCK_LOST)
            self.record.event(cycle, "loss")
            self._slip()
        elif self.window_blocks == self.WINDOW:
            self.window_blocks = 0
            self.window_invalid = 0
        return words

    def _check_window(self, header_valid, cycle):
        """Windows are taken as 64 blocks in a row from the lock. Reading the rule
        as any 64 blocks in a row must give the same lock loss."""
        self.recent = self.recent[-(self.WINDOW - 1):] + [header_valid]
        sliding = self.recent.count(False) >= self.LOSS_INVALID
        if sliding != (self.window_invalid == self.LOSS_INVALID):
            self.record.hazards.append("lane %d: lock loss in cycle %d depends on how the 64-block window is read"
                                       % (self.lane, cycle))

    def _lock(self, cycle):
        self.locked = True
        self.recent = []
        self.lock_consumed = self.consumed
        offset = self.consumed % 66
        if self.last_offset is not None and offset != self.last_offset:
            self.counters.add(self.lane, cnt.REALIGN)
        else:
            self.counters.add(self.lane, cnt.LOCK_ACQUIRED)
        self.last_offset = offset
        self.window_blocks = 0
        self.window_invalid = 0
        self.record.event(cycle, "lock")

    def _decode(self, header, header_valid, payload):
        if not header_valid:
            self.counters.add(self.lane, cnt.INVALID_SYNC_HEADER)
            return [[ERROR_BYTE] * 4, [ERROR_BYTE] * 4]
        values = code64b66b.bits_bytes(payload)
        if header == "01":
            block = [(value, False, False) for value in values]
        else:
            if not any(value in CONTROL_VALUES for value in values):
                self.counters.add(self.lane, cnt.BLOCK_ERROR)
                return [[ERROR_BYTE] * 4, [ERROR_BYTE] * 4]
            block = [(value, value in CONTROL_VALUES, False) for value in values]
        return [block[:4], block[4:]]


class WordBuffer:
    """Canonical words of one 64b/66b lane waiting for the deskew FIFO write port.

    In each cycle the oldest waiting word leaves for the FIFO, and the two words
    of a block completed in the same cycle enter together. A block that finds 16
    words waiting at the start of the cycle is dropped whole, so the buffer never
    holds more than 16.
    """

    DEPTH = 16

    def __init__(self, lane, counters, record):
        self.lane = lane
        self.counters = counters
        self.record = record
        self.words = []

    def cycle(self, words, cycle):
        """Returns True when the block of this cycle was dropped."""
        waiting = len(self.words)
        if self.words:
            self.record.write(self.words.pop(0), cycle)
        if not words:
            return False
        if waiting >= self.DEPTH:
            self.counters.add(self.lane, cnt.WORD_BUFFER_OVERFLOW)
            self.record.event(cycle, "overflow")
            return True
        self.words.extend(words)
        return False
