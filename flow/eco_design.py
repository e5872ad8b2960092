#!/usr/bin/env python3
"""Write the design description of an ECO level, whose sources are a patched copy of the project's."""

import argparse
import json
import sys


def prefixed(paths, root):
    return [f"{root}/{path}" for path in paths]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the patched copy's design.json")
    parser.add_argument("--root", required=True, help="the copy's folder, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Sources, bench, data, spec and model are read from the copy
    design["files"] = prefixed(design["files"], args.root)
    design["inc"] = prefixed(design["inc"], args.root)
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = prefixed(bench[key], args.root)
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = f"{args.root}/{design[key]}"

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
