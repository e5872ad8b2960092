"""The receive side from pcs_valid and pcs_data to counters and peer_out."""

from . import aligner
from . import counters as cnt
from . import credit
from . import deskew
from . import parser
from .transmit import ENCODING_8B10B

PEER_IN_LATENCY = 1
# the peer reports are also replayed this many cycles earlier and later, to
# find results that depend on the pipeline latency
PEER_SLACK = 40


class Result:
    def __init__(self, counters, reports, hazards, alignments, words, backlog, peer_queue):
        self.counters = counters
        # (line, bank, index, increment) of every update, when the run kept a trace
        self.trace = counters.trace
        self.reports = reports
        self.hazards = hazards
        self.alignments = alignments
        self.words = words
        self.backlog = backlog
        self.peer_queue = peer_queue


def _lanes(encoding, counters, records):
    kind = aligner.Align8b10b if encoding == ENCODING_8B10B else aligner.Align64b66b
    aligners = [kind(lane, counters, records[lane]) for lane in range(4)]
    buffers = [aligner.WordBuffer(lane, counters, records[lane]) for lane in range(4)]
    return aligners, buffers


def receive(stimulus, counters):
    """Runs the lane aligners cycle by cycle; returns the lane records and reset cycles."""
    records = [aligner.LaneRecord() for _ in range(4)]
    encoding = stimulus.initial_encoding
    # CONFIG is written after reset, so a 64b/66b run starts with one change
    if encoding != ENCODING_8B10B:
        counters.port(cnt.ENCODING_CHANGE)
    aligners, buffers = _lanes(encoding, counters, records)
    resets = []
    backlog = [0] * 4

    for cycle in range(len(stimulus)):
        new_encoding = stimulus.encoding_changes.get(cycle, encoding)
        if new_encoding != encoding:
            encoding = new_encoding
            counters.port(cnt.ENCODING_CHANGE)
            for record in records:
                record.event(cycle, "encoding")
            aligners, buffers = _lanes(encoding, counters, records)
            resets.append(cycle)

        valid = stimulus.valid[cycle]
        dropped = False
        for lane in range(4):
            word = stimulus.words[cycle][lane] if valid >> lane & 1 else None
            if encoding == ENCODING_8B10B:
                if word is not None:
                    aligners[lane].push(word, cycle)
            else:
                words = aligners[lane].push(word, cycle) if word is not None else []
                dropped |= buffers[lane].cycle(words, cycle)
                backlog[lane] = max(backlog[lane], len(buffers[lane].words))

        # one count per cycle, however many lanes dropped a block
        if dropped:
            counters.port(cnt.OVERFLOW_CYCLE)
    return records, resets, backlog


def settle_credit(events, lines, stimulus, resets, counters, data_vls, peer_shift):
    """lines give the first stimulus line of each parser event, for the counters' trace."""
    state = credit.Credit(counters, data_vls)
    timeline = []
    for order, event in enumerate(events):
        timeline.append((event[0], 1, order, event))
    for cycle, report in enumerate(stimulus.peer):
        if report is not None:
            timeline.append((cycle + PEER_IN_LATENCY + peer_shift, 1, len(events) + cycle, ("peer",) + report))
    for cycle in resets:
        timeline.append((cycle, 0, 0, ("reset",)))

    for _, _, order, event in sorted(timeline, key=lambda item: item[:3]):
        counters.line = lines[order] if order < len(events) else order - len(events)
        if event[0] == "reset":
            state.reset()
        elif event[0] == "peer":
            state.peer(event[1], event[2])
        elif event[1] == "data":
            state.data_end(event[2], event[3])
        else:
            _, _, vl, op, fctbs, fccl = event
            state.flow_control(vl, op, fctbs, fccl, event[0])
    return credit.peer_queue(state.reports, counters)


def run(stimulus, data_vls=cnt.DATA_VLS, trace=False):
    counters = cnt.Counters()
    if trace:
        counters.trace = []
    records, resets, backlog = receive(stimulus, counters)
    packet_parser = parser.Parser(counters, data_vls)
    aligned = deskew.Deskew(records, counters, packet_parser, resets)
    aligned.run()

    hazards = [hazard for record in records for hazard in record.hazards] + aligned.hazards
    baseline = None
    for shift in (0, -PEER_SLACK, PEER_SLACK):
        trial = counters.copy()
        reports, largest = settle_credit(packet_parser.events, packet_parser.lines, stimulus, resets, trial,
                                         data_vls, shift)
        if baseline is None:
            baseline = (trial, reports, largest)
        elif trial.values != baseline[0].values or reports != baseline[1]:
            hazards.append("credit result changes with the peer report shifted by %+d cycles" % shift)
    return Result(baseline[0], baseline[1], hazards, aligned.alignments, packet_parser.words, backlog,
                  baseline[2])
