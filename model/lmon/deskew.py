"""Ordered-set counting, lane alignment and the deskewed word stream.

We model this part at transaction level, with each lane byte stamped with the
cycle of its FIFO write. Alignment is taken on the first ordered-set starts, one
per lane, written within ALIGN_WINDOW cycles of each other after the last lock
change or drop, and after an out-of-step ordered set on the sets that follow it.
The stimuli keep idle between the two, so aligning on the out-of-step set itself
would count the same.
"""

from . import counters as cnt
from .packets import COM, SKP, TS1_FILL, TS2_FILL, DELIMITERS

ALIGN_WINDOW = 96
PARSE_LATENCY = 12
LANE_WORD_BYTES = 8
# a packet delimiter this close (in cycles) to a drop, or in the ordered-set
# gaps around an alignment point, makes the result depend on pipeline timing
HAZARD_CYCLES = 24


def _classify(record, lane, index):
    if index + 3 >= len(record.values):
        return None
    if record.segments[index + 3] != record.segments[index]:
        return None
    following = [(record.values[i], record.controls[i], record.errors[i]) for i in range(index + 1, index + 4)]
    if all(byte == (SKP, True, False) for byte in following):
        return "SKIP"
    if following[0] == (lane, False, False):
        if following[1:] == [(TS1_FILL, False, False)] * 2:
            return "TS1"
        if following[1:] == [(TS2_FILL, False, False)] * 2:
            return "TS2"
    return "UNKNOWN"


def _is_start(record, index):
    return record.controls[index] and record.values[index] == COM and not record.errors[index]


def _is_delimiter(record, index):
    return record.controls[index] and record.values[index] in DELIMITERS and not record.errors[index]


BANK_B_INDEX = {"TS1": cnt.TS1, "TS2": cnt.TS2, "SKIP": cnt.SKIP, "UNKNOWN": cnt.UNKNOWN_ORDERED_SET}


def count_ordered_sets(records, counters):
    """Counts every ordered set on the write side; returns the alignment starts."""
    starts = []
    for lane, record in enumerate(records):
        lane_starts = []
        for index in range(len(record.values)):
            if not _is_start(record, index):
                continue
            kind = _classify(record, lane, index)
            if kind is None:
                continue
            counters.add(4 + lane, BANK_B_INDEX[kind])
            if kind != "UNKNOWN":
                lane_starts.append((record.stamps[index], index))
        starts.append(lane_starts)
    return starts


