"""ITU-T T.6 (MMR) coding of 2,048-pixel lines as the Goldenrod-MMR lanes decode it.

A line is held as its list of changing elements: the strictly increasing
positions, below 2,048, at which the colour differs from the pixel before, with
an imaginary white pixel ahead of pixel 0. Even entries turn the line black and
odd entries turn it white. The first line of a band is coded against an
all-white reference line (an empty list).

Decoding rules of the lane
--------------------------

A line starts with a0 at -1 and the colour white. b1 is the first reference
change to the right of a0 whose new colour is the opposite of the current
colour, and b2 is the reference change after b1. A missing b1 or b2 is 2,048.

* Pass (0001): a0 moves to b2 and the colour stays. b2 must be below 2,048.
* Vertical (V0, VR1-3, VL1-3): a1 = b1 + offset, with a0 < a1 <= 2,048. a1 is
  a change unless it is 2,048, a0 moves to a1 and the colour flips.
* Horizontal (001): a run of the current colour, then a run of the other
  colour, each made of any number of makeup codes and one terminating code.
  The first run counts from max(a0, 0). The position must not pass 2,048 after
  any run code. a1 must lie right of a0 (a first run of 0 is legal only at the
  line start), and a2 must lie right of a1 unless a1 is 2,048. a0 moves to a2.
* The line ends when a0 reaches 2,048. The next line is coded against it.
* At a line start the code may instead be EOFB (two EOL codes), which ends the
  band. An EOL anywhere else, or one not followed by a second EOL, is a bad
  code. Extension codes (0000001xxx) and uncompressed mode are bad codes.

Band errors
-----------

N is the band's length header and E the number of MMR bytes that its bursts
really carry (payload bytes minus 4 minus pad). The lane reads no bit at or
beyond byte min(N, E). A code error is reported when the bits that prove it
all lie before that limit: an illegal bit pattern (the first bit that leaves
every legal code), a position beyond 2,048, or a broken a0, b1 or b2 rule.
Bits that run into the limit while still forming the start of a legal code
end the decoding without a code error. Inside a line, six or more zeros at a
mode code are a code error even there, because only an EOL starts with them.
Then, in this priority:

1. code error, as above;
2. length error, if N differs from E;
3. EOFB error, if no EOFB was found before the limit, or if any bit after EOFB
   up to byte N is 1.

BAND_ERROR bits are 3:0 code error, 7:4 EOFB error and 11:8 length error, bit n
for lane n. The output of a band is every line completed before decoding
stopped, in order. out_band_last is set on the line that EOFB directly
follows, even when a length or trailing-bit error is found after it, so a band
that stops early carries no band_last.

Cost of a line
--------------

The decoder hands the engine one token per codeword: a vertical code, a pass,
or one makeup or terminating code of a horizontal run, with the 001 prefix
taken together with the first run code. For each mode the engine moves the b1
pointer over the reference list, and every entry beyond four in one mode costs
a reference read at four entries per word. The bound of a line is its tokens
plus 16 plus those extra reads.
"""

WIDTH = 2048

PASS = "0001"
HORIZONTAL = "001"
VERTICAL = {0: "1", 1: "011", 2: "000011", 3: "0000011", -1: "010", -2: "000010", -3: "0000010"}
EOL = "000000000001"
EOFB = EOL + EOL

WHITE_TERMINATING = (
    "00110101", "000111", "0111", "1000", "1011", "1100", "1110", "1111",
    "10011", "10100", "00111", "01000", "001000", "000011", "110100", "110101",
    "101010", "101011", "0100111", "0001100", "0001000", "0010111", "0000011", "0000100",
    "0101000", "0101011", "0010011", "0100100", "0011000", "00000010", "00000011", "00011010",
    "00011011", "00010010", "00010011", "00010100", "00010101", "00010110", "00010111", "00101000",
    "00101001", "00101010", "00101011", "00101100", "00101101", "00000100", "00000101", "00001010",
    "00001011", "01010010", "01010011", "01010100", "01010101", "00100100", "00100101", "01011000",
    "01011001", "01011010", "01011011", "01001010", "01001011", "00110010", "00110011", "00110100",
)

