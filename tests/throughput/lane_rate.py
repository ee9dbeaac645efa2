#!/usr/bin/env python3
"""Press rate with three and four lanes on lines of 2,048 changes."""

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "inside"))

import chip
import gen_cases
from run_inside import kit_models
from t6 import WIDTH

PERIOD_NS = 8.47


# Case lines
# Line A changes at every pixel (2,048 changes) and line B at every pixel
# but the first (2,047). Coded against each other every change is VL1 or
# VR1, 3 bits per change, and A against A is V0, 1 bit per change. The
# first line of a band is coded against white in horizontal mode.

LINE_A = tuple(range(WIDTH))
LINE_B = tuple(range(1, WIDTH))


# The alignment gives each plane's first line, A (0) or B (1), in the order
# C, M, Y, K. Planes alternate A and B from there, so with bands of an even
# number of lines a plane starts every band on the same line.
DEFAULT_ALIGNMENT = "0101"


def plane_lines(plane, cyan_v0, count, alignment=DEFAULT_ALIGNMENT):
    if plane == 0 and cyan_v0:
        return [LINE_A] * count
    return [(LINE_A, LINE_B)[(int(alignment[plane]) + index) % 2] for index in range(count)]


def rate_case(name, cyan_v0, lanes, bands, band_lines, alignment=DEFAULT_ALIGNMENT):
    made = []
    for plane in range(chip.PLANES):
        lines = plane_lines(plane, cyan_v0, bands * band_lines, alignment)
        for number in range(bands):
            made.append(gen_cases.good_band(plane, number, lines[number * band_lines:(number + 1) * band_lines]))
    return gen_cases.Case(name, made, lanes=lanes)


# Bench build
# The top's LANES is a local parameter, so each lane count builds from a
# copy of the RTL with that line changed.

