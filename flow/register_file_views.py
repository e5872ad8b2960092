"""Run-time copies of the register files' Liberty views without their power figures.

The kit's fakeregfile views carry placeholder figures (1.345 pJ on each clock edge of either port, about
5.4 mW a macro at 1 GHz whatever its size, and 129 uW of leakage). The specification gives each macro's
power as an estimate instead (0.8 mW for a 32x46, 2.0 mW for a 128x64), which sign-off adds from the
limits, so these copies drop the internal_power groups and the cell leakage. Timing is left as it is.
"""

import argparse
import os
import re
import sys


def strip_power(text):
    kept = []
    position = 0
    for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while end < len(text):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        if depth != 0:
            sys.exit(f"unbalanced internal_power group at offset {match.start()}")
        kept.append(text[position:match.start()])
        position = end + 1
    kept.append(text[position:])
    stripped = "".join(kept)
    stripped, leakage = re.subn(r"\n\s*cell_leakage_power\s*:[^;]*;", "", stripped)
    return stripped, len(kept) - 1, leakage


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("views", nargs="+")
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)
for view in args.views:
    with open(view) as source:
        text = source.read()
    stripped, groups, leakage = strip_power(text)
    if groups == 0 or "internal_power" in stripped:
        sys.exit(f"{view}: expected internal_power groups to remove, found {groups}")
    target = os.path.join(args.out, os.path.basename(view))
    with open(target, "w") as copy:
        copy.write(stripped)
    print(f"{target}: {groups} internal_power groups and {leakage} leakage figures removed")