BLACK_TERMINATING = (
    "0000110111", "010", "11", "10", "011", "0011", "0010", "00011",
    "000101", "000100", "0000100", "0000101", "0000111", "00000100", "00000111", "000011000",
    "0000010111", "0000011000", "0000001000", "00001100111", "00001101000", "00001101100", "00000110111", "00000101000",
    "00000010111", "00000011000", "000011001010", "000011001011", "000011001100", "000011001101", "000001101000", "000001101001",
    "000001101010", "000001101011", "000011010010", "000011010011", "000011010100", "000011010101", "000011010110", "000011010111",
    "000001101100", "000001101101", "000011011010", "000011011011", "000001010100", "000001010101", "000001010110", "000001010111",
    "000001100100", "000001100101", "000001010010", "000001010011", "000000100100", "000000110111", "000000111000", "000000100111",
    "000000101000", "000001011000", "000001011001", "000000101011", "000000101100", "000001011010", "000001100110", "000001100111",
)

WHITE_MAKEUP = dict(zip(range(64, 1729, 64), (
    "11011", "10010", "010111", "0110111", "00110110", "00110111", "01100100", "01100101",
    "01101000", "01100111", "011001100", "011001101", "011010010", "011010011", "011010100", "011010101",
    "011010110", "011010111", "011011000", "011011001", "011011010", "011011011", "010011000", "010011001",
    "010011010", "011000", "010011011",
)))

BLACK_MAKEUP = dict(zip(range(64, 1729, 64), (
    "0000001111", "000011001000", "000011001001", "000001011011", "000000110011", "000000110100", "000000110101", "0000001101100",
    "0000001101101", "0000001001010", "0000001001011", "0000001001100", "0000001001101", "0000001110010", "0000001110011", "0000001110100",
    "0000001110101", "0000001110110", "0000001110111", "0000001010010", "0000001010011", "0000001010100", "0000001010101", "0000001011010",
    "0000001011011", "0000001100100", "0000001100101",
)))

EXTENDED_MAKEUP = dict(zip(range(1792, 2561, 64), (
    "00000001000", "00000001100", "00000001101", "000000010010", "000000010011", "000000010100", "000000010101",
    "000000010110", "000000010111", "000000011100", "000000011101", "000000011110", "000000011111",
)))

TERMINATING = (WHITE_TERMINATING, BLACK_TERMINATING)
MAKEUP = (WHITE_MAKEUP, BLACK_MAKEUP)


class CodeError(Exception):
    pass


# Line helpers

def changes_from_pixels(pixels):
    changes = []
    previous = 0
    for position, pixel in enumerate(pixels):
        if pixel != previous:
            changes.append(position)
            previous = pixel
    return tuple(changes)


def pixels_from_changes(changes):
    pixels = [0] * WIDTH
    colour = 0
    start = 0
    for position in list(changes) + [WIDTH]:
        if colour:
            pixels[start:position] = [1] * (position - start)
        start = position
        colour ^= 1
    return pixels


def words_from_changes(changes):
    """The 128 output words of a line, pixel 16k in bit 15 of word k."""
    pixels = pixels_from_changes(changes)
    words = []
    for index in range(0, WIDTH, 16):
        value = 0
        for pixel in pixels[index:index + 16]:
            value = (value << 1) | pixel
        words.append(value)
    return words


def check_changes(changes):
    previous = -1
    for position in changes:
        if not previous < position < WIDTH:
            raise ValueError(f"bad change list at {position}")
        previous = position


