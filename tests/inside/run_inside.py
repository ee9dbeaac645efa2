#!/usr/bin/env python3
"""Sign-off bench runs with the checkers that look inside the design."""
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

# The sign-off bench stays at the pins. These checkers bind into the RTL, so
# they run in a build of their own, on the same runs and SRAM models.
CHECKERS = ["tb/engine_check.sv", "tb/clock_check.sv", "tb/lane_check.sv"]


def kit_models():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    return [
        os.path.join(flow, "platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_2P_512x32_c2_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
    ]


def fail(message):
    print(f"INSIDE FAIL: {message}")
    sys.exit(1)


def run_one(binary, plusargs, period, log_dir):
    name = re.sub(r"[^A-Za-z0-9=_]+", ",", plusargs.replace("+", "").strip()).strip(",")
    log = os.path.join(log_dir, f"{name}.log")
    command = [binary] + shlex.split(plusargs) + [f"+period_ns={period}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = "time-out after 600 s\n"
        result = None
    with open(log, "w") as handle:
        handle.write(output)
    # The checkers report from final blocks, after the bench's own last line,
    # so each run must show one summary per lane engine, one per lane
    # expander and one of the clocks.
    lines = [line for line in output.splitlines() if line.strip()]
    bad = [line for line in lines if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line]
    engines = [line for line in lines if line.startswith("engine check, lane ")]
    expanders = [line for line in lines if line.startswith("lane check, lane ")]
    rasters = [line for line in lines if line.startswith("raster check, lane ")]
    clocks = [line for line in lines if line.startswith("clock_check: ")]
    if result is None or result.returncode != 0 or bad:
        reason = bad[0] if bad else (lines[-1] if lines else "no output")
        return name, False, reason
    if "BENCH PASS" not in lines:
        return name, False, "no BENCH PASS line"
    if len(engines) != 4 or len(expanders) != 4 or len(rasters) != 4 or len(clocks) != 1:
        return name, False, (f"{len(engines)} engine, {len(expanders)} lane, {len(rasters)} raster and "
                             f"{len(clocks)} clock checker summaries, expected 4, 4, 4 and 1")
    compared = sum(int(re.search(r": (\d+) vertical and (\d+) pass", line).group(1)) +
                   int(re.search(r": (\d+) vertical and (\d+) pass", line).group(2)) for line in engines)
    reads = sum(int(re.search(r": (\d+) reads of", line).group(1)) for line in rasters)
    return name, True, f"{compared} flag compares in 4 engines, {reads} raster reads checked, clock checker ran"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/inside")
    parser.add_argument("--rtl-dir", default=None, help="take the RTL files from this folder")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    design = json.load(open("design.json"))
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    rtl = design["files"]
    if args.rtl_dir:
        rtl = [os.path.join(args.rtl_dir, os.path.basename(path)) for path in rtl]
    sources = kit_models() + ["tests/inside/cells.sv"] + rtl + [path for path in bench["files"] if path not in CHECKERS] + CHECKERS
    for path in sources:
        if not os.path.isfile(path):
            fail(f"missing source {path}")

    os.makedirs(args.build, exist_ok=True)
    obj = os.path.join(args.build, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique", "--build-jobs", str(args.jobs),
               "--output-split", "20000", "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--Mdir", obj, "--top-module", bench["top"], "-o", "bench"]
    command += [f"-I{path}" for path in bench.get("inc", [])] + ["-Irtl"] + sources
    start = time.time()
    with open(os.path.join(args.build, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"Verilator build failed, see {args.build}/build.log")
    print(f"built in {time.time() - start:.0f} s")

    binary = os.path.join(obj, "bench")
    log_dir = os.path.join(args.build, "runs")
    os.makedirs(log_dir, exist_ok=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda plusargs: run_one(binary, plusargs, period, log_dir), bench["plusargs"]))

    failed = 0
    for name, passed, note in results:
        print(f"{'pass' if passed else 'FAIL'}  {name}: {note}")
        failed += not passed
    if len(results) != len(bench["plusargs"]) or not results:
        fail("not every run was started")
    if failed:
        fail(f"{failed} of {len(results)} runs")
    print(f"INSIDE PASS: {len(results)} runs with {len(CHECKERS)} checkers")


if __name__ == "__main__":
    main()