def build(rtl_dir, lanes, folder, jobs):
    rtl_copy = folder / "rtl"
    if rtl_copy.exists():
        shutil.rmtree(rtl_copy)
    shutil.copytree(rtl_dir, rtl_copy)
    top = rtl_copy / "goldenrod_mmr.sv"
    text, count = re.subn(r"localparam int LANES = \d+;", f"localparam int LANES = {lanes};", top.read_text())
    if count != 1:
        raise RuntimeError("no LANES line in goldenrod_mmr.sv")
    top.write_text(text)

    design = json.load(open(ROOT / "design.json"))
    bench = design["bench"]
    sources = kit_models() + [str(ROOT / "tests/inside/cells.sv")]
    sources += [str(rtl_copy / os.path.basename(path)) for path in design["files"]]
    sources += [str(ROOT / path) for path in bench["files"]] + [str(ROOT / "tests/throughput/rate_monitor.sv")]
    obj = folder / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", f"-DRATE_LANES={lanes}",
               "--x-initial", "unique", "--x-assign", "unique", "--build-jobs", str(jobs),
               "--output-split", "20000", "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--Mdir", str(obj), "--top-module", bench["top"], "-o", "bench"]
    command += [f"-I{ROOT / path}" for path in bench.get("inc", [])] + [f"-I{rtl_copy}"] + sources
    start = time.time()
    with open(folder / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise RuntimeError(f"Verilator build failed, see {folder}/build.log")
    print(f"{lanes} lanes: bench built in {time.time() - start:.0f} s", flush=True)
    return obj / "bench"


# One run
# Besides the bench's own figure, we count each plane from its fourth line
# header to its last, which leaves out the start, and give the slowest.

def plane_rate(times):
    if len(times) < 5:
        return 0
    return round((len(times) - 4) / ((times[-1] - times[3]) * 1e-9))


def run(binary, work, name):
    command = [str(binary), "+test=workload", f"+case={name}", f"+period_ns={PERIOD_NS}"]
    result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=3600)
    output = result.stdout + result.stderr
    (work / f"{name}.log").write_text(output)

    headers = {plane: [] for plane in range(chip.PLANES)}
    for plane, stamp in re.findall(r"rate header plane (\d) at ([\d.]+)", output):
        headers[int(plane)].append(float(stamp))
    figure = re.search(r"FIGURE press_lines_per_s (\d+)", output)
    counts = re.search(r"rate counts: (\d+) cycles, (\d+) head waits, (\d+) lane cycles with a band, (\d+) of them dry",
                       output)
    passed = result.returncode == 0 and "BENCH PASS" in output and figure is not None and counts is not None

    slowest = min(plane_rate(times) for times in headers.values())
    cycles, waits, lane_cycles, dry = (int(value) for value in counts.groups()) if counts else (1, 0, 1, 0)
    return {
        "passed": passed,
        "figure": int(figure.group(1)) if figure else 0,
        "slowest": slowest,
        "head_wait": 100.0 * waits / cycles,
        "dry": 100.0 * dry / lane_cycles,
        "failure": next((line for line in output.splitlines() if "BENCH FAIL" in line or "%Error" in line), ""),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, nargs="+", default=[3, 4])
    parser.add_argument("--rtl-dir", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "lane_rate")
    parser.add_argument("--bands", type=int, default=12, help="bands a plane")
    parser.add_argument("--band-lines", type=int, default=8, help="lines a band")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="run the benches already built under --build")
    parser.add_argument("--alignments", nargs="+", default=[DEFAULT_ALIGNMENT],
                        help="first line of C, M, Y and K, A as 0 and B as 1, such as 0000; 'all' for every one")
    arguments = parser.parse_args()
    alignments = arguments.alignments
    if alignments == ["all"]:
        alignments = [f"{value:04b}" for value in range(16)]
    for alignment in alignments:
        if not re.fullmatch(r"[01]{4}", alignment):
            parser.error(f"alignment {alignment!r} is not four digits of 0 and 1")

    # Cases hold up to 170,000 link words, so the generator's cap is lifted
    # for this run. They are written below the build folder only.
    gen_cases.LINK_WORD_LIMIT = 1 << 20
    work = arguments.build.resolve()
    cases = work / "tests" / "cases"
    cases.mkdir(parents=True, exist_ok=True)
    names = {}
    for lanes in arguments.lanes:
        for alignment in alignments:
            for kind, cyan_v0 in (("dense", False), ("cyan_v0", True)):
                # Plane C at 1 bit per change repeats line A, so its first
                # line is A in every alignment.
                if cyan_v0 and alignment[0] != "0":
                    continue
                name = f"{kind}_{arguments.bands}x{arguments.band_lines}_{lanes}"
                if alignment != DEFAULT_ALIGNMENT:
                    name += f"_{alignment}"
                case = rate_case(name, cyan_v0, lanes, arguments.bands, arguments.band_lines, alignment)
                case.write(cases)
                names.setdefault(lanes, []).append((kind, alignment, case.name))
                print(f"{case.name}: {len(case.words)} link words, {len(case.output_lines)} lines", flush=True)

    if arguments.reuse:
        binaries = {lanes: work / f"lanes{lanes}" / "obj" / "bench" for lanes in arguments.lanes}
    else:
        share = max(1, arguments.jobs // len(arguments.lanes))
        with ThreadPoolExecutor(max_workers=len(arguments.lanes)) as pool:
            built = pool.map(lambda lanes: build(arguments.rtl_dir.resolve(), lanes, work / f"lanes{lanes}", share),
                             arguments.lanes)
            binaries = dict(zip(arguments.lanes, built))

    jobs = [(lanes, kind, alignment, name) for lanes in arguments.lanes for kind, alignment, name in names[lanes]]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda job: run(binaries[job[0]], work, job[3]), jobs))

    print("lanes  workload  alignment  bench figure  slowest plane  head waits  lanes dry  result")
    failed = 0
    for (lanes, kind, alignment, name), result in zip(jobs, results):
        print(f"{lanes:5d}  {kind:8s}  {alignment:9s}  {result['figure']:12d}  {result['slowest']:13d}  "
              f"{result['head_wait']:9.1f}%  {result['dry']:8.1f}%  {'pass' if result['passed'] else 'FAIL'}")
        if not result["passed"]:
            failed += 1
            print(f"    {result['failure']}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