def run_codes(run, colour):
    """Makeup and terminating codewords of one run, as (kind, value, bits)."""
    if not 0 <= run <= WIDTH:
        raise ValueError(f"run {run} does not fit a line")
    codes = []
    makeup = run - run % 64
    if makeup >= 1792:
        codes.append(("makeup", makeup, EXTENDED_MAKEUP[makeup]))
    elif makeup:
        codes.append(("makeup", makeup, MAKEUP[colour][makeup]))
    codes.append(("terminating", run % 64, TERMINATING[colour][run % 64]))
    return codes


def vertical_name(offset):
    if offset == 0:
        return "V0"
    return f"VR{offset}" if offset > 0 else f"VL{-offset}"


# Reference search

def reference_index(reference, a0, colour, start=0):
    """Index of b1 in the reference list, or len(reference) if there is none."""
    index = start
    while index < len(reference) and reference[index] <= a0:
        index += 1
    if index < len(reference) and index % 2 != colour:
        index += 1
    return min(index, len(reference))


def b1_b2(reference, index):
    b1 = reference[index] if index < len(reference) else WIDTH
    b2 = reference[index + 1] if index + 1 < len(reference) else WIDTH
    return b1, b2


# Encoder

class LineCoder:
    """Codes one line mode by mode, checking each mode against the lane's rules.

    Codes are kept as a list of (name, bits, tokens) entries so that a test can
    insert or replace one.
    """

    def __init__(self, reference):
        self.reference = tuple(reference)
        self.a0 = -1
        self.colour = 0
        self.changes = []
        self.codes = []
        self.pointer = 0

    @property
    def done(self):
        return self.a0 >= WIDTH

    def references(self):
        """Index of b1 in the reference list, b1 and b2."""
        start = max(self.pointer - 2, 0)
        index = reference_index(self.reference, self.a0, self.colour, start)
        self.pointer = index
        return index, *b1_b2(self.reference, index)

    def _add_change(self, position):
        if position < WIDTH:
            self.changes.append(position)

    def pass_mode(self):
        _, _, b2 = self.references()
        if b2 >= WIDTH:
            raise CodeError("pass without b2")
        self.codes.append(("P", PASS, 1))
        self.a0 = b2

    def vertical(self, offset):
        _, b1, _ = self.references()
        a1 = b1 + offset
        if not self.a0 < a1 <= WIDTH:
            raise CodeError(f"vertical {offset} to {a1} from a0 {self.a0}")
        self.codes.append((vertical_name(offset), VERTICAL[offset], 1))
        self._add_change(a1)
        self.a0 = a1
        self.colour ^= 1

    def horizontal(self, first_run, second_run):
        start = max(self.a0, 0)
        a1 = start + first_run
        a2 = a1 + second_run
        if a1 <= self.a0 or a2 > WIDTH or (a2 == a1 and a1 < WIDTH):
            raise CodeError(f"horizontal {first_run} {second_run} from a0 {self.a0}")
        first_codes = run_codes(first_run, self.colour)
        second_codes = run_codes(second_run, self.colour ^ 1)
        bits = HORIZONTAL + "".join(code[2] for code in first_codes + second_codes)
        self.codes.append(("H", bits, len(first_codes) + len(second_codes)))
        self._add_change(a1)
        self._add_change(a2)
        self.a0 = a2

    def encode_rest(self, changes, limit=None):
        """Codes the given line from the current state in the usual way.

        The changes already coded must be the start of `changes`. With a limit,
        stops after that many modes.
        """
        if tuple(changes[:len(self.changes)]) != tuple(self.changes):
            raise ValueError("coded changes do not lead to this line")
        count = 0
        while not self.done and (limit is None or count < limit):
            index = len(self.changes)
            a1 = changes[index] if index < len(changes) else WIDTH
            a2 = changes[index + 1] if index + 1 < len(changes) else WIDTH
            _, b1, b2 = self.references()
            if b2 < a1:
                self.pass_mode()
            elif abs(a1 - b1) <= 3:
                self.vertical(a1 - b1)
            else:
                self.horizontal(a1 - max(self.a0, 0), a2 - a1)
            count += 1
        return self

    @property
    def bits(self):
        return "".join(code[1] for code in self.codes)


