#!/usr/bin/env python3
"""Writes the testbench's stimulus and expected results to tests/cases/."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lmon import cases  # noqa: E402
from lmon import counters as cnt  # noqa: E402
from lmon import monitor  # noqa: E402

NAMES = {
    (0, 12): "framing errors",
    (0, 13): "bad LPCRC",
    (0, 14): "EBP-ended packets",
    (0, 15): "peer reports dropped",
    (4, 12): "alignment lost",
    (4, 13): "alignment gained",
    (4, 14): "encoding changes",
    (4, 15): "cycles with an overflow",
}
LANE_A = ["code violations", "disparity errors", "locks", "locks lost", "realigns",
          "invalid sync headers", "block errors", "word-buffer blocks dropped"]
LANE_B = ["TS1", "TS2", "SKIP", "unknown ordered sets", "out of step", "FIFO words lost"]
VL_BANKS = {8: "packets", 9: "bytes", 10: "credit blocks", 11: "packets", 12: "bytes"}
KINDS = ["VCRC", "ICRC", "FCTBS", "FCCL"]


def describe(bank, index):
    if (bank, index) in NAMES:
        return NAMES[(bank, index)]
    if bank < 4:
        return "lane %d %s" % (bank, LANE_A[index])
    if bank < 8:
        return "lane %d %s" % (bank - 4, LANE_B[index])
    if bank < 11:
        return "VL index %d %s" % (index, VL_BANKS[bank])
    if bank < 13:
        return "SL %d %s" % (index, VL_BANKS[bank])
    return "VL index %d %s errors" % (index // 4, KINDS[index % 4])


def write(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def cut_lines(trace, length, step):
    """Bank 13's counts of the updates seen before every step-th stimulus line, 64 counters a row."""
    rows = (length + step - 1) // step + 1
    counts = [[0] * cnt.bank_size(cnt.ERROR_BANK) for _ in range(rows)]
    for line, bank, index, increment in trace:
        if bank == cnt.ERROR_BANK and line // step + 1 < rows:
            counts[line // step + 1][index] += increment
    total = [0] * cnt.bank_size(cnt.ERROR_BANK)
    for row in counts:
        for index, increment in enumerate(row):
            total[index] += increment
            if total[index] >> 32:
                raise ValueError("bank 13 index %d passes 32 bits" % index)
            yield "%08X" % total[index]


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--out", default="tests/cases")
    arguments.add_argument("cases", nargs="*", help="cases to write (default: all)")
    options = arguments.parse_args()
    os.makedirs(options.out, exist_ok=True)

    failed = False
    for name in options.cases or cases.CASES:
        stimulus, details = cases.CASES[name]()
        result = monitor.run(stimulus, trace="cut" in details)
        base = os.path.join(options.out, name)
        write(base + ".stim.hex", stimulus.hex_lines())
        write(base + ".expect.hex", result.counters.lines())
        write(base + ".peer.hex", ("%X%03X" % report for report in result.reports))
        write(base + ".peercount.hex", ["%08X" % len(result.reports)])
        if "switch" in details:
            write(base + ".switch.hex", ["%08X" % details["switch"]])
        if "storm" in details:
            window = details["storm"] + (details["cut"],) + details["bursts"] + details.get("runs", ())
            write(base + ".window.hex", ["%08X" % value for value in window])
            # one row more than the stimulus, for the all-zero line that ends the file
            write(base + ".cut.hex", cut_lines(result.trace, len(stimulus) + 1, details["cut"]))
        after = None
        if "after" in details:
            after = monitor.run(stimulus.slice(details["after"]))
            write(base + ".after.hex", ["%08X" % details["after"]])
            write(base + ".after.expect.hex", after.counters.lines())
            write(base + ".after.peer.hex", ("%X%03X" % report for report in after.reports))
            write(base + ".after.peercount.hex", ["%08X" % len(after.reports)])

        peer_in = sum(report is not None for report in stimulus.peer)
        print("%s: %d cycles, %d deskewed words parsed, %d peer_in reports, %d peer_out reports"
              % (name, len(stimulus) + 1, result.words, peer_in, len(result.reports)))
        for key, value in details.items():
            print("  %s: %s" % (key, value))
        print("  alignment gained in cycles %s, largest word-buffer backlog %s, largest peer queue %d"
              % (result.alignments, result.backlog, result.peer_queue))
        for (bank, index), value in result.counters.nonzero().items():
            if bank in (8, 9, 10, 11, 12) and (bank, index) not in NAMES:
                continue
            print("  [%2d][%2d] %-34s %d" % (bank, index, describe(bank, index), value))
        totals = [sum(result.counters.get(bank, index) for index in range(16)) for bank in (8, 9, 10, 11, 12)]
        print("  totals: %d packets, %d bytes, %d credit blocks" % (totals[0], totals[1], totals[2]))
        if after is not None:
            print("  from line %d after a core reset: %d deskewed words parsed, %d peer_out reports, "
                  "alignment gained in cycles %s"
                  % (details["after"], after.words, len(after.reports), after.alignments))
            for (bank, index), value in after.counters.nonzero().items():
                if bank in (8, 9, 10, 11, 12) and (bank, index) not in NAMES:
                    continue
                print("    [%2d][%2d] %-32s %d" % (bank, index, describe(bank, index), value))
        for hazard in result.hazards + (after.hazards if after is not None else []):
            print("  HAZARD %s" % hazard)
            failed = True
    if failed:
        print("some results depend on pipeline timing; the recipes must be changed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
