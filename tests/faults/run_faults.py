#!/usr/bin/env python3
"""Applies each deliberate fault to a copy of the RTL, bench and cases, builds the bench in Verilator and
plays the runs that the patch names on its '# runs:' line. A fault is caught when one of its runs ends
BENCH FAIL, and the same runs pass on an unpatched copy. The script fails when a fault is not caught, when
the unpatched copy fails, and when a patch does not apply, a build fails, a run crashes or times out, or a
run ends with neither BENCH PASS nor BENCH FAIL."""

import argparse
import concurrent.futures
import glob
import os
import re
import shutil
import signal
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RUN_SECONDS = 300
BUILD_SECONDS = 1800


def runs_of(patch):
    with open(patch) as handle:
        for line in handle:
            found = re.match(r"#\s*runs:\s*(.+)", line)
            if found:
                return found.group(1).split()
    return []


def run(command, cwd, log, seconds):
    """Runs the command in a session of its own, so that a time-out ends its children too."""
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    process = subprocess.Popen(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, env=environment,
                               start_new_session=True)
    try:
        return process.wait(timeout=seconds)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        raise


def try_fault(patch, out, jobs, runs=None):
    """Returns (name, verdict, lines): verdict 'caught', 'missed' or 'error'. Without a patch, the runs are
    played on the RTL as it is."""
    name = os.path.splitext(os.path.basename(patch))[0] if patch else "unpatched"
    lines = []
    if patch:
        runs = runs_of(patch)
    if not runs:
        return name, "error", ["no '# runs:' line in %s" % patch]
    folder = os.path.join(out, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "tests"))
    for part in ("rtl", "tb"):
        shutil.copytree(os.path.join(ROOT, part), os.path.join(folder, part))
    shutil.copytree(os.path.join(ROOT, "tests", "cases"), os.path.join(folder, "tests", "cases"))
    if patch:
        applied = subprocess.run(["git", "apply", os.path.abspath(patch)], cwd=folder, capture_output=True,
                                 text=True)
        if applied.returncode != 0:
            return name, "error", ["patch does not apply: " + applied.stderr.strip()]
    # the kit's sequential cells supply the clock gate, as in the bench's own instructions
    kit_cells = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                             "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
    sources = sorted(glob.glob(os.path.join(folder, "rtl", "models", "*.sv"))) + [kit_cells] \
        + sorted(glob.glob(os.path.join(folder, "rtl", "*.sv"))) + [os.path.join(folder, "tb", "adige_lmon_tb.sv")]
    verilate = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
                "--Mdir", "obj", "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", "adige_lmon_tb",
                "-o", "bench", "--x-initial", "unique", "--x-assign", "unique", "--output-groups", str(jobs),
                "--output-split-cfuncs", "1000", "-Itb", "-Irtl"] + sources
    # unoptimised: the bench's initial process becomes one function of about 13 MB of C++, which gcc takes
    # half an hour or more to compile at -O1, against a minute at -O0 and runs about four times slower
    compile_ = ["make", "-s", "-C", "obj", "-f", "Vbench.mk", "-j", str(jobs), "OPT_FAST=-O0", "OPT_GLOBAL=-O0",
                "OPT_SLOW=-O0", "OBJCACHE="]
    with open(os.path.join(folder, "build.log"), "w") as log:
        for command in (verilate, compile_):
            try:
                returncode = run(command, folder, log, BUILD_SECONDS)
            except subprocess.TimeoutExpired:
                return name, "error", ["build timed out after %d s" % BUILD_SECONDS]
            if returncode != 0:
                return name, "error", ["build failed (%s)" % os.path.join(folder, "build.log")]
    verdict = "missed"
    for test in runs:
        log_path = os.path.join(folder, "run.test=%s.log" % test)
        with open(log_path, "w") as log:
            try:
                returncode = run([os.path.join("obj", "bench"), "+verilator+seed+1", "+test=" + test, "+period_ns=1"],
                                 folder, log, RUN_SECONDS)
            except subprocess.TimeoutExpired:
                return name, "error", lines + ["run %s timed out after %d s" % (test, RUN_SECONDS)]
        with open(log_path) as log:
            text = log.read()
        ends = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
        if len(ends) != 1:
            return name, "error", lines + ["run %s ended without one BENCH line (exit %d)" % (test, returncode)]
        failed = [line for line in text.splitlines() if line.startswith("CHECK ") and "FAIL" in line]
        if ends[0] == "FAIL":
            verdict = "caught"
            lines.append("run %s: BENCH FAIL, %d CHECK lines with FAIL; first: %s"
                         % (test, len(failed), failed[0] if failed else "(none)"))
        else:
            lines.append("run %s: BENCH PASS" % test)
    return name, verdict, lines


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--out", default=os.path.join(ROOT, "build", "faults"))
    arguments.add_argument("--jobs", type=int, default=3, help="compile jobs for each copy")
    arguments.add_argument("--parallel", type=int, default=4, help="copies built side by side")
    arguments.add_argument("patches", nargs="*", help="default: tests/faults/*.patch")
    options = arguments.parse_args()
    patches = options.patches or sorted(glob.glob(os.path.join(ROOT, "tests", "faults", "*.patch")))
    if not patches:
        print("faults: no patch found")
        return 1
    os.makedirs(options.out, exist_ok=True)
    # the same runs on the unpatched RTL must pass, or a failure would say nothing of the faults
    every_run = sorted({test for patch in patches for test in runs_of(patch)})
    with concurrent.futures.ThreadPoolExecutor(options.parallel) as pool:
        baseline = pool.submit(try_fault, None, options.out, options.jobs, every_run)
        results = list(pool.map(lambda patch: try_fault(patch, options.out, options.jobs), patches))
        name, verdict, lines = baseline.result()
    bad = 0
    print("%s: %s" % (name, "passes" if verdict == "missed" else "FAILS" if verdict == "caught" else "ERROR"))
    for line in lines:
        print("  " + line)
    if verdict != "missed":
        bad += 1
    caught = 0
    for name, verdict, lines in results:
        print("%s: %s" % (name, verdict.upper() if verdict != "caught" else verdict))
        for line in lines:
            print("  " + line)
        caught += verdict == "caught"
        bad += verdict != "caught"
    print("faults: %d of %d caught" % (caught, len(results)))
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