def encode_line(reference, changes):
    check_changes(changes)
    coder = LineCoder(reference).encode_rest(tuple(changes))
    if tuple(coder.changes) != tuple(changes):
        raise AssertionError("encoder lost a change")
    return coder


class BandWriter:
    """Collects the MMR bits of one band and the bit at which each line ends."""

    def __init__(self):
        self.parts = []
        self.length = 0
        self.reference = ()
        self.line_ends = []
        self.lines = []

    def add_bits(self, bits):
        self.parts.append(bits)
        self.length += len(bits)

    def add_coded(self, coder, line_ended=True):
        self.add_bits(coder.bits)
        if line_ended:
            self.reference = tuple(coder.changes)
            self.lines.append(self.reference)
            self.line_ends.append(self.length)

    def add_line(self, changes):
        coder = encode_line(self.reference, changes)
        self.add_coded(coder)
        return coder

    def add_eofb(self):
        self.add_bits(EOFB)

    def to_bytes(self):
        bits = "".join(self.parts)
        bits += "0" * (-len(bits) % 8)
        return bytes(int(bits[index:index + 8], 2) for index in range(0, len(bits), 8))


def encode_band(lines):
    writer = BandWriter()
    for changes in lines:
        writer.add_line(changes)
    writer.add_eofb()
    return writer.to_bytes()


# Decoder

def _build_tree(entries):
    root = {}
    for bits, value in entries:
        node = root
        for bit in bits[:-1]:
            node = node.setdefault(bit, {})
            if not isinstance(node, dict):
                raise ValueError(f"code {bits} is not prefix free")
        if bits[-1] in node:
            raise ValueError(f"code {bits} is not prefix free")
        node[bits[-1]] = value
    return root


def _mode_entries():
    entries = [(PASS, ("P",)), (HORIZONTAL, ("H",)), (EOL, ("EOL",))]
    entries += [(bits, ("V", offset)) for offset, bits in VERTICAL.items()]
    return entries


def _run_entries(colour):
    entries = [(bits, ("terminating", run)) for run, bits in enumerate(TERMINATING[colour])]
    entries += [(bits, ("makeup", run)) for run, bits in MAKEUP[colour].items()]
    entries += [(bits, ("makeup", run)) for run, bits in EXTENDED_MAKEUP.items()]
    return entries


MODE_TREE = _build_tree(_mode_entries())
RUN_TREES = (_build_tree(_run_entries(0)), _build_tree(_run_entries(1)))
EOL_TREE = _build_tree([(EOL, ("EOL",))])


class LineStats:
    def __init__(self):
        self.tokens = 0
        self.extra_reads = 0
        self.modes = []
        self.end_bit = 0
        self.changes = ()

    @property
    def bound(self):
        return self.tokens + 16 + self.extra_reads


class BandResult:
    def __init__(self):
        self.lines = []
        self.stats = []
        self.eofb_bit = None
        self.stop = None
        self.stop_bit = 0
        self.reason = ""
        self.error = None
        self.used_codes = set()

    @property
    def band_last(self):
        return self.eofb_bit is not None and bool(self.lines)


class _Out(Exception):
    pass


class _Bad(Exception):
    def __init__(self, bit, reason):
        super().__init__(reason)
        self.bit = bit
        self.reason = reason


class _Reader:
    def __init__(self, data, limit_bits):
        self.bits = "".join(f"{byte:08b}" for byte in data)[:limit_bits]
        self.position = 0

    def read(self, tree):
        node = tree
        position = self.position
        while True:
            if position >= len(self.bits):
                raise _Out()
            node = node.get(self.bits[position])
            position += 1
            if node is None:
                raise _Bad(position, "illegal code")
            if not isinstance(node, dict):
                start = self.position
                self.position = position
                return node, start


