#!/usr/bin/env python3
"""Line time and header spacing against the number of long jumps at a line's end."""

import argparse
import pathlib
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases
from t6 import WIDTH

DENSE_START = 64
DENSE_CHANGES = 190
LAST_WORD = 63
PERIOD_NS = 8.47
# No header can follow the one before sooner than that line's 129 words on
# the output port, two core_clk cycles each, and the merger adds 6 cycles of
# turnaround between lines
PORT_CYCLES = 258
OUTPUT_TIME = 264


# Case lines
# A jumping line is sent twice after a white line. The first copy is coded in
# horizontal mode, the second in V0 alone, so its jumps reach the expander one
# per cycle and leave it no free port cycle. The dense line after it changes
# at every second pixel from word 2 to the line end.

def jump_line(jumps):
    dense = list(range(DENSE_START, DENSE_START + 2 * DENSE_CHANGES, 2))
    dense_word = dense[-1] // 32
    span = LAST_WORD - dense_word
    words = [dense_word + round((index + 1) * span / jumps) for index in range(jumps)]
    if words[0] < dense_word + 2 or any(later - earlier < 2 for earlier, later in zip(words, words[1:])):
        raise RuntimeError(f"{jumps} jumps do not all skip a word")
    return tuple(dense + [32 * word + 5 for word in words])


def dense_line():
    return tuple(range(DENSE_START, WIDTH, 2))


# Jumps of 64 pixels
# Line A changes at every second pixel up to five pixels before
# 2,047 - 64 jumps and then every 64 pixels to 2,047, and line B is A with
# its dense part one pixel to the right. Lines go A, B, A, so every line after
# the first is coded in vertical mode, one token a change, and each line
# after a jumping line is dense.

def sixty_four_line(jumps, shift):
    start = WIDTH - 1 - 64 * jumps
    if start - 5 < DENSE_START + 2:
        raise RuntimeError(f"{jumps} jumps of 64 pixels leave no dense part")
    dense = list(range(DENSE_START, start - 4, 2))
    if len(dense) % 2:
        dense.pop()
    return tuple([position + shift for position in dense] + [start + 64 * (index + 1) for index in range(jumps)])


def sweep_case(jumps, family):
    if family == "spread":
        lines = [(), jump_line(jumps), jump_line(jumps), dense_line()] * 3
        note = f"dense lines ending in {jumps} long jumps, each followed by a dense line"
    else:
        lines = [sixty_four_line(jumps, 0), sixty_four_line(jumps, 1), sixty_four_line(jumps, 0)] * 4
        note = f"dense lines ending in {jumps} jumps of 64 pixels, in groups A, B, A"
    band = gen_cases.good_band(0, 0, lines, note=note)
    return gen_cases.Case(f"fill_{family}_{jumps:02d}", [band])


def write_case(case, cases):
    case.write(cases)
    bounds = [stats.bound for _, _, stats in case.output_lines]
    (cases / case.name / "bound.hex").write_text(gen_cases.hex_lines(bounds, 8))


# One run

