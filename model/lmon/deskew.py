"""Ordered-set counting, lane alignment and the deskewed word stream.

We model this part at transaction level, with each lane byte stamped with the
cycle of its FIFO write. A SKIP, TS1 or TS2 is an alignment start only if the
byte before its COM was written since the lane's last lock change and is not
the last byte of a set of its kind, and no set of its own kind, no unknown set
and no flagged byte lies within its length before its COM. A start is recorded
with the word after its COM and stays usable until the lane has written
USABLE_WORDS words from the one that holds the COM. Each lane keeps its latest
start of each kind, and alignment is taken in the first cycle in which all four
lanes hold a usable start of one kind.
"""

from . import counters as cnt
from .packets import COM, SKP, TS1_FILL, TS2_FILL, TS_LENGTH, DELIMITERS

USABLE_WORDS = 14
WORD_BYTES = 4
PARSE_LATENCY = 12
LANE_WORD_BYTES = 8
# a packet delimiter this close (in cycles) to a drop, or in the ordered-set
# gaps around an alignment point, makes the result depend on pipeline timing
HAZARD_CYCLES = 24
# cycles of usable life that every held start must have left at an alignment
# before the set after it may carry packets in its run-up
ALIGNMENT_MARGIN = 2
# cycles after an out-of-step set in which a start may or may not be cleared
# by the drop, since the set is found on the read side a few cycles after it
# was written
OUT_OF_STEP_DOUBT = 5
SET_LENGTH = {"SKIP": 4, "TS1": TS_LENGTH, "TS2": TS_LENGTH}
# last byte of a set of each kind (value, control)
RUN_END = {"SKIP": (SKP, True), "TS1": (TS1_FILL, False), "TS2": (TS2_FILL, False)}
# kinds in the order in which alignment takes them when several qualify
KINDS = ("SKIP", "TS1", "TS2")
# lane events after which a lane forgets its last ordered set and its starts
FORGETTING = ("lock", "loss", "encoding")


class Start:
    def __init__(self, kind, index, recorded, until):
        self.kind = kind
        self.index = index
        self.recorded = recorded
        self.until = until


def _classify(record, lane, index):
    if index + 3 >= len(record.values):
        return None
    if record.segments[index + 3] != record.segments[index]:
        return None
    # the error flag of the three bytes after the COM plays no part, so an invalid
    # code (0x00) in lane 0's lane number still makes a TS1 or TS2
    following = [(record.values[i], record.controls[i]) for i in range(index + 1, index + 4)]
    if all(byte == (SKP, True) for byte in following):
        return "SKIP"
    if following[0] == (lane, False):
        if following[1:] == [(TS1_FILL, False)] * 2:
            return "TS1"
        if following[1:] == [(TS2_FILL, False)] * 2:
            return "TS2"
    return "UNKNOWN"


def _is_start(record, index):
    return record.controls[index] and record.values[index] == COM and not record.errors[index]


def _is_delimiter(record, index):
    return record.controls[index] and record.values[index] in DELIMITERS and not record.errors[index]


BANK_B_INDEX = {"TS1": cnt.TS1, "TS2": cnt.TS2, "SKIP": cnt.SKIP, "UNKNOWN": cnt.UNKNOWN_ORDERED_SET}


def _ending(record, segment):
    return record.events[segment][1] if segment < len(record.events) else None