def decode_band(data, length_header=None):
    """Decodes the MMR bytes of one band.

    `data` is what the bursts carry after the length header and before the pad,
    so E is len(data). N defaults to E.
    """
    real_length = len(data)
    if length_header is None:
        length_header = real_length
    limit = 8 * min(length_header, real_length)
    reader = _Reader(data, limit)
    result = BandResult()
    reference = ()

    try:
        while True:
            stats = LineStats()
            changes = []
            a0 = -1
            colour = 0
            pointer = 0

            while a0 < WIDTH:
                start_index = reference_index(reference, a0, colour, max(pointer - 2, 0))
                b1, b2 = b1_b2(reference, start_index)
                try:
                    mode, code_start = reader.read(MODE_TREE)
                except _Out:
                    if a0 >= 0 and reader.bits[reader.position:reader.position + 6] == "000000":
                        raise _Bad(reader.position + 6, "zeros of an EOL inside a line")
                    raise

                if mode[0] == "EOL":
                    if a0 >= 0:
                        raise _Bad(reader.position, "EOL inside a line")
                    reader.read(EOL_TREE)
                    result.eofb_bit = code_start
                    result.stop = "eofb"
                    return _finish(result, data, length_header, real_length, reader)

                if mode[0] == "P":
                    if b2 >= WIDTH:
                        raise _Bad(reader.position, "pass without b2")
                    a0 = b2
                    stats.tokens += 1
                    stats.modes.append(("P", colour))

                elif mode[0] == "V":
                    a1 = b1 + mode[1]
                    if not a0 < a1 <= WIDTH:
                        raise _Bad(reader.position, "vertical code outside a0 and the line end")
                    if a1 < WIDTH:
                        changes.append(a1)
                    stats.tokens += 1
                    stats.modes.append((vertical_name(mode[1]), colour))
                    a0 = a1
                    colour ^= 1

                else:
                    base = max(a0, 0)
                    first_run, tokens_first = _read_run(reader, colour, base, result)
                    a1 = base + first_run
                    if a1 <= a0:
                        raise _Bad(reader.position, "horizontal a1 not right of a0")
                    second_run, tokens_second = _read_run(reader, colour ^ 1, a1, result)
                    a2 = a1 + second_run
                    if a2 == a1 and a1 < WIDTH:
                        raise _Bad(reader.position, "horizontal a2 equal to a1")
                    for position in (a1, a2):
                        if position < WIDTH:
                            changes.append(position)
                    stats.tokens += tokens_first + tokens_second
                    stats.modes.append(("H0" if second_run == 0 else "H", colour))
                    a0 = a2

                end_index = reference_index(reference, a0, colour, max(start_index - 2, 0))
                advance = end_index - start_index
                if advance > 4:
                    stats.extra_reads += (advance - 4 + 3) // 4
                pointer = end_index

            stats.end_bit = reader.position
            stats.changes = tuple(changes)
            result.lines.append(stats.changes)
            result.stats.append(stats)
            reference = stats.changes

    except _Out:
        result.stop = "out"
        result.stop_bit = reader.position
    except _Bad as bad:
        result.stop = "code"
        result.stop_bit = bad.bit
        result.reason = bad.reason

    return _finish(result, data, length_header, real_length, reader)


def _read_run(reader, colour, base, result):
    run = 0
    tokens = 0
    while True:
        (kind, value), _ = reader.read(RUN_TREES[colour])
        run += value
        tokens += 1
        result.used_codes.add((colour, kind, value))
        if base + run > WIDTH:
            raise _Bad(reader.position, "run beyond the line end")
        if kind == "terminating":
            return run, tokens


def _finish(result, data, length_header, real_length, reader):
    if result.stop == "eofb":
        result.stop_bit = reader.position
    if result.stop == "code":
        result.error = "code"
    elif length_header != real_length:
        result.error = "length"
    elif result.stop == "out":
        result.error = "eofb"
        result.reason = "no EOFB before the band end"
    else:
        tail = "".join(f"{byte:08b}" for byte in data)[reader.position:8 * length_header]
        if "1" in tail:
            result.error = "eofb"
            result.reason = "bits after EOFB"
    return result
