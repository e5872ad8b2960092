"""Scheduled offsets on the flow's extraction against sign-off's, group by group

    python3 flow/trim_correlation.py TRIM_LOG CLOCK_SS_LOG CLOCK_FF_LOG

TRIM_LOG is the clock trim stage's log (flow/clock_trim.tcl), whose 'after' lines give each group's mean
offset on the flow's OpenRCX extraction of the trimmed database. CLOCK_SS_LOG and CLOCK_FF_LOG are the
clock report's logs (flow/clock_report.tcl, run by make targets) on the final database with the
parasitics that sign-off extracted. Prints, for each result group and register file and each corner, the
two means and sign-off's minus the flow's, then the largest difference. Exit status 1 when a log is
missing, a line can't be parsed, or a group is in one log and not the other.
"""

import re
import sys

NUMBER = r"([+-]?\d+\.\d)"


def trim_means(path):
    means = {}
    name = None
    with open(path) as handle:
        for line in handle:
            before = re.match(r"^TRIM (\S+)\s+before SS ", line)
            if before:
                name = before.group(1).replace("\\", "")
                continue
            after = re.match(rf"^TRIM\s+after  SS {NUMBER}\.\.{NUMBER} \(mean {NUMBER}\), "
                             rf"FF {NUMBER}\.\.{NUMBER} \(mean {NUMBER}\)", line)
            if after:
                if name is None:
                    raise SystemExit(f"trim_correlation: 'after' line without a group in {path}")
                means[name] = {"SS": float(after.group(3)), "FF": float(after.group(6))}
                name = None
            elif re.match(r"^TRIM\s+after ", line):
                raise SystemExit(f"trim_correlation: unparsed line in {path}: {line.strip()}")
    if not means:
        raise SystemExit(f"trim_correlation: no group in {path}")
    return means


def report_means(path):
    means = {}
    pins = {}
    with open(path) as handle:
        for line in handle:
            result = re.match(rf"^(PASS|FAIL) (\S+)\.rd_data, \d+ \(mean {NUMBER}, spread", line)
            if result:
                means[result.group(2).replace("\\", "") + ".rd_data"] = float(result.group(3))
                continue
            pin = re.match(rf"^(PASS|FAIL) (\S+)/(rclk|wclk)(, unscheduled)?\s+{NUMBER}\s", line)
            if pin:
                pins.setdefault(pin.group(2).replace("\\", ""), []).append(float(pin.group(5)))
    for name, values in pins.items():
        means[name] = sum(values) / len(values)
    if not means:
        raise SystemExit(f"trim_correlation: no group in {path}")
    return means


def main(argv):
    if len(argv) != 4:
        raise SystemExit(__doc__)
    try:
        flow = trim_means(argv[1])
        signoff = {"SS": report_means(argv[2]), "FF": report_means(argv[3])}
    except OSError as error:
        raise SystemExit(f"trim_correlation: {error}")
    for corner in ("SS", "FF"):
        if set(signoff[corner]) != set(flow):
            missing = sorted(set(signoff[corner]) ^ set(flow))
            raise SystemExit(f"trim_correlation: groups in one log only at {corner}: {', '.join(missing)}")
    worst = 0.0
    print(f"{'group':<52} {'flow SS':>8} {'sign-off SS':>11} {'diff':>6} {'flow FF':>8} {'sign-off FF':>11} {'diff':>6}")
    for name in sorted(flow):
        row = [f"{name:<52}"]
        for corner in ("SS", "FF"):
            difference = signoff[corner][name] - flow[name][corner]
            worst = max(worst, abs(difference))
            row += [f"{flow[name][corner]:>+8.1f}", f"{signoff[corner][name]:>+11.1f}", f"{difference:>+6.1f}"]
        print(" ".join(row))
    print(f"largest difference between the two extractions: {worst:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
