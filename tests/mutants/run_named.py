#!/usr/bin/env python3
"""Named RTL mutants, each of which its bench run must catch."""
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "inside"))

from run_inside import kit_models

KEYS = {"name", "file", "old", "new", "run", "shows"}
RUN_SECONDS = 600


def fail(message):
    print(f"NAMED MUTANTS FAIL: {message}")
    sys.exit(1)


def read_mutants(path):
    with open(path, "rb") as handle:
        mutants = tomllib.load(handle).get("mutant", [])
    if not mutants:
        fail(f"no mutant in {path}")
    for mutant in mutants:
        if set(mutant) != KEYS:
            fail(f"{mutant.get('name', '?')}: keys {sorted(mutant)}, expected {sorted(KEYS)}")
        if not mutant["file"].startswith("rtl/"):
            fail(f"{mutant['name']}: {mutant['file']} is not in rtl/")
    return mutants


def make_copy(folder, mutant):
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree("rtl", os.path.join(folder, "rtl"))
    if mutant is None:
        return

    path = os.path.join(folder, mutant["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    hits = [index for index, line in enumerate(lines) if line.strip() == mutant["old"]]
    if len(hits) != 1:
        fail(f"{mutant['name']}: {len(hits)} lines of {mutant['file']} read {mutant['old']!r}, expected 1")
    line = lines[hits[0]]
    lines[hits[0]] = line[:len(line) - len(line.lstrip())] + mutant["new"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def build(folder, design, jobs):
    bench = design["bench"]
    rtl = [os.path.join(folder, "rtl", os.path.basename(path)) for path in design["files"]]
    sources = kit_models() + ["tests/inside/cells.sv"] + rtl + bench["files"]
    for path in sources:
        if not os.path.isfile(path):
            return f"missing source {path}"

    # Same warnings and X handling as the sign-off's bench, at -O0 to build fast
    obj = os.path.join(folder, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique", "--build-jobs", str(jobs),
               "--output-split", "20000", "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--Mdir", obj, "--top-module", bench["top"], "-o", "bench"]
    command += [f"-I{path}" for path in bench.get("inc", [])] + [f"-I{folder}/rtl"] + sources
    with open(os.path.join(folder, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return f"Verilator build failed, see {folder}/build.log"
    return None


def run(folder, plusargs, period):
    command = [os.path.join(folder, "obj", "bench"), "+verilator+seed+1"] + shlex.split(plusargs)
    command.append(f"+period_ns={period}")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = f"time-out after {RUN_SECONDS} s\n"
        result = None
    name = re.sub(r"[^A-Za-z0-9=_]+", ",", plusargs.replace("+", "").strip()).strip(",")
    with open(os.path.join(folder, f"{name}.log"), "w") as handle:
        handle.write(output)

    # A hang counts as caught, as in the sign-off's mutants. A run that ends
    # without either verdict proves nothing about the mutant.
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    caught = [line for line in lines if line.startswith("BENCH FAIL") or "Assertion failed" in line]
    if result is None:
        return "caught", lines[0]
    if caught:
        return "caught", caught[0]
    if "BENCH PASS" in lines and result.returncode == 0:
        return "passed", "BENCH PASS"
    return "no verdict", lines[-1] if lines else "no output"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", default="tests/mutants/named.toml")
    parser.add_argument("--build", default="build/named_mutants")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    design = json.load(open("design.json"))
    period = design["clocks"][0]["period_ns"]
    mutants = read_mutants(args.list)

    # The RTL itself and one copy per mutant
    copies = [("rtl", None)] + [(mutant["name"], mutant) for mutant in mutants]
    for name, mutant in copies:
        make_copy(os.path.join(args.build, name), mutant)

    start = time.time()
    workers = min(len(copies), args.jobs)
    with ThreadPoolExecutor(max_workers=workers) as pool:
        errors = list(pool.map(lambda copy: build(os.path.join(args.build, copy[0]), design,
                                                  max(1, args.jobs // workers)), copies))
    for (name, _), error in zip(copies, errors):
        if error:
            fail(f"{name}: {error}")
    print(f"built {len(copies)} benches in {time.time() - start:.0f} s")

    # Each named run on the RTL, then every mutant on its run
    runs = sorted({mutant["run"] for mutant in mutants})
    jobs = [("rtl", plusargs) for plusargs in runs] + [(mutant["name"], mutant["run"]) for mutant in mutants]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        verdicts = list(pool.map(lambda job: run(os.path.join(args.build, job[0]), job[1], period), jobs))
    clean = [verdicts[runs.index(mutant["run"])] for mutant in mutants]
    mutated = verdicts[len(runs):]

    failed = 0
    for mutant, (clean_verdict, clean_note), (verdict, note) in zip(mutants, clean, mutated):
        print(f"{mutant['name']} ({mutant['file']}, {mutant['run']}): rtl {clean_verdict}, mutant {verdict}: {note}")
        if clean_verdict != "passed":
            print(f"  the run does not pass on rtl/: {clean_note}")
            failed += 1
        elif verdict != "caught":
            print(f"  not caught: {mutant['shows']}")
            failed += 1
    if failed:
        fail(f"{failed} of {len(mutants)} mutants not shown to be caught")
    print(f"NAMED MUTANTS PASS: {len(mutants)} caught")


if __name__ == "__main__":
    main()