class Deskew:
    def __init__(self, records, counters, parser, resets):
        self.records = records
        self.counters = counters
        self.parser = parser
        self.hazards = []
        self.alignments = []
        self.starts = count_ordered_sets(records, counters)
        # after an out-of-step ordered set, each lane's starts from the one after it
        self.floors = [0] * 4
        drops = [(cycle, kind) for record in records for cycle, kind in record.events]
        drops += [(cycle, "encoding") for cycle in resets]
        self.drops = sorted(drops)

    def _next_drop(self, after):
        for cycle, kind in self.drops:
            if cycle > after:
                return cycle, kind
        return None, None

    def _group(self, after):
        pointers = []
        for lane_starts, floor in zip(self.starts, self.floors):
            position = 0
            while position < len(lane_starts) and (lane_starts[position][0] <= after
                                                   or lane_starts[position][1] < floor):
                position += 1
            pointers.append(position)
        while True:
            if any(pointers[lane] >= len(self.starts[lane]) for lane in range(4)):
                return None
            group = [self.starts[lane][pointers[lane]] for lane in range(4)]
            stamps = [stamp for stamp, _ in group]
            if max(stamps) - min(stamps) <= ALIGN_WINDOW:
                return [index for _, index in group], max(stamps)
            pointers[stamps.index(min(stamps))] += 1

    def run(self):
        search_from = -1
        while True:
            found = self._group(search_from)
            if found is None:
                return
            positions, align_time = found
            drop_cycle, _ = self._next_drop(search_from)
            if drop_cycle is not None and drop_cycle <= align_time:
                search_from = drop_cycle
                continue

            self.counters.port(cnt.ALIGNMENT_GAINED)
            self.alignments.append(align_time)
            self._check_alignment(positions, search_from)
            drop_cycle, drop_kind = self._next_drop(align_time)
            stopped = self._read(positions, drop_cycle)
            if stopped is not None:
                self.parser.abort()
                self.counters.port(cnt.ALIGNMENT_LOST)
                search_from = stopped
                continue
            if drop_cycle is None:
                return
            if drop_kind == "encoding":
                self.parser.reset()
            else:
                # an overflow is counted by the word buffer, never as an alignment loss
                self.parser.abort()
                if drop_kind != "overflow":
                    self.counters.port(cnt.ALIGNMENT_LOST)
                self._check_drop(drop_cycle)
            search_from = drop_cycle

    def _available(self, lane, start, drop_cycle):
        record = self.records[lane]
        segment = record.segments[start]
        end = start
        while end < len(record.values) and record.segments[end] == segment and (
                drop_cycle is None or record.stamps[end] < drop_cycle):
            end += 1
        return end - start

    def _read(self, positions, drop_cycle):
        """Feeds the parser; returns the cycle of an out-of-step ordered set, if any."""
        words = min(self._available(lane, positions[lane], drop_cycle) for lane in range(4)) // LANE_WORD_BYTES
        for word in range(words):
            base = word * LANE_WORD_BYTES
            stopped = self._check_step(positions, base)
            if stopped is not None:
                return stopped
            values, controls, errors, stamps = [], [], [], []
            for offset in range(LANE_WORD_BYTES):
                for lane in range(4):
                    record = self.records[lane]
                    index = positions[lane] + base + offset
                    values.append(record.values[index])
                    controls.append(record.controls[index])
                    errors.append(record.errors[index])
                    stamps.append(record.stamps[index])
            self.parser.word(values, controls, errors, max(stamps) + PARSE_LATENCY, min(stamps))
        return None

    def _check_step(self, positions, base):
        # a lane against the other three is out of step, and in a two-two split every lane is
        for offset in range(LANE_WORD_BYTES):
            starts = [_is_start(self.records[lane], positions[lane] + base + offset) for lane in range(4)]
            if any(starts) and not all(starts):
                count = sum(starts)
                for lane in range(4):
                    if count == 2 or starts[lane] == (count == 1):
                        self.counters.add(4 + lane, cnt.OUT_OF_STEP)
                    index = positions[lane] + base + offset
                    while index < len(self.records[lane].values) and not _is_start(self.records[lane], index):
                        index += 1
                    self.floors[lane] = index + 1
                return max(self.records[lane].stamps[positions[lane] + base + offset] for lane in range(4))
        return None

    def _check_drop(self, drop_cycle):
        for lane, record in enumerate(self.records):
            for index, stamp in enumerate(record.stamps):
                if abs(stamp - drop_cycle) <= HAZARD_CYCLES and _is_delimiter(record, index):
                    self.hazards.append("lane %d: delimiter in cycle %d, %d cycles from a drop"
                                        % (lane, stamp, stamp - drop_cycle))

    def _check_alignment(self, positions, search_from):
        """No packet may lie between the previous ordered set and the next one,
        so that aligning one ordered set earlier or later parses the same bytes."""
        for lane, record in enumerate(self.records):
            lane_starts = [index for _, index in self.starts[lane]]
            following = [index for index in lane_starts if index > positions[lane]]
            end = following[0] if following else len(record.values)
            index = positions[lane]
            while index > 0 and record.stamps[index - 1] > search_from:
                index -= 1
            for position in range(index, end):
                if _is_delimiter(record, position):
                    self.hazards.append("lane %d: delimiter in cycle %d near the alignment point"
                                        % (lane, record.stamps[position]))
                    break