def _recorded(record, index):
    """Cycle in which the set at this COM is classified (the write of the next
    word), or None when a lock change comes first."""
    following = WORD_BYTES * (index // WORD_BYTES + 1)
    if following < len(record.values) and record.segments[following] == record.segments[index]:
        return record.stamps[following]
    if following < len(record.values) and _ending(record, record.segments[index]) not in FORGETTING:
        return record.stamps[following]
    return None


def count_ordered_sets(records, counters):
    """Counts every ordered set on the write side; returns each lane's starts."""
    starts = []
    for lane, record in enumerate(records):
        lane_starts = []
        last = None
        flagged = None
        segment = 0
        # first byte written since the lane's last lock change
        since = 0
        for index in range(len(record.values)):
            while segment < record.segments[index]:
                if _ending(record, segment) in FORGETTING:
                    last = None
                    flagged = None
                    since = index
                segment += 1
            if _is_start(record, index) and _recorded(record, index) is not None:
                kind = _classify(record, lane, index)
                if kind is not None:
                    counters.add(4 + lane, BANK_B_INDEX[kind])
                    start = False
                    if kind != "UNKNOWN":
                        length = SET_LENGTH[kind]
                        own_kind = last is not None and last[0] in (kind, "UNKNOWN") and index - last[1] <= length
                        damaged = flagged is not None and index - flagged <= length
                        run_before = (index > since and
                                      (record.values[index - 1], record.controls[index - 1]) == RUN_END[kind])
                        start = not own_kind and not damaged and index > since and not run_before
                    last = (kind, index)
                    if start:
                        expiry = WORD_BYTES * (index // WORD_BYTES + USABLE_WORDS)
                        until = record.stamps[expiry] if expiry < len(record.values) else float("inf")
                        lane_starts.append(Start(kind, index, _recorded(record, index), until))
            if record.errors[index]:
                flagged = index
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
        drops = [(cycle, kind) for record in records for cycle, kind in record.events]
        drops += [(cycle, "encoding") for cycle in resets]
        self.drops = sorted(drops)

    def _next_drop(self, after):
        for cycle, kind in self.drops:
            if cycle > after:
                return cycle, kind
        return None, None

    def _group(self, after):
        """The first alignment after a clear of every lane's starts in cycle `after`:
        (COM positions, cycle, kind, cycles before the first held start expires),
        or None. While unaligned a lane's lock change clears its own starts, and a
        dropped 64b/66b block or an encoding change clears every lane's."""
        timeline = []
        for lane in range(4):
            for start in self.starts[lane]:
                if start.recorded > after:
                    timeline.append((start.recorded, 0, start.index, lane, start))
            for cycle, kind in self.records[lane].events:
                if cycle > after:
                    timeline.append((cycle, 1, 0, lane if kind in ("lock", "loss") else None, None))
        timeline.sort(key=lambda item: item[:3])

        latest = [dict() for _ in range(4)]
        arrived = False
        for position, (cycle, _, _, lane, start) in enumerate(timeline):
            if start is not None:
                latest[lane][start.kind] = start
                arrived = True
            else:
                # a start recorded in the cycle of a clear is cleared with it
                for cleared in range(4) if lane is None else (lane,):
                    latest[cleared] = {}
            if position + 1 < len(timeline) and timeline[position + 1][0] == cycle:
                continue
            if arrived:
                for kind in KINDS:
                    held = [latest[lane].get(kind) for lane in range(4)]
                    if all(start is not None and cycle < start.until for start in held):
                        margin = min(start.until for start in held) - cycle
                        return [start.index for start in held], cycle, kind, margin
            arrived = False
        return None

    def run(self):
        search_from = -1
        doubt = 0
        while True:
            found = self._group(search_from)
            if doubt:
                self._check_restart(search_from, found, doubt)
            doubt = 0
            if found is None:
                return
            positions, align_time, _, margin = found

            self.counters.port(cnt.ALIGNMENT_GAINED)
            self.alignments.append(align_time)
            # sets from before the latest lock change cannot have been paired
            locks = [cycle for record in self.records for cycle, kind in record.events
                     if kind in ("lock", "loss") and cycle <= align_time]
            self._check_alignment(positions, max([search_from] + locks), margin < ALIGNMENT_MARGIN)
            drop_cycle, drop_kind = self._next_drop(align_time)
            stopped = self._read(positions, drop_cycle)
            if stopped is not None:
                self.parser.abort()
                self.counters.port(cnt.ALIGNMENT_LOST)
                # the set's own starts are recorded with the next word, before the design reads the set
                search_from = stopped + 1
                doubt = OUT_OF_STEP_DOUBT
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
                return max(self.records[lane].stamps[positions[lane] + base + offset] for lane in range(4))
        return None

    def _check_restart(self, after, found, doubt):
        """The starts that the design clears at a drop must not change the next alignment."""
        for shifted in range(after + 1, after + doubt + 1):
            other = self._group(shifted)
            if (other is None) != (found is None) or (other is not None and other[0] != found[0]):
                self.hazards.append("alignment after the drop in cycle %d depends on when the starts are cleared"
                                    % after)
                return

    def _check_drop(self, drop_cycle):
        for lane, record in enumerate(self.records):
            for index, stamp in enumerate(record.stamps):
                if abs(stamp - drop_cycle) <= HAZARD_CYCLES and _is_delimiter(record, index):
                    self.hazards.append("lane %d: delimiter in cycle %d, %d cycles from a drop"
                                        % (lane, stamp, stamp - drop_cycle))

    def _check_alignment(self, positions, search_from, marginal):
        """No packet may lie between the previous ordered set and the aligned one,
        so that aligning one ordered set earlier parses the same bytes. When a held
        start is about to expire, the same holds up to the next set, for an
        alignment one set later."""
        for lane, record in enumerate(self.records):
            end = positions[lane] + 1
            if marginal:
                lane_starts = [start.index for start in self.starts[lane]]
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
