"""Strict antenna check on a GDS.

The kit's antenna deck treats a gate as protected once any diode or driver
joins its net, even when only a higher metal makes that join, so it passes
nets whose lower layers already broke the rule during etch. The copy made
here counts a diode or driver only from the layer that joins it, and never
relaxes the limit for a protected gate. Gates with cumulative metal ratios
above --stand fail, and ratios from the rule's 200 up to --stand are listed.
Any other antenna rule's item fails.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

RULE_DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# Edits of the kit's deck, each of which must match exactly once
EDITS = [
    ("diode flag", r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    ("diode on each layer", r"\{ var =>", '{ "d" => diode, var =>'),
    ("ratio without diode", r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
]

METAL_RATIOS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}


def fail(message):
    print(f"ANTENNA-STRICT FAIL: {message}")
    sys.exit(1)


def write_deck(deck_dir, path):
    with open(os.path.join(deck_dir, "antenna.drc")) as source:
        text = source.read()
    for name, pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            fail(f"the kit's antenna deck changed: edit '{name}' matched {count} times")
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{deck_dir}'", text, flags=re.M)
    if count != 1:
        fail(f"the kit's antenna deck changed: script_dir matched {count} times")
    with open(path, "w") as deck:
        deck.write(text)


def read_items(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"report {report} unreadable: {error}")
    items = []
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            named = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if named:
                values[named.group(1)] = float(named.group(2))
            elif text.startswith("polygon: "):
                polygon = text[len("polygon: "):]
            else:
                fail(f"unparsed value in {category}: {text}")
        items.append((category, item.findtext("cell", ""), polygon, values))
    return items


def centre(polygon):
    points = [tuple(float(part) for part in pair.split(",")) for pair in polygon.strip("()").split(";")]
    return (round(sum(x for x, _ in points) / len(points), 2), round(sum(y for _, y in points) / len(points), 2))


def locate(odb, points, work):
    listing = os.path.join(work, "antenna_strict_points.txt")
    with open(listing, "w") as handle:
        for x, y in points:
            handle.write(f"{x:.2f} {y:.2f}\n")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "locate.py")
    run = subprocess.run(["openroad", "-python", "-exit", script, odb, listing],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
    places = {}
    for line in run.stdout.splitlines():
        named = re.match(r"at (\S+) (\S+): (.*)$", line)
        if named:
            places[(round(float(named.group(1)), 2), round(float(named.group(2)), 2))] = named.group(3)
    if run.returncode != 0 or len(places) != len(set((round(x, 2), round(y, 2)) for x, y in points)):
        fail(f"the instance lookup in {odb} failed: {run.stdout[-500:]}")
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=float, default=200.0)
    parser.add_argument("--stand", type=float, default=220.0)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--odb", help="database that names the instance under each gate")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    deck = os.path.join(work, "antenna_strict.drc")
    report = os.path.join(work, "antenna_strict.lyrdb")
    log = os.path.join(work, "antenna_strict.log")
    for path in (report, log):
        if os.path.exists(path):
            os.remove(path)
    if not os.path.exists(args.gds):
        fail(f"no layout at {args.gds}")
    write_deck(os.path.join(os.environ["PDK_ROOT"], RULE_DECKS), deck)

    # Deck run
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={report}",
               "-rd", f"threads={args.threads}", "-rd", f"log={log}"]
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the deck ran past {args.timeout} s")
    with open(log + ".out", "w") as output:
        output.write(run.stdout)
    if run.returncode != 0:
        fail(f"klayout exited with {run.returncode} (see {log}.out)")
    if "Executing rule Ant.i" not in run.stdout:
        fail(f"the deck stopped before its last rule (see {log}.out)")
    if not os.path.exists(report):
        fail(f"no report at {report}")

    # Gates over the limit, worst layer each
    gates = {}
    others = []
    for category, cell, polygon, values in read_items(report):
        layer = re.match(r"Ant\.b_(\w+)$", category)
        if not layer:
            others.append((category, cell, polygon))
            continue
        name = METAL_RATIOS.get(layer.group(1))
        if name is None or name not in values:
            fail(f"no ratio for {category}")
        key = (cell, polygon)
        if key not in gates or values[name] > gates[key][1]:
            gates[key] = (layer.group(1), values[name])

    over = sorted(((ratio, layer, cell, polygon) for (cell, polygon), (layer, ratio) in gates.items()
                   if ratio > args.stand), reverse=True)
    standing = sorted(((ratio, layer, cell, polygon) for (cell, polygon), (layer, ratio) in gates.items()
                       if ratio <= args.stand), reverse=True)
    places = {}
    if args.odb and any(row[2] == args.top for row in over + standing):
        places = locate(args.odb, [centre(row[3]) for row in over + standing if row[2] == args.top], work)
    for label, rows in (("over", over), ("stands", standing)):
        for ratio, layer, cell, polygon in rows:
            x, y = centre(polygon)
            print(f"{label}: gate at {x:.2f} {y:.2f} in {cell}: {ratio:.0f} on {layer}, against {args.limit:.0f}")
            if (x, y) in places:
                print(f"  {places[(x, y)]}")
    for category, cell, polygon in others:
        print(f"over: {category} in {cell} at {polygon}")
    print(f"antenna-strict: {len(over)} gates over {args.stand:.0f}, {len(standing)} from "
          f"{args.limit:.0f} to {args.stand:.0f}, {len(others)} items of other rules")
    if over or others:
        fail(f"{len(over) + len(others)} items")
    print("ANTENNA-STRICT PASS")


if __name__ == "__main__":
    main()
