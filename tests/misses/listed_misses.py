#!/usr/bin/env python3
"""Runs a listed miss of the top-level testbench and checks that it still fails as listed."""

import argparse
import json
import os
import pathlib
import re
import signal
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
BUILD_SECONDS = 600

SPACING = re.compile(r"BENCH FAIL [\d.]+ ns: plane \d+ line \d+: \d+ cycles after the previous header, "
                     r"bound \d+, limit \d+")
SUMMARY = re.compile(r"BENCH FAIL \w+: (\d+) errors")


def give_up(name, message, log=None):
    print(f"listed miss {name}: FAIL, {message}")
    if log is not None:
        print(f"see {log}")
    sys.exit(1)


def run(command, seconds, log):
    # A new session, so that a time-out also stops the compiler jobs below
    # Verilator.
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def defines(entries):
    if isinstance(entries, dict):
        entries = [name if value is None else f"{name}={value}" for name, value in entries.items()]
    return [f"-D{entry}" for entry in entries or []]


def kit_models(design):
    # Kit views of the cells and SRAMs that the RTL instantiates
    files = [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
             KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
             KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v",
             KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
             KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    files += [KIT / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in design["macros"]]
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plusargs", default="+test=lines +case=dense_jumps")
    parser.add_argument("--build", default="build/miss")
    args = parser.parse_args()

    plusargs = args.plusargs.split()
    case = next((arg.split("=", 1)[1] for arg in plusargs if arg.startswith("+case=")), None)
    name = case or args.plusargs
    build = ROOT / args.build / "bench"
    build.mkdir(parents=True, exist_ok=True)

    # Bench as design.json gives it
    try:
        design = json.loads((ROOT / "design.json").read_text())
        bench = design["bench"]
        sources = kit_models(design) + design["files"] + bench["files"]
        includes = design["inc"] + bench["inc"]
        period = design["clocks"][0]["period_ns"]
        seconds = bench["seconds"]
        timescale = bench.get("timescale", "1ns/1ps")
        data = bench["data"]
        macro_defines = defines(design.get("defines")) + defines(bench.get("defines"))
    except (OSError, ValueError, KeyError, IndexError) as error:
        give_up(name, f"design.json cannot be read ({error!r})")
    missing = [str(path) for path in sources if not (ROOT / path).is_file()]
    if missing:
        give_up(name, f"missing sources: {' '.join(missing)}")
    if case is not None and not any((ROOT / folder / case).is_dir() for folder in data):
        give_up(name, f"case {case} is in none of {' '.join(data)}")

    # Build
    # The kit's pad views declare the pad pin inout, and the top drives them
    # from its input ports, which Verilator reports as an error that only
    # lints. FUNCTIONAL selects the SRAM views without timing checks.
    command = ["verilator", "--binary", "--timing", "-j", "4",
               "--timescale", timescale, "--top-module", bench["top"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN", "-Wno-SPECIFYIGN",
               "-DFUNCTIONAL", *macro_defines, *[f"-I{folder}" for folder in includes],
               "--output-split", "20000", "--output-split-cfuncs", "2000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--Mdir", str(build / "obj"), "-o", "bench",
               *[str(path) for path in sources]]
    build_log = build / "build.log"
    status = run(command, BUILD_SECONDS, build_log)
    if status is None:
        give_up(name, f"build still running after {BUILD_SECONDS} s", build_log)
    if status != 0:
        give_up(name, f"build failed with exit status {status}", build_log)

    # Run
    run_log = build / f"run.{name}.log"
    status = run([str(build / "obj" / "bench"), *plusargs, f"+period_ns={period}"], seconds, run_log)
    if status is None:
        give_up(name, f"run still running after {seconds} s", run_log)
    lines = [line.rstrip("\n") for line in run_log.read_text(errors="replace").splitlines()]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    spacing = [line for line in failures if SPACING.fullmatch(line)]
    summaries = [SUMMARY.fullmatch(line) for line in failures if SUMMARY.fullmatch(line)]
    other = [line for line in failures if not SPACING.fullmatch(line) and not SUMMARY.fullmatch(line)]
    errors = [line for line in lines if re.search(r"%Error|%Fatal|Assertion failed", line)]
    result = [line for line in lines if line.startswith("BENCH ")]

    # Verdict
    if status == 0 and not failures and not errors and result[-1:] == ["BENCH PASS"]:
        print(f"listed miss {name} now passes: move it into the bench")
        sys.exit(1)
    listed = (status == 0 and spacing and not other and not errors and len(summaries) == 1
              and int(summaries[0].group(1)) == len(spacing) and "BENCH PASS" not in result)
    if not listed:
        for line in failures + errors:
            print(line)
        give_up(name, f"run ends otherwise than as listed (exit status {status})", run_log)
    print(f"listed miss {name}: still fails as listed")
    for line in failures:
        print(line)


if __name__ == "__main__":
    main()
