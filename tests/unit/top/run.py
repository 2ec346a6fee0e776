#!/usr/bin/env python3
"""Top-level unit test: the testbench at MAIN_TAPS 4, and the AXI reset from chosen power-up states"""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
BUILD = os.path.join(ROOT, "build", "unit", "top")
SUPPORT = [
    "tests/unit/control/kit_cells_stub.sv",
    "tb/models/fakeram7_128x64.sv",
    "tb/models/fakeregfile_64x64.sv",
]

# Runs: name, MAIN_TAPS of the build, bench case, extra plusargs
RUNS = [
    ("main_taps4", 4, "main_taps4", []),
    ("power_up_zeros", 2, "axi_reset", []),
    ("power_up_ones", 2, "axi_reset", ["+verilator+rand+reset+1"]),
    ("power_up_idle_ready", 2, "axi_reset", ["+start=idle_ready"]),
    ("power_up_write_response", 2, "axi_reset", ["+start=write_response"]),
    ("power_up_read_response", 2, "axi_reset", ["+start=read_response"]),
]


def build(main_taps, threads, rtl):
    target = os.path.join(BUILD, "mt%d" % main_taps + ("_changed" if rtl else ""))
    if os.path.exists(target):
        shutil.rmtree(target)
    os.makedirs(target)
    if not shutil.which("verilator"):
        raise SystemExit("FAIL: verilator is not on the path")

    # Take the design's files from design.json, with changed copies where given
    design = json.load(open(os.path.join(ROOT, "design.json")))
    sources = []
    replaced = []
    for name in design["files"]:
        changed = os.path.join(rtl, os.path.basename(name)) if rtl else None
        if changed and os.path.exists(changed):
            sources.append(os.path.abspath(changed))
            replaced.append(name)
        else:
            sources.append(os.path.join(ROOT, name))
    if rtl:
        if not replaced:
            raise SystemExit("FAIL: %s holds no copy of a design file" % rtl)
        print("RTL files taken from %s: %s" % (rtl, ", ".join(replaced)), flush=True)

    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-ENUMVALUE", "--top-module", "top_harness",
               "-DEQ_MAIN_TAPS=%d" % main_taps, "-j", str(threads), "--build-jobs", str(threads),
               "--Mdir", target, "-o", "top_harness"]
    command += [os.path.join(ROOT, name) for name in SUPPORT] + sources
    command += [os.path.join(ROOT, "tb", "aarhus_eq_tb.sv"), os.path.join(HERE, "top_harness.sv")]
    print("building the testbench with MAIN_TAPS=%d" % main_taps, flush=True)
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        print(result.stderr[-3000:])
        raise SystemExit("FAIL: build failed")
    print("  built in %.0f s" % (time.time() - started), flush=True)
    return os.path.join(target, "top_harness")


def run(binary, case, plusargs, log):
    command = [binary, "+test=" + case, "+period_ns=0.941"] + plusargs
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return "time-out after 300 s"
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("BENCH ")]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if failures:
        return failures[0]
    if result.returncode != 0 or not lines or lines[-1] != "BENCH PASS":
        return "no BENCH PASS (exit code %d)" % result.returncode
    return None


def main():
    global BUILD
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--only", nargs="*", help="runs to make")
    parser.add_argument("--build", default=BUILD)
    parser.add_argument("--rtl", help="folder with changed copies of RTL files, which replace those of rtl/")
    args = parser.parse_args()
    BUILD = args.build
    for case in sorted({case for _, _, case, _ in RUNS}):
        if not os.path.exists(os.path.join(ROOT, "tests", "cases", case + ".cmd.hex")):
            raise SystemExit("FAIL: tests/cases/%s.cmd.hex is missing (make cases)" % case)

    binaries = {}
    failures = 0
    for name, main_taps, case, plusargs in RUNS:
        if args.only and name not in args.only:
            continue
        if main_taps not in binaries:
            binaries[main_taps] = build(main_taps, args.threads, args.rtl)
        started = time.time()
        log = os.path.join(os.path.dirname(binaries[main_taps]), name + ".log")
        error = run(binaries[main_taps], case, plusargs, log)
        print("%-26s %s (%.1f s)" % (name, "pass" if error is None else "FAIL", time.time() - started), flush=True)
        if error:
            print("  " + error)
            failures += 1
    if failures:
        print("TOP UNIT TEST FAIL (%d runs failed)" % failures)
        return 1
    print("TOP UNIT TEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
