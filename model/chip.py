"""Transaction model of Goldenrod-MMR: link bursts in, lines out.

The sender side turns bands into bursts in the order of link rule 2. The chip
side checks burst headers as the dispatcher does, assigns lanes, decodes every
band with t6.decode_band and lists the words that each plane must send.
Timing, queues and stalls are not modelled.
"""

from dataclasses import dataclass, field

import t6

LANES = 4
BURST_LIMIT = 64
PLANES = 4
PLANE_NAMES = "CMYK"

LINK_ERROR_BITS = {
    "marker": 0,
    "length": 1,
    "first_open": 2,
    "no_first": 3,
    "band_number": 4,
    "lanes_full": 5,
    "overflow": 6,
    "pad": 7,
}

BAND_ERROR_SHIFT = {"code": 0, "eofb": 4, "length": 8}


@dataclass
class Band:
    plane: int
    number: int
    mmr: bytes
    length_header: int
    line_ends: list
    lines: list = field(default_factory=list)
    note: str = ""

    @property
    def pad(self):
        return -(4 + len(self.mmr)) % 4

    def payload_words(self):
        stream = self.length_header.to_bytes(4, "big") + self.mmr + bytes(self.pad)
        return [int.from_bytes(stream[index:index + 4], "big") for index in range(0, len(stream), 4)]

    def lines_sent(self, payload_bytes):
        """Lines whose last bit lies in the first payload_bytes of the band stream."""
        return sum(1 for end in self.line_ends if 4 + (end + 7) // 8 <= payload_bytes)

    def line_progress(self, payload_bytes):
        """Lines sent, plus the share of the line being sent whose bits have been sent."""
        done = self.lines_sent(payload_bytes)
        if done == len(self.line_ends):
            return done
        start = self.line_ends[done - 1] if done else 0
        sent = 8 * (payload_bytes - 4) - start
        return done + max(0, sent) / (self.line_ends[done] - start)


def make_band(plane, number, writer, length_header=None, extra_bytes=b"", note=""):
    mmr = writer.to_bytes() + extra_bytes
    if length_header is None:
        length_header = len(mmr)
    return Band(plane, number, mmr, length_header, list(writer.line_ends), list(writer.lines), note)


@dataclass
class Burst:
    band: Band
    first: bool
    last: bool
    words: list

    @property
    def header(self):
        pad = self.band.pad if self.last else 0
        return (0xA << 28 | self.band.plane << 26 | self.first << 25 | self.last << 24
                | (self.band.number & 63) << 16 | pad << 14 | len(self.words))

    def link_words(self):
        words = []
        for value in [self.header] + self.words:
            words += [value >> 16, value & 0xFFFF]
        return words


def split_bursts(band, sizes=None):
    words = band.payload_words()
    if sizes is None:
        sizes = [BURST_LIMIT] * ((len(words) + BURST_LIMIT - 1) // BURST_LIMIT)
    bursts = []
    start = 0
    for size in sizes:
        chunk = words[start:start + size]
        if not chunk:
            break
        bursts.append(Burst(band, start == 0, start + len(chunk) == len(words), chunk))
        start += len(chunk)
    if start != len(words):
        raise ValueError("burst sizes do not cover the band")
    return bursts


# Sender

def schedule(planes, lanes=LANES, split=None):
    """Orders the bursts of every plane's bands by link rule 2.

    A plane competes with its open band, or with its next band when it has
    none open and fewer than `lanes` bands are open. The burst goes to the
    plane with the fewest lines sent (lines of earlier bands plus lines of the
    current band whose last bit has been sent). With fewer lanes than planes
    the line in progress counts too, as the share of its bits sent. A plane
    without an open band counts at least the lines of the least advanced
    other plane that still has bands, and keeps that count when its band
    opens. Ties go round robin by plane, starting after the plane of the
    previous burst.
    """
    queues = {plane: list(bands) for plane, bands in planes.items()}
    pending = {}
    sent_lines = {plane: 0 for plane in queues}
    sent_bytes = {}
    open_bands = set()
    previous = PLANES - 1
    order = []

    while any(queues.values()) or pending:
        candidates = []
        for plane in range(PLANES):
            if plane in open_bands or (queues.get(plane) and len(open_bands) < lanes):
                candidates.append(plane)
        if not candidates:
            raise RuntimeError("no band may send")

        # With a lane per plane, bands open together and whole lines stagger
        # their first lines, which the link cannot carry all at once. With
        # fewer lanes a band opens behind another band's tail, and a whole
        # first line sent in one run would hold the FIFO while the other
        # lanes run dry.
        def lines(plane):
            if plane not in open_bands:
                return sent_lines[plane]
            band = pending[plane][0].band
            if lanes < PLANES:
                return sent_lines[plane] + band.line_progress(sent_bytes[plane])
            return sent_lines[plane] + band.lines_sent(sent_bytes[plane])

        # A plane that waited for a lane is not a band behind
        def progress(plane):
            others = [lines(other) for other in queues if other != plane and (other in open_bands or queues[other])]
            if plane in open_bands or not others:
                return lines(plane)
            return max(lines(plane), min(others))

        fewest = min(progress(plane) for plane in candidates)
        plane = next(candidate for candidate in [(previous + step) % PLANES for step in range(1, PLANES + 1)]
                     if candidate in candidates and progress(candidate) == fewest)

        if plane not in open_bands:
            sent_lines[plane] = progress(plane)
            band = queues[plane].pop(0)
            pending[plane] = split(band) if split else split_bursts(band)
            sent_bytes[plane] = 0
            open_bands.add(plane)

        burst = pending[plane].pop(0)
        order.append(burst)
        sent_bytes[plane] += 4 * len(burst.words)
        previous = plane
        if burst.last:
            sent_lines[plane] += len(burst.band.line_ends)
            del pending[plane]
            open_bands.discard(plane)

    return order


def link_words(bursts):
    words = []
    for burst in bursts:
        words += burst.link_words()
    return words


# Chip

@dataclass
class Outcome:
    accepted: list
    link_error: int
    lane_of: dict
    results: dict
    band_error: int
    complete: set


def check_header(header, open_bands, lanes):
    """LINK_ERROR bits that one burst header sets."""
    plane = header >> 26 & 3
    first = header >> 25 & 1
    last = header >> 24 & 1
    number = header >> 16 & 63
    pad = header >> 14 & 3
    length = header & 0x7F
    bits = 0
    if header >> 28 != 0xA or header >> 22 & 3 or header >> 7 & 0x7F:
        bits |= 1 << LINK_ERROR_BITS["marker"]
    if not 1 <= length <= BURST_LIMIT:
        bits |= 1 << LINK_ERROR_BITS["length"]
    if first and plane in open_bands:
        bits |= 1 << LINK_ERROR_BITS["first_open"]
    if not first and plane not in open_bands:
        bits |= 1 << LINK_ERROR_BITS["no_first"]
    if not first and plane in open_bands and open_bands[plane] != number:
        bits |= 1 << LINK_ERROR_BITS["band_number"]
    if first and len(open_bands) >= lanes:
        bits |= 1 << LINK_ERROR_BITS["lanes_full"]
    if pad and not last:
        bits |= 1 << LINK_ERROR_BITS["pad"]
    return bits


def run_chip(words, lanes=LANES):
    """Feeds link words to the chip model.

    Returns the bursts that the dispatcher accepted, the LINK_ERROR value where
    it stopped, the lane of every band and the decode result of every band.
    A band whose last burst never arrived is decoded as far as its data goes
    and marked "open".
    """
    pairs = [(words[index] << 16) | words[index + 1] for index in range(0, len(words) - 1, 2)]
    open_bands = {}
    open_lanes = {}
    previous_lane = {}
    lane_of = {}
    payload = {}
    complete = set()
    accepted = []
    link_error = 0
    index = 0

    while index < len(pairs):
        header = pairs[index]
        bits = check_header(header, open_bands, lanes)
        if bits:
            link_error = bits
            break
        plane = header >> 26 & 3
        first = header >> 25 & 1
        last = header >> 24 & 1
        number = header >> 16 & 63
        length = header & 0x7F
        body = pairs[index + 1:index + 1 + length]
        if len(body) < length:
            break
        index += 1 + length

        if first:
            free = [lane for lane in range(lanes) if lane not in open_lanes.values()]
            lane = previous_lane.get(plane)
            if lane not in free:
                lane = free[0]
            key = (plane, number, sum(1 for item in lane_of if item[:2] == (plane, number)))
            lane_of[key] = lane
            open_bands[plane] = number
            open_lanes[plane] = lane
            previous_lane[plane] = lane
            payload[key] = []
        key = max(item for item in lane_of if item[:2] == (plane, open_bands[plane]))
        payload[key] += body
        accepted.append((key, header, body))
        if last:
            complete.add((key, header >> 14 & 3))
            del open_bands[plane]
            del open_lanes[plane]

    results = {}
    band_error = 0
    pads = dict(complete)
    for key, words_in in payload.items():
        stream = b"".join(word.to_bytes(4, "big") for word in words_in)
        length_header = int.from_bytes(stream[:4], "big")
        if key in pads:
            mmr = stream[4:len(stream) - pads[key]]
            result = t6.decode_band(mmr, length_header)
            if result.error:
                band_error |= 1 << (BAND_ERROR_SHIFT[result.error] + lane_of[key])
        else:
            result = t6.decode_band(stream[4:], 1 << 30)
            result.error = "open"
        results[key] = result

    return Outcome(accepted, link_error, lane_of, results, band_error, set(pads))


def expected_words(outcome, require_complete=True):
    """Output words per plane: 20-bit values of plane, band_last, header and data."""
    per_plane = {plane: [] for plane in range(PLANES)}
    lines_out = {plane: [] for plane in range(PLANES)}
    for key in outcome.lane_of:
        plane, number, _ = key
        result = outcome.results[key]
        if result.error == "open":
            if require_complete and result.lines:
                raise ValueError(f"open band {PLANE_NAMES[plane]}{number} holds complete lines")
            continue
        for line_number, changes in enumerate(result.lines):
            band_last = result.band_last and line_number == len(result.lines) - 1
            tag = plane << 18 | band_last << 17
            per_plane[plane].append(tag | 1 << 16 | (number & 63) << 10 | (line_number & 1023))
            per_plane[plane] += [tag | word for word in t6.words_from_changes(changes)]
            lines_out[plane].append((key, line_number, result.stats[line_number]))
    return per_plane, lines_out