def run(bench, work, jumps, case, family):
    command = [str(bench), "+test=lines", f"+case={case.name}", f"+period_ns={PERIOD_NS}", "+lane_lines"]
    result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=1800)
    output = result.stdout + result.stderr
    (work / f"{case.name}.log").write_text(output)
    own = output.split("V0 from the last window entry")[0]

    traces = re.findall(r"lane line, lane 0: line (\d+), (\d+) cycles, held (\d+)(?:, fill priority (\d+))?", own)
    times = {int(line): (int(cycles), int(held)) for line, cycles, held, _ in traces}
    priority = sum(int(cycles or 0) for _, _, _, cycles in traces)
    stats = next(iter(case.outcome.results.values())).stats

    # Worst copy of each kind of line, by its margin to the bound
    def worst(kind, group):
        lines = [line for line in times if line % group == kind]
        if not lines:
            return None
        line = max(lines, key=lambda line: times[line][0] - stats[line].bound)
        return times[line][0], stats[line].tokens + 16, stats[line].extra_reads, times[line][1], times[line][0] <= stats[line].bound

    closest = re.search(r"closest plane 0 line \d+: (\d+) cycles after the header of line \d+, bound \d+, limit (\d+)", own)
    late = [line for line in own.splitlines() if "BENCH FAIL" in line and "cycles after the header" in line]

    # Header spacing against changes plus 16 wherever the port could send the
    # line before in that time, and against the output time where it could
    # not. Lines with passes or makeup codes, which take more tokens than
    # changes plus the code that ends the line, are left to the line bound.
    headers = {int(line): int(cycle)
               for line, cycle in re.findall(r"merger header: plane 0 band 0 line (\d+) lane 0 at cycle (\d+)", own)}
    judged = [line for line in range(1, len(stats)) if stats[line].tokens <= len(stats[line].changes) + 1]
    spacing = []
    for line in judged:
        if line in headers and line - 1 in headers:
            gap = headers[line] - headers[line - 1]
            due = len(stats[line].changes) + 16
            if due < PORT_CYCLES:
                due = OUTPUT_TIME
            spacing.append((gap - due, gap, due, line))
    header_over = max(spacing) if spacing else None
    header_late = [item for item in spacing if item[0] > 0]
    other = [line for line in output.splitlines()
             if ("BENCH FAIL" in line or "%Error" in line) and "cycles after the header" not in line
             and not re.match(r"BENCH FAIL \w+: \d+ errors", line)]
    if family == "spread":
        rows = [worst(1, 4), worst(2, 4), worst(3, 4)]
        dense_word = (DENSE_START + 2 * (DENSE_CHANGES - 1)) // 32
        words_a_jump = (LAST_WORD - dense_word) / jumps
    else:
        rows = [worst(0, 3), worst(1, 3), worst(2, 3)]
        words_a_jump = 2.0
    passed = (result.returncode == 0 and len(times) == 11 and closest is not None and not late and not other
              and all(row is not None and row[4] for row in rows) and len(headers) == len(stats)
              and judged and len(spacing) == len(judged) and not header_late)
    return jumps, words_a_jump, rows, closest, header_over, header_late, priority, other, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", type=pathlib.Path, default=ROOT / "build/inside/obj/bench",
                        help="bench binary of tests/inside/run_inside.py")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/sweeps/fill_jumps")
    parser.add_argument("--family", choices=("spread", "sixty_four"), default="spread",
                        help="jumps spread over the words after 190 dense changes, or 64 pixels apart")
    parser.add_argument("--jumps", type=int, nargs=2, default=None, metavar=("FIRST", "LAST"))
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()

    # The bench reads tests/cases/NAME below its working folder, so the scratch
    # cases get a folder of their own and the lines run's window case a link.
    work = arguments.work.resolve()
    cases = work / "tests" / "cases"
    cases.mkdir(parents=True, exist_ok=True)
    window = cases / "window"
    if not window.exists():
        window.symlink_to(ROOT / "tests" / "cases" / "window")

    first, last = arguments.jumps or ((1, 24) if arguments.family == "spread" else (1, 25))
    made = []
    for jumps in range(first, last + 1):
        case = sweep_case(jumps, arguments.family)
        write_case(case, cases)
        made.append((jumps, case))

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda item: run(arguments.bench.resolve(), work, *item, arguments.family), made))

    # Per line: cycles between line events, tokens + 16, extra reads, cycles held
    kinds = (("horizontal jumps", "V0 jumps", "dense line") if arguments.family == "spread"
             else ("line A after A", "line B", "line A after B"))
    print(f" k  words a jump  {kinds[0]:17s}  {kinds[1]:17s}  {kinds[2]:18s}  header  limit  "
          f"spacing  due  over  late  priority  result")
    first_fail = None
    for jumps, words_a_jump, rows, closest, header_over, header_late, priority, other, passed in results:
        if not passed and first_fail is None:
            first_fail = jumps
        cells = ["{:>4} {:>4} {} {:>2}".format(*row[:4]) if row else "   -" for row in rows]
        header, limit = (closest.group(1), closest.group(2)) if closest else ("-", "-")
        over, gap, due, _ = header_over if header_over else ("-", "-", "-", None)
        print(f"{jumps:2d}  {words_a_jump:11.1f}  {cells[0]:17s}  {cells[1]:17s}  {cells[2]:18s}  {header:>6}  "
              f"{limit:>5}  {gap:>7}  {due:>3}  {over:>4}  {len(header_late):4d}  {priority:8d}  "
              f"{'pass' if passed else 'FAIL'}")
        for line in other[:3]:
            print(f"    {line}")
    print(f"first failing k: {first_fail if first_fail is not None else 'none'}")
    if len(results) != len(made) or first_fail is not None:
        sys.exit(1)


if __name__ == "__main__":
    main()
