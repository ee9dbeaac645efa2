#!/usr/bin/env python3
"""Writes the testbench cases into tests/cases/ from fixed seeds."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import chip
import t6
from t6 import WIDTH

ROOT = pathlib.Path(__file__).resolve().parent.parent
LINK_WORD_LIMIT = 60000


# Line content

def halftone(rng, double_share=0.024):
    """A fine screen: runs of one pixel with a few of two, about 2,000 changes."""
    changes = []
    position = 0
    while True:
        position += 2 if rng.random() < double_share else 1
        if position >= WIDTH:
            return tuple(changes)
        changes.append(position)


def shifted(changes, offset):
    return tuple(position + offset for position in changes if 0 <= position + offset < WIDTH)


def screen_lines(rng, count, phase=0):
    """Dense lines that step one pixel left and right, coded mostly as VR1 and VL1.

    A few changes of the screen move by one pixel from line to line, so that no
    two lines of a plane are alike.
    """
    base = list(halftone(rng))
    lines = []
    for index in range(count):
        for _ in range(20):
            which = rng.randrange(1, len(base) - 1)
            moved = base[which] + rng.choice((-1, 1))
            if base[which - 1] < moved < base[which + 1]:
                base[which] = moved
        lines.append(shifted(base, (phase + index) % 2))
    return lines


def texture(rng, count, changes_per_line):
    """Moderate lines that drift by up to three pixels from line to line."""
    line = tuple(sorted(rng.sample(range(1, WIDTH - 1), changes_per_line)))
    lines = []
    for _ in range(count):
        moved = {min(max(position + rng.randint(-3, 3), 0), WIDTH - 1) for position in line}
        line = tuple(sorted(moved))
        lines.append(line)
    return lines


def writer_for(lines, eofb=True):
    writer = t6.BandWriter()
    for changes in lines:
        writer.add_line(changes)
    if eofb:
        writer.add_eofb()
    return writer


def good_band(plane, number, lines, note=""):
    return chip.make_band(plane, number, writer_for(lines), note=note)


# Line-end kinds for the lines case

END_KINDS = ([("last", mode, colour) for mode in ("V0", "VR1", "VR2", "VR3", "H", "H0") for colour in (0, 1)]
             + [("before", mode) for mode in ("VL1", "VL2", "VL3", "P")])


def end_kinds(modes):
    last, colour = modes[-1]
    kinds = {("last", last, colour)}
    if len(modes) > 1:
        kinds.add(("before", modes[-2][0]))
    return kinds


def random_end_line(rng, previous):
    first = rng.randint(8, 300)
    changes = [first, first + rng.randint(60, 200)]

    # Copy the reference from an even index, then drop its last change or move
    # it left, so that the line ends with VR onto that change or VL and V0.
    if previous and rng.random() < 0.5:
        start = next((index for index in range(0, len(previous), 2) if previous[index] > changes[-1] + 5), None)
        if start is not None and start < len(previous) - 1:
            copied = list(previous[start:])
            if copied[-1] >= WIDTH - 3 and rng.random() < 0.5:
                return tuple(changes + copied[:-1])
            copied[-1] -= rng.randint(1, 3)
            if copied[-1] > copied[-2] if len(copied) > 1 else copied[-1] > changes[-1]:
                return tuple(changes + copied)
    for position in sorted(rng.sample(range(changes[-1] + 2, 1900), rng.randint(0, 12))):
        if position > changes[-1]:
            changes.append(position)
    for position in previous:
        if 800 < position < 1900 and rng.random() < 0.3:
            moved = position + rng.randint(-3, 3)
            if moved > changes[-1]:
                changes.append(moved)

    tail_previous = [position for position in previous if position >= 1900]
    choice = rng.randrange(5)
    if choice == 0:
        tail = []
    elif choice == 1 and tail_previous:
        tail = [tail_previous[-1] + rng.randint(-3, 3)]
    elif choice == 2:
        tail = sorted(rng.sample(range(1950, WIDTH), rng.randint(1, 3)))
    elif choice == 3:
        tail = [WIDTH - rng.randint(1, 8)]
    else:
        tail = [position + rng.randint(-3, 3) for position in tail_previous]
    for position in sorted(set(tail)):
        if changes[-1] < position < WIDTH:
            changes.append(position)
    return tuple(changes)


def sets_up(line, covered):
    """1 if a line can be the reference for a VR line end not yet covered."""
    if not line or line[-1] < WIDTH - 3:
        return 0
    kind = ("last", f"VR{WIDTH - line[-1]}", (len(line) - 1) % 2)
    return int(kind not in covered)


def line_end_band(rng):
    """Lines that each open with horizontal mode, after every kind of line end."""
    lines = []
    covered = set()
    while set(END_KINDS) - covered:
        if len(lines) > 60:
            raise RuntimeError(f"line ends not covered: {set(END_KINDS) - covered}")
        previous = lines[-1] if lines else ()
        fallback = None
        chosen = None
        for _ in range(4000):
            candidate = random_end_line(rng, previous)
            coder = t6.encode_line(previous, candidate)
            if coder.codes[0][0] != "H":
                continue
            result = t6.decode_band(t6.encode_band([previous, candidate] if previous else [candidate]))
            modes = result.stats[-1].modes
            if fallback is None or sets_up(candidate, covered) > sets_up(fallback, covered):
                fallback = candidate
            new = (end_kinds(modes) & set(END_KINDS)) - covered
            if new:
                chosen = candidate
                covered |= new
                break
        lines.append(chosen or fallback)
    return lines


# Run lengths for the lines case

def run_length_lines(rng):
    """Lines under all-white lines that use every makeup and terminating code.

    Each coded line alternates with an all-white line, so that every pair of
    runs is coded in horizontal mode. The 2,048-pixel runs and the terminating
    code 0 come from three special lines at the end.
    """
    makeups = list(range(64, 1729, 64)) + [1792, 1856, 1920, 1984]
    big = {}
    small = {}
    for colour in (0, 1):
        ends = list(range(1, 64))
        rng.shuffle(ends)
        paired = sorted(ends[:len(makeups)])
        big[colour] = [makeup + end for makeup, end in zip(sorted(makeups, reverse=True), paired)]
        small[colour] = sorted(ends[len(makeups):])

    pairs = [(run, small[1].pop(0)) for run in big[0]]
    pairs += [(small[0].pop(), run) for run in big[1]]
    pairs += list(zip(small[0], small[1]))
    pairs.sort(key=lambda pair: -sum(pair))

    lines = []
    for white, black in pairs:
        for line in lines:
            position = line[-1]
            if position + white < WIDTH - 3 and position + white + black <= WIDTH:
                line += [position + white, position + white + black]
                break
        else:
            if white + black > WIDTH or white >= WIDTH - 3:
                raise RuntimeError(f"runs {white} {black} do not fit a line")
            lines.append([white, white + black])

    coded = []
    for line in lines:
        coded.append(tuple(position for position in line if position < WIDTH))
        coded.append(())
    coded += [(1000,), (), (0,)]
    return coded


def fill_tail_lines(rng, count, last_start=94):
    """Lines that change densely from word 2 on and end in a few long jumps.

    The last change of each line lies in its last word and the next line's
    first change in word 2 or later, at an even pixel up to last_start. The
    jumps leave fill ranges that the expander writes after the engine has
    moved on, so it finishes a line's fills while the next line's first jump
    already waits.
    """
    lines = []
    for _ in range(count):
        start = rng.randrange(64, last_start + 2, 2)
        dense = list(range(start, start + 2 * rng.randrange(240, 280), 2))
        jumps = sorted(rng.sample(range(dense[-1] + 64, 1980), 3))
        lines.append(tuple(dense + jumps + [rng.randrange(2016, WIDTH)]))
    return lines


def vr3_chain(reference):
    coder = t6.LineCoder(reference)
    while not coder.done:
        _, b1, _ = coder.references()
        if b1 + 3 > WIDTH:
            break
        coder.vertical(3)
    if not coder.done:
        coder.encode_rest(tuple(coder.changes))
    return coder


# Window after a run

WINDOW_STEPS = [(1, 4, 0), (2, 3, "P"), (1, 5, 1), (2, 4, 0), (1, 4, "P"), (2, 3, 2), (1, 5, 0), (2, 4, "P")]


def window_line(reference):
    """V0 steps over a line that changes at every pixel, broken by short horizontal modes.

    Each horizontal mode starts in black at the first entry of a reference word
    and ends one or two pixels short of that word's last entry. The V0 after it
    takes b1 from that last entry, and the code after the V0 needs b1 or b2
    from the next word.
    """
    coder = t6.LineCoder(reference)
    for index, (first_run, second_run, follower) in enumerate(WINDOW_STEPS):
        start = 64 + 64 * index
        while coder.a0 < start:
            coder.vertical(0)
        if coder.colour != 1 or coder.a0 % 4:
            raise RuntimeError(f"window: a0 {coder.a0} does not start a word in black")
        coder.horizontal(first_run, second_run)
        coder.vertical(0)
        if follower == "P":
            coder.pass_mode()
        else:
            coder.vertical(follower)
    while not coder.done:
        coder.vertical(0)
    return coder


# Horizontal mode past the window

# Place of a0 in its reference word, the two runs, and the code that follows
PAST_WINDOW_STEPS = [(0, 1, 6, 0), (0, 2, 6, 1), (0, 3, 6, 0), (0, 4, 6, 2), (0, 5, 2, 0), (0, 6, 3, "P"),
                     (0, 2, 8, 0), (1, 2, 3, 0), (1, 3, 4, 1), (1, 4, 4, "P"), (1, 1, 7, 0), (1, 6, 2, 2)]


def past_window_line(reference):
    """V0 steps over a line that changes at every pixel, broken by horizontal modes that run past the window.

    Each horizontal mode starts at the first or second entry of a reference
    word, in black or white, and ends on or past the last entry of b1's colour
    in the word after it. The code that follows takes b1 or b2 from a third
    word, which is not yet in the window.
    """
    coder = t6.LineCoder(reference)
    for index, (offset, first_run, second_run, follower) in enumerate(PAST_WINDOW_STEPS):
        start = 64 + 64 * index + offset
        while coder.a0 < start:
            coder.vertical(0)
        if coder.a0 != start:
            raise RuntimeError(f"past window: a0 {coder.a0}, expected {start}")
        coder.horizontal(first_run, second_run)
        if follower == "P":
            coder.pass_mode()
        else:
            coder.vertical(follower)
    while not coder.done:
        coder.vertical(0)
    return coder


# A1 at a0 after a vertical code

LEFT_REFERENCE = (90, 95, 101, 130)

# Code after the failing VL1, and what completes the line if VL1 were taken
LEFT_FOLLOWERS = {
    0: ("V0", t6.VERTICAL[0] + t6.VERTICAL[0]),
    1: ("pass", t6.PASS + t6.VERTICAL[0]),
    2: ("run", t6.HORIZONTAL + t6.BLACK_TERMINATING[10] + t6.WHITE_TERMINATING[10]
        + t6.VERTICAL[0] + t6.VERTICAL[0]),
    3: ("EOFB", ""),
}


def left_band(rng, plane, number):
    """Three texture lines, the reference line of the fault, and a line that fails at VL1.

    The failing line reaches a0 = 100 white through horizontal modes, with
    more changes ahead of the fault in each plane. VL1 then gives a1 = b1 - 1 =
    100, which is not right of a0.
    """
    writer = writer_for(texture(rng, 3, 300) + [LEFT_REFERENCE], eofb=False)
    coder = t6.LineCoder(writer.reference)
    for _ in range(plane):
        coder.horizontal(1, 1)
    coder.horizontal(50 - plane, 50 - plane)
    index, b1, _ = coder.references()
    if (coder.a0, coder.colour, b1) != (100, 0, 101):
        raise RuntimeError(f"left: a0 {coder.a0}, colour {coder.colour}, b1 {b1}")
    coder.codes.append(("VL1", t6.VERTICAL[-1], 1))
    name, tail = LEFT_FOLLOWERS[plane]
    coder.codes.append((name, tail, 1))
    writer.add_coded(coder, line_ended=False)
    writer.add_eofb()
    return chip.make_band(plane, number, writer, note=f"VL1 to a1 = a0 = 100, then {name}")


# Error bands

def insert_bits(writer, reference, line, bits, at):
    coder = t6.encode_line(reference, line)
    coder.codes.insert(at(coder), ("bad", bits, 0))
    writer.add_coded(coder)


def bad_code_band(plane, number, lines, bits="0" * 16, note="16 zero bits in the middle of line 1"):
    writer = t6.BandWriter()
    writer.add_line(lines[0])
    insert_bits(writer, writer.reference, lines[1], bits, lambda coder: len(coder.codes) // 2)
    for changes in lines[2:]:
        writer.add_line(changes)
    writer.add_eofb()
    return chip.make_band(plane, number, writer, note=note)


def run_past_end_band(plane, number, lines):
    writer = t6.BandWriter()
    writer.add_line(lines[0])
    coder = t6.LineCoder(writer.reference)
    coder.encode_rest(lines[1], limit=len(lines[1]) // 4)
    a0 = coder.a0
    run = WIDTH - a0 + 40
    codes = t6.run_codes(run, coder.colour) + t6.run_codes(1, coder.colour ^ 1)
    bad = t6.HORIZONTAL + "".join(code[2] for code in codes)
    at = len(coder.codes)
    coder.encode_rest(lines[1])
    coder.codes.insert(at, ("bad", bad, 0))
    writer.add_coded(coder)
    for changes in lines[2:]:
        writer.add_line(changes)
    writer.add_eofb()
    return chip.make_band(plane, number, writer, note=f"horizontal run of {run} from a0 {a0} in line 1")


def missing_eofb_band(rng, plane, number):
    for _ in range(1000):
        lines = texture(rng, 2, 300)
        writer = writer_for(lines, eofb=False)
        if writer.length % 8 == 0:
            return chip.make_band(plane, number, writer, note="no EOFB, last line ends on a byte boundary")
    raise RuntimeError("no band without EOFB ends on a byte boundary")


def short_length_band(plane, number, lines):
    writer = writer_for(lines)
    start, end = writer.line_ends[-2], writer.line_ends[-1]
    length = (start + end) // 16
    if 8 * length - start < 64 or end - 8 * length < 64:
        raise RuntimeError("last line too short to cut")
    return chip.make_band(plane, number, writer, length_header=length, note="length header cuts the last line")


def long_length_band(plane, number, lines):
    writer = writer_for(lines)
    length = len(writer.to_bytes()) + 37
    return chip.make_band(plane, number, writer, length_header=length, note="length header 37 bytes too large")


def garbage_band(plane, number, lines):
    return chip.make_band(plane, number, writer_for(lines), extra_bytes=b"\x5a\xa5", note="two bytes 5a a5 after EOFB")


# Line 1 of a cut band, after a V0 line over white: H with white 1 and black 2
CUT_LINE_START = t6.HORIZONTAL + t6.WHITE_TERMINATING[1] + t6.BLACK_TERMINATING[2]


def cut_line_band(plane, number, tail, length_header=None, note=""):
    writer = t6.BandWriter()
    writer.add_line(())
    writer.add_bits(CUT_LINE_START + tail)
    if writer.length % 8:
        raise RuntimeError("cut line does not end on a byte boundary")
    return chip.make_band(plane, number, writer, length_header=length_header, note=note)


def zeros_end_band(plane, number, length_header=None):
    # The bytes are 91 f2 3a 00, and the data ends at a0 = 5
    tail = t6.HORIZONTAL + t6.WHITE_TERMINATING[1] + t6.BLACK_TERMINATING[1] + "0" * 8
    return cut_line_band(plane, number, tail, length_header, note="eight zero bits end the data inside line 1")


def eol_end_band(plane, number, length_header=None):
    return cut_line_band(plane, number, t6.EOL, length_header, note="an EOL inside line 1 ends the data")


def five_zeros_band(plane, number):
    # Five zeros may still begin VR3 or VL3, so the EOFB is missing
    return cut_line_band(plane, number, t6.VERTICAL[-3] + "0" * 5, note="five zero bits end the data inside line 1")


def line_start_code_band(plane, number, code, extra_length=0, note=""):
    # The code stands where line 1's first mode is due, and ones fill the rest
    # of the data. A lane that waits for more bits there reaches the band's end
    # at once and reports a length or EOFB error in place of the bad code.
    writer = t6.BandWriter()
    writer.add_line(())
    writer.add_bits(code)
    writer.add_bits("1" * (-writer.length % 8 + 8))
    length_header = len(writer.to_bytes()) + extra_length
    return chip.make_band(plane, number, writer, length_header=length_header, note=note)


# Output files

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


class Case:
    def __init__(self, name, bands, bursts=None, words=None, lanes=chip.LANES):
        self.name = name
        self.bands = bands
        self.bursts = bursts if bursts is not None else chip.schedule(group(bands), lanes)
        self.words = words if words is not None else chip.link_words(self.bursts)
        self.outcome = chip.run_chip(self.words, lanes)
        self.per_plane, self.lines_out = chip.expected_words(self.outcome)
        sources = band_map(bands)
        for key, result in self.outcome.results.items():
            if result.error is None and result.lines != sources[key[:2]].lines:
                raise RuntimeError(f"{name}: band {key} decodes to other lines than it was built from")
        if len(self.words) > LINK_WORD_LIMIT:
            raise RuntimeError(f"{name}: {len(self.words)} link words")

    @property
    def expect(self):
        return [word for plane in range(chip.PLANES) for word in self.per_plane[plane]]

    @property
    def output_lines(self):
        return [item for plane in range(chip.PLANES) for item in self.lines_out[plane]]

    def write(self, directory):
        folder = directory / self.name
        folder.mkdir(parents=True, exist_ok=True)
        for stale in folder.iterdir():
            stale.unlink()
        expect = self.expect
        (folder / "link.hex").write_text(hex_lines(self.words, 4))
        (folder / "expect.hex").write_text(hex_lines(expect, 5))
        counts = [len(self.words), len(expect), len(self.output_lines), self.outcome.link_error]
        (folder / "count.hex").write_text(hex_lines(counts, 8))
        (folder / "bandstats.txt").write_text(self.stats_text())

    def stats_text(self):
        bands = {(band.plane, band.number): band for band in self.bands}
        text = [f"Case {self.name}, generated by model/gen_cases.py.", ""]
        text.append(f"link words {len(self.words)}, bursts {len(self.bursts)}, expected words {len(self.expect)}, "
                    f"output lines {len(self.output_lines)}, LINK_ERROR {self.outcome.link_error:#06x}, "
                    f"BAND_ERROR {self.outcome.band_error:#06x}")
        for key, lane in self.outcome.lane_of.items():
            plane, number, _ = key
            band = bands[(plane, number)]
            result = self.outcome.results[key]
            changes = sum(len(line) for line in band.lines)
            bits = band.line_ends[-1] if band.line_ends else 0
            text.append("")
            text.append(f"band {chip.PLANE_NAMES[plane]}{number} lane {lane}: N {band.length_header}, "
                        f"E {len(band.mmr)}, pad {band.pad}, payload words {len(band.payload_words())}, "
                        f"lines sent {len(band.lines)}, lines out {len(result.lines)}, "
                        f"band_last {'yes' if result.band_last else 'no'}, error {result.error or 'none'}"
                        + (f" ({result.reason})" if result.reason else ""))
            if band.note:
                text.append(f"  {band.note}")
            if changes:
                text.append(f"  {changes} changes in {bits} bits, {bits / changes:.2f} bits per change")
            text.append("  line  tokens  changes  extra  bound  end bit  last modes")
            for index, stats in enumerate(result.stats):
                last = " ".join(f"{mode}/{'wb'[colour]}" for mode, colour in stats.modes[-2:])
                text.append(f"  {index:4d}  {stats.tokens:6d}  {len(stats.changes):7d}  {stats.extra_reads:5d}  "
                            f"{stats.bound:5d}  {stats.end_bit:7d}  {last}")
        return "\n".join(text) + "\n"


def group(bands):
    planes = {}
    for band in bands:
        planes.setdefault(band.plane, []).append(band)
    return planes


def band_map(bands):
    return {(band.plane, band.number): band for band in bands}


# Cases

def workload_case():
    bands = []
    for plane in range(chip.PLANES):
        rng = random.Random(100 + plane)
        lines = screen_lines(rng, 12, phase=plane)
        bands += [good_band(plane, 0, lines[:6]), good_band(plane, 1, lines[6:])]
    return Case("workload", bands)


def mixed_case():
    rng = random.Random(200)
    cyan = halftone(rng)
    sizes = {0: [2, 4, 4], 1: [4, 3, 3], 2: [3, 4, 3], 3: [3, 4, 3]}
    bands = []
    for plane, counts in sizes.items():
        if plane == 0:
            lines = [()] * counts[0] + [cyan] * (sum(counts) - counts[0])
        elif plane == 3:
            lines = [()] * counts[0] + screen_lines(rng, sum(counts) - counts[0])
        else:
            lines = screen_lines(rng, sum(counts))
        start = 0
        for number, count in enumerate(counts):
            bands.append(good_band(plane, number, lines[start:start + count]))
            start += count
    case = Case("mixed", bands)
    moved = [plane for plane in range(chip.PLANES)
             if len({lane for key, lane in case.outcome.lane_of.items() if key[0] == plane}) > 1]
    if len(moved) < 2:
        raise RuntimeError("mixed: consecutive bands of a plane share a lane")
    return case


def handovers(case):
    """Band changes of a plane to another lane whose two bands the merger must list together.

    Band k counts when band k+1 opens before the lines in band k's last burst
    can have left the port, at one link word per 10 ns and one line per
    258 core_clk cycles.
    """
    starts = {}
    offset = 0
    for burst in case.bursts:
        key = (burst.band.plane, burst.band.number)
        if burst.first:
            starts[key] = [offset, offset, 0]
        if burst.last:
            starts[key][1] = offset
        else:
            starts[key][2] += 4 * len(burst.words)
        offset += 2 * (1 + len(burst.words))

    bands = band_map(case.bands)
    lanes = {key[:2]: lane for key, lane in case.outcome.lane_of.items()}
    found = []
    for (plane, number), lane in lanes.items():
        following = lanes.get((plane, number + 1))
        if following is None or following == lane:
            continue
        band = bands[(plane, number)]
        rest = len(band.line_ends) - band.lines_sent(starts[(plane, number)][2])
        gap = starts[(plane, number + 1)][0] - starts[(plane, number)][1]
        if gap * 10.0 + 1000.0 < rest * 258 * 8.47:
            found.append((plane, number, lane, following))
    return found


def lane_change_case():
    # Every first band is one burst, so all four land in lane 0 one after the
    # other. The later band sizes were picked so that the lane rule keeps
    # moving planes between lanes.
    rng = random.Random(600)
    light, heavy = 10, 400
    shapes = {0: [(4, 0, light), (2, 4, heavy), (4, 0, light), (3, 5, heavy)],
              1: [(4, 0, light), (4, 0, light), (4, 4, heavy)],
              2: [(4, 0, light), (5, 0, light), (3, 0, 30), (2, 4, 200)],
              3: [(4, 0, light), (4, 0, 30), (3, 4, heavy), (1, 4, 200)]}
    bands = []
    for plane, sizes in shapes.items():
        for number, (count, tail, changes) in enumerate(sizes):
            lines = texture(rng, count, changes) + (texture(rng, tail, light) if tail else [])
            bands.append(good_band(plane, number, lines))
    case = Case("lane_change", bands)

    pairs = {(lane, following) for _, _, lane, following in handovers(case)}
    if len(pairs) < 4 or {lane ^ following for lane, following in pairs} != {1, 2, 3}:
        raise RuntimeError(f"lane_change: lane pairs {sorted(pairs)}")
    return case


def lines_case():
    rng = random.Random(300)
    bands = [good_band(0, 0, line_end_band(rng), note="lines open with horizontal mode after every kind of line end")]
    bands.append(good_band(0, 1, run_length_lines(rng), note="every makeup and terminating code"))

    every = tuple(range(WIDTH))
    writer = t6.BandWriter()
    writer.add_line(every)
    writer.add_line(())
    writer.add_line(every)
    writer.add_coded(vr3_chain(every))
    writer.add_line(every)
    writer.add_line(tuple(range(1, WIDTH)))
    writer.add_eofb()
    bands.append(chip.make_band(0, 2, writer, note="passes under 2,048 changes, VR3 chain, VL1 chain"))

    bands.append(good_band(0, 3, [], note="EOFB only"))
    bands.append(good_band(0, 4, texture(rng, 1, 500), note="one line"))
    case = Case("lines", bands)

    used = set()
    for result in case.outcome.results.values():
        used |= result.used_codes
    wanted = {(colour, "terminating", run) for colour in (0, 1) for run in range(64)}
    wanted |= {(colour, "makeup", run) for colour in (0, 1) for run in range(64, WIDTH + 1, 64)}
    if wanted - used:
        raise RuntimeError(f"lines: codes not used {sorted(wanted - used)}")
    return case


def slot_lines(count):
    """Sparse lines whose first change has pixel bit 8 set.

    Each line leaves 62 or 63 fill words, so four planes of them keep the
    output port busy and every lane's next line waits for a slot while the
    line before it is still writing its fills. A line takes two or three fill
    queue entries in turn, so the line entries visit every entry of the
    queue, and each descriptor leaves while an event with bit 8 set waits at
    the expander's head.
    """
    return [(WIDTH - 2, WIDTH - 1) if index % 2 else (1000, 1001, WIDTH - 2, WIDTH - 1) for index in range(count)]


def errors_case():
    # The good bands end every line in long fill ranges, so each lane also
    # finishes a line's fills while the next line's first jump waits. Their
    # lines start anywhere in words 2 to 15, so that the event waiting at a
    # descriptor push has bit 8 set or clear, as a band's last flag may be.
    rng = random.Random(400)
    tails = random.Random(410)
    note = "fill ranges at every line end, next line opening with a jump"
    bands = [
        bad_code_band(0, 0, texture(rng, 3, 400)),
        good_band(0, 1, fill_tail_lines(tails, 3, last_start=510), note=note),
        garbage_band(0, 2, texture(rng, 2, 400)),
        good_band(0, 3, fill_tail_lines(tails, 2, last_start=510), note=note),
        missing_eofb_band(rng, 1, 0),
        good_band(1, 1, fill_tail_lines(tails, 3, last_start=510), note=note),
        run_past_end_band(1, 2, texture(rng, 3, 400)),
        good_band(1, 3, fill_tail_lines(tails, 2, last_start=510), note=note),
        short_length_band(2, 0, texture(rng, 3, 400)),
        good_band(2, 1, fill_tail_lines(tails, 3, last_start=510), note=note),
        long_length_band(3, 0, texture(rng, 3, 400)),
        good_band(3, 1, fill_tail_lines(tails, 3, last_start=510), note=note),
        zeros_end_band(0, 4, length_header=5),
        good_band(0, 5, fill_tail_lines(tails, 2, last_start=510), note=note),
        eol_end_band(1, 4, length_header=4),
        good_band(1, 5, fill_tail_lines(tails, 2, last_start=510), note=note),
        zeros_end_band(2, 2),
        good_band(2, 3, fill_tail_lines(tails, 2, last_start=510), note=note),
        eol_end_band(3, 2),
        good_band(3, 3, fill_tail_lines(tails, 2, last_start=510), note=note),
        five_zeros_band(3, 4),
        good_band(3, 5, fill_tail_lines(tails, 2, last_start=510), note=note),
    ]

    # Six to ten zeros and a one at a mode code, at line starts near the band's
    # end and inside lines with most of the band behind them
    zeros_lines = random.Random(420)
    zeros_tails = random.Random(430)
    bad_codes = [
        line_start_code_band(0, 8, "0000001111", extra_length=1,
                             note="extension code 0000001111 where line 1 starts, N = E + 1"),
        line_start_code_band(1, 8, "00000001000", extra_length=1,
                             note="00000001000 (makeup 1792 in a run) where line 1 starts, N = E + 1"),
        line_start_code_band(2, 8, "000000001", note="eight zeros and a one where line 1 starts"),
        bad_code_band(3, 8, texture(zeros_lines, 3, 400), bits="0" * 9 + "1",
                      note="nine zeros and a one in the middle of line 1"),
        bad_code_band(2, 10, texture(zeros_lines, 3, 400), bits="0" * 10 + "1",
                      note="ten zeros and a one in the middle of line 1"),
    ]
    for band in bad_codes:
        bands.append(band)
        bands.append(good_band(band.plane, band.number + 1, fill_tail_lines(zeros_tails, 2, last_start=510), note=note))

    bands += [good_band(plane, 7, slot_lines(34), note="sparse lines, each one's descriptor behind the next line's first change")
              for plane in range(chip.PLANES)]
    case = Case("errors", bands)
    for band in bad_codes:
        result = case.outcome.results[(band.plane, band.number, 0)]
        if (result.error, len(result.lines)) != ("code", 1):
            raise RuntimeError(f"errors: band {chip.PLANE_NAMES[band.plane]}{band.number} gives {result.error} "
                               f"after {len(result.lines)} lines")
    return case


def dense_jumps_case():
    # The lines of the errors case's good bands, in one plane alone, so that
    # the lines run checks their header spacing against the bound.
    rng = random.Random(900)
    bands = [good_band(0, 0, fill_tail_lines(rng, 4), note="dense lines that end in three long jumps")]
    return Case("dense_jumps", bands)


def sparse_dense_case():
    # A line that changes only in its last word leaves a 63-word fill range
    # and its line entry in the expander's fill queue just as the next line,
    # white to word 2 and then changing at every pixel, needs a range of its
    # own. Each pair follows a white line, whose header the bound counts from.
    lines = [(), (WIDTH - 2, WIDTH - 1), tuple(range(64, WIDTH))] * 2
    bands = [good_band(0, 0, lines,
                       note="a line changing only at 2,046 and 2,047, then one changing at every pixel from 64")]
    return Case("sparse_dense", bands)


def short_bands():
    rng = random.Random(500)
    bands = [good_band(plane, 1, texture(rng, 2, 30)) for plane in range(3)]
    for _ in range(100):
        line = texture(rng, 1, 450)[0]
        band = good_band(3, 1, [line, line])
        if band.line_ends[0] > 8 * (4 * chip.BURST_LIMIT - 4) + 256 and 65 < len(band.payload_words()) <= 128:
            return bands + [band]
    raise RuntimeError("short: no K band of two bursts")


def short_cases():
    bands = short_bands()
    short = Case("short", bands)

    words = []
    for burst in short.bursts:
        words += burst.link_words()
        if burst.band.plane == 3 and burst.first:
            following = short.bursts[short.bursts.index(burst) + 1]
            words.append(following.header >> 16)
    odd = Case("short_odd", bands, bursts=short.bursts, words=words)

    long_bursts = chip.schedule(group(bands), split=lambda band: chip.split_bursts(band, [65, 64] if band.plane == 3 else None))
    long = Case("short_long", bands, bursts=long_bursts)

    for case, bit in ((odd, 0), (long, 1)):
        if case.outcome.link_error != 1 << bit:
            raise RuntimeError(f"{case.name}: LINK_ERROR {case.outcome.link_error:#x}")
    return [short, odd, long]


def window_case():
    # Bands of C, M and Y that take several bursts stay open while K's band
    # opens, so K lands in lane 3.
    rng = random.Random(700)
    every = tuple(range(WIDTH))
    bands = [good_band(plane, 0, texture(rng, 2, 400)) for plane in range(3)]
    writer = t6.BandWriter()
    writer.add_line(every)
    writer.add_coded(window_line(every))
    writer.add_line(every)
    writer.add_coded(past_window_line(every))
    writer.add_eofb()
    bands.append(chip.make_band(3, 0, writer, note="V0 after a run from the last entry of a word, then V, VR or "
                                "pass, and runs that end past the window"))
    case = Case("window", bands)
    if case.outcome.lane_of[(3, 0, 0)] != 3:
        raise RuntimeError(f"window: K in lane {case.outcome.lane_of[(3, 0, 0)]}")
    return case


def left_case():
    rng = random.Random(800)
    bands = []
    for plane in range(chip.PLANES):
        bands.append(left_band(rng, plane, 0))
        bands.append(good_band(plane, 1, texture(rng, 2, 300)))
    case = Case("left", bands)
    for key, result in case.outcome.results.items():
        lane = case.outcome.lane_of[key]
        if lane != key[0]:
            raise RuntimeError(f"left: band {key} in lane {lane}")
        if key[1] == 0 and (result.error, len(result.lines)) != ("code", 4):
            raise RuntimeError(f"left: band {key} gives {result.error} after {len(result.lines)} lines")
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("cases", nargs="*", help="case names, all by default")
    arguments = parser.parse_args()

    makers = {"workload": workload_case, "short": short_cases, "lines": lines_case,
              "mixed": mixed_case, "errors": errors_case, "lane_change": lane_change_case,
              "window": window_case, "left": left_case, "dense_jumps": dense_jumps_case,
              "sparse_dense": sparse_dense_case}
    names = arguments.cases or list(makers)
    for name in names:
        made = makers[name]()
        for case in made if isinstance(made, list) else [made]:
            case.write(arguments.out)
            if case.name in ("lines", "dense_jumps", "sparse_dense"):
                bounds = [stats.bound for _, _, stats in case.output_lines]
                (arguments.out / case.name / "bound.hex").write_text(hex_lines(bounds, 8))
            if case.outcome.band_error:
                (arguments.out / case.name / "band_error.hex").write_text(hex_lines([case.outcome.band_error], 8))
            print(f"{case.name}: {len(case.words)} link words, {len(case.expect)} expected words, "
                  f"{len(case.output_lines)} lines, LINK_ERROR {case.outcome.link_error:#x}, "
                  f"BAND_ERROR {case.outcome.band_error:#x}")


if __name__ == "__main__":
    main()
