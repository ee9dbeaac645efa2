Goldenrod-MMR specification
===========================

Goldenrod-MMR decodes the MMR (ITU-T T.6) bands of a CMYK inkjet press into
raster lines. The raster processor codes each band of each plane, 2,048 pixels
wide, as its own byte-aligned MMR stream ending in EOFB, behind a length
header. Bands arrive interleaved in tagged bursts on a 16-bit link, wait in a
shared two-port SRAM in one queue per lane, and are decoded by four identical
lanes. An output merger sends the finished lines on a 16-bit port with a
forwarded clock. The chip is built in IHP SG13G2 with the kit's SRAMs and I/O
cells and runs at 118 MHz at the slow corner (1.08 V, 125 C).

The pins, the link format, the output format, the registers and the JTAG
instructions are given in the interface document. This page describes how the
chip works inside, the rules that its blocks follow, and the budgets that the
implementation is held to.

Data flow
---------

.. code-block:: text

   rx pads -> link receiver -> 16 x 32 async FIFO -> dispatcher -> queue SRAM 512x32
                 (rx_clk)                             (core_clk)      128 words a lane
                                                            |
              +-----------------+-----------------+---------+---------+
              v                 v                 v                   v
           lane 0            lane 1            lane 2              lane 3
   aligner, decoder, engine, expander; 2 x 512x64 change SRAMs, 256x32 raster SRAM
              |                 |                 |                   |
              +-----------------+--------+--------+-------------------+
                                         v
                         output merger -> output registers -> east pads
                          (core_clk)        (core_clk / 2)

==================  ==============  ===================================================  ========  ========
unit                clock           job                                                  plan      measured
==================  ==============  ===================================================  ========  ========
link receiver       rx_clk          capture, packing to 32 bits, FIFO write,             600       1,900
and FIFO                            ``rx_stall``; 16 x 32 FIFO
dispatcher          core_clk        headers and link rules, band table, lane             1,900     3,300
                                    assignment, queues, band records, read arbitration
lane (each of 4)    lane clock      bit aligner, mode and run-length decoder,            6,000     11,400
                                    changing-element engine, raster expander
output merger       core_clk, /2    per-plane order, round robin, header word, output    1,200     1,200
                                    registers
SPI register port   core_clk        synchronized SPI slave, control and status           1,300     540
MBIST               core_clk        March C- sequencer and 13 collars                    1,700     1,400
TAP                 tck             IEEE 1149.1 controller, instructions, boundary       2,200     1,000
                                    register
clocks and resets   all             divider, clock mux, gates, reset synchronizers       200       100
==================  ==============  ===================================================  ========  ========

The measured counts are kit cells after synthesis of each unit on its own
(Yosys and ABC with the slow Liberty, SRAMs and buffers aside), taken from the
units' first synthesis. The chip comes to about 55,000 logic cells, not
31,000. The difference is in the lanes and the FIFO: the aligner keeps 128
bits of history so that the decoder can restart at a line end, the front end
decodes any code of up to 16 bits in one cycle, and every small FIFO
(tokens, reference words, changes, descriptors, link words) is built of
flip-flops with a multiplexer in front, because the kit has no enable
flip-flop. These serve the function and are not padding. The planned size is
therefore corrected to about 55,000 cells, which stays below the ceiling of
62,000. The die grows to match, since the outline is set from the synthesized
area at 53% utilization (see Die outline).

The chip synthesized whole comes to more than the units' sum. At the first
RTL freeze it had 82,491 logic cells (sign-off size check, buffers and ties
aside, runs/signoff-03), with the engine's flags computed a cycle ahead
86,609, with the expander's staged writes and the aligner's new pick
85,953, with the dispatcher's lane pick in the copy cycle 86,018 (pass E),
with the expander's eight-entry fill queue, the registered lane clock
request and the engine's kept register copies 89,215 (release 1.1, commit
3b73795), with the sixteen-entry fill queue and the decoder's EOL flag
91,658 (commit e206be0, runs/droute-09), and with the descriptor released
before its fill words 91,980 (release 1.2, commit d0588a6, runs/droute-10).
The flow synthesizes the chip
flat with ABC's script for the 8.47 ns period, which duplicates logic on
the long cones that the units' own runs did not time, and every flop that
has no reset in the RTL takes a tie cell. The size check allows 1.5 times
the ceiling, 93,000 logic cells.

=====================  ==========
count                  logic cells
=====================  ==========
required (plan)        31,000
units, measured        about 55,000
chip, first freeze     82,491
chip, engine flags     86,609
chip, expander staged  85,953
chip, lane pick        86,018
chip, release 1.1      89,215
chip, EOL flag         91,658
chip, release 1.2      91,980
size check ceiling     93,000
=====================  ==========

``LANES`` is a parameter of the core, set to 4. The architecture accepts 3 or 4.
Four lanes give one lane per plane and 13 SRAMs. Three lanes miss the 43,000
lines/s that the requirements give for them. On lines of 2,048 changes, over
every alignment of the planes' lines, the slowest plane runs at 37,722 lines/s
at worst with all planes at 3 bits per change, and at 42,242 lines/s at worst
with plane C at 1 bit per change (runs/link-rule-03, see Link and dispatcher).

Link and dispatcher
-------------------

The link receiver samples ``rx_valid`` and ``rx_data`` in flip-flops at the
pins, packs two link words into one 32-bit word and writes it into a 16-word
asynchronous FIFO with Gray-coded pointers. The dispatcher reads the FIFO on
core_clk. A burst header is checked against the link rules of the interface
document, and the payload words are written into the lane's queue through
port A of the queue SRAM. Each lane owns a fixed region of 128 words.

The band table holds, for each plane, its open band (number, lane, and whether
its data is being dropped) and, for each lane, whether it holds an open band.
At a band's first burst the dispatcher picks a lane that holds no open band,
preferring the lane of the plane's previous band, and tells the merger the
band's plane and lane. The pick is made in the cycle that copies the header's
table entry, from the table and the lane resets of that cycle, so that the
resets and the priority pick stay off the path into the lanes' records; the
decision in the next cycle takes the picked lane only if no reset has started
on it meanwhile, and otherwise the header is copied and picked again. The
sender keeps at most ``LANES`` bands open, so such a lane always exists. A lane's queue is a FIFO, so a new band may queue behind
the tail of the lane's previous band.

For each lane the dispatcher keeps a four-entry record FIFO of the bands in
its queue: plane, band number and, once the last burst is written, the queue
position of the band's last word and its pad bytes. A last burst whose lane
has four records waits. The read side serves the lanes round robin on port B,
one read per cycle, into a small prefetch buffer per lane, and presents the
words with the band's tag, a last-word flag and the pad count. A lane that
ends a band early asks the dispatcher to skip, and the dispatcher drops the
rest of that band, including words still to come, up to its recorded end.

When the head burst's queue is full the dispatcher stops reading the FIFO. The
other lanes are then blocked too (head-of-line blocking). The link rules keep
this short. Bursts carry at most 64 words, and the sender gives the next burst
to the open band whose plane is furthest behind in raster lines. A plane coded
at 1 bit per change then gets one burst for each three of a plane at 3 bits
per change. A burst only goes to the least advanced band, and a band never
opens further behind than the least advanced of the other planes, so the open
bands stay within the lines of one burst of each other, which is one line on
dense halftone. The lanes decode a dense line in about the same time. When the
head burst waits for room in its queue, the other queues therefore hold data of
about the same line, and the other lanes seldom run dry meanwhile.

The raised count matters with three lanes. One plane then waits for a lane
while the other three advance, and its next band opens when another band
closes. Counted from its own lines, that band would open a whole band behind
and take every burst until it had caught up. Its queue would fill and block
the FIFO while the other two lanes ran dry, which holds the press at about
29,000 lines/s. A plane that is ahead keeps its count, because its lane may
still hold the tail of its previous band. With four lanes every plane reopens
at once, and the raised count leaves the burst order of the workloads below
unchanged.

With three lanes a band also opens behind the tail of another plane's band,
and its first line, coded against white, takes about 6 bits per change, six
bursts on a line of 2,048 changes. In whole lines its count would not move
until that line was sent, so it would take most of them in one run. Its
queue fills while the lane is still decoding the tail, the FIFO head waits for
room and the other two lanes run dry. The tail is longest behind a plane at
1 bit per change, whose 128 words hold two lines, about 4,100 cycles of
decoding. With fewer than 4 lanes the sender therefore also counts the share of
the line being sent, and the new band's bursts alternate with the others'. With
four lanes the bands open together, and whole lines stagger their first lines,
which the link could not carry all at once, so the count stays in whole lines.

==================================================  =====================  ==========
sustained workload, lines of 2,048 changes          three lanes            four lanes
==================================================  =====================  ==========
all planes at 3 bits per change, 12 bands of 8      39,999 (CK, K)         54,862
plane C at 1 bit per change, 12 bands of 8          42,242 (CY)            54,864
all planes at 3 bits per change, 6 bands of 16      37,722 (CK)            56,248
plane C at 1 bit per change, 6 bands of 16          42,422 (CYK)           56,248
all planes at 3 bits per change, 3 bands of 24      42,339 (CY)            56,801
plane C at 1 bit per change, 3 bands of 24          42,329 (CYK)           56,798
==================================================  =====================  ==========

Each row holds press lines/s of the slowest plane, counted from its fourth line
header to its last, measured by the testbench on the RTL with the output never
stalled (``tests/throughput/lane_rate.py``, runs/link-rule-03). Line A changes
at every pixel (2,048 changes) and line B at every pixel but the first (2,047).
Planes at 3 bits per change alternate A and B, coded in VL1 and VR1, and plane
C at 1 bit per change repeats A, coded in V0. A band's first line is coded in
horizontal mode at 6 bits per change. Bands have an even number of lines, so
each plane starts every band on the same line, and the alignment is the choice
of the planes that start on A. Each row gives the lowest figure over the
sixteen alignments, or the eight in which C starts on A, and in brackets the
planes that start on A where it was measured.

A line takes 2,054 cycles, so three lanes that never idled would give 43,087
lines/s. In every alignment some of this is lost at band starts. A first line
needs twice the bits of the others, and while the link carries it and feeds the
other two lanes, the lane that opened the band waits up to about 720 cycles
(runs/link-rule-02). More is lost at the start and the end of the stream, where
fewer than three bands decode. Four planes share three lanes, so one plane, K
in these runs, opens its first band a band after the others, and in most
alignments it also ends a band after them, which its count does not take in.
With all planes at 3 bits per change in the alignments CK and K, and CMK in
bands of 16, the bands open so that Y falls a band behind and decodes its last band alone after the other planes
have ended. Y's count runs from the start of the stream, so it takes in that
band: with all planes at 3 bits per change in 6 bands of 16, Y's last header
comes 280 us after M's, and Y runs at 37,722 lines/s. In every other alignment
the slowest plane runs at 42,131 to 42,600 lines/s. Four lanes give one lane
per plane, and the alignment moves them by at most 6 lines/s. They wait about
810 cycles at each band start, for the same reason as three.

``rx_stall`` rises when the FIFO holds 10 words or more, as seen from rx_clk.
The sender stops within 8 rx_clk cycles, so at most 8 more link words (4 FIFO
words) arrive, plus 2 rx_clk cycles of pointer synchronization, which leaves
2 words of margin.

Lanes
-----

A lane decodes one band at a time. The band stream starts with its 4-byte
length header N. The dispatcher marks the band's last word, so the lane also
knows E, the number of MMR bytes that the bursts really carry. The band is
decoded in four stages.

The bit aligner keeps 128 bits of the stream and presents a 32-bit window at
the current bit position. The mode decoder turns one codeword per cycle into a
token: a vertical offset, a pass, one code of a horizontal run (the 001
prefix is decoded together with the first run's first code), or the band's
end. It tracks the colour itself so that it can decode ahead, and tags each
token with the bit offset just after it.

The window update is the lane's tightest loop, because the code's length,
found from the window, selects the next window in the same cycle. To keep the
decision whether a code is taken out of that select, the decoder takes a code
only when it is sure to fit. That is the case when the window holds at least
16 valid bits (the longest code), or when the same code already fitted in the
cycle before and the window has not moved since. The aligner then keeps the
window unchanged on a signal from the leading zeros and the decoder's state
alone, without the code's length. In a complete band every code has at least
the 24 bits of EOFB behind it, and the window stays at 16 bits or more while
words keep arriving, so the second case only arises when the lane's queue runs
dry or the band is cut short. A code then takes two cycles.

The changing-element engine holds a0, the colour and a window of eight
reference-line entries, refilled by one 64-bit word (four entries) per cycle
from the reference-line SRAM. Its one-cycle step compares a0 with the window,
selects b1 and b2 and applies the token. New changes are packed four to a
word into the current-line SRAM and pushed into a FIFO to the expander. The two
512x64 SRAMs swap roles at every line. A line of 2,048 changes fills 512 words,
which is the SRAM's depth.

Only the engine sees a line end (a0 reaching 2,048). It then drops the younger
tokens, restarts the decoder at the bit offset after the line's last token
with the colour reset to white, and starts the next line. The decoder
registers the restart before it acts on it, so the first token of the new
line is valid at most 4 cycles after the restart. The first line of a band is decoded against an all-white
reference line.

The raster expander turns the changes into 32-pixel words and writes them into
the 256x32 raster SRAM, which holds four lines (slot s at addresses 64s to
64s+63, pixel 32k in bit 31 of word k). When a line is complete and the engine
has seen whether EOFB follows it, the expander pushes a line descriptor
(plane, band, line number, last flag, slot) to the merger. At the band's end,
good or not, it pushes a band-end marker.

A change or pass that lands in the word being built or the next one is
applied to that word. One that lands further on leaves the words in between
as a fill range of one colour, and the line end leaves one up to word 63. The
ranges wait in a sixteen-entry fill queue and are written one word per cycle
whenever no change word needs the port. The depth comes from lines that end in long jumps. Each jump
writes the word that it leaves and leaves a range behind it, so while the
jumps arrive one per cycle the port has no free cycle and the ranges pile up.
Sixteen entries, with the event FIFO in front, take a line that ends in 25
jumps of 64 pixels without holding the engine past its overhead. The fills
are then written in the free port cycles of the next line while the engine
goes on.

The expander decides each cycle whether the event at its head can be applied,
and that decision drives the word being built, the fill queue, the event FIFO
and the SRAM port. To keep it off the long wires, the word to be written goes
through one staging register before the port registers at the SRAM's pins, and
a descriptor or marker goes through one staging register before it enters the
descriptor FIFO. A word decided in cycle n is on the SRAM's pins in cycle n+2
and is written at the end of that cycle. A descriptor pushed in cycle n enters
the FIFO at the end of cycle n+1, and it is pushed at the earliest in the cycle
after the decision on the line's last word, so the merger never sees a
descriptor before that word is written.

A line's descriptor does not wait for its fill words. Once the line has
ended and every older line is filled, its descriptor is pushed as soon as
words 0 and 1 are written, and its remaining fills follow in the free port
cycles of the next line. The merger reads words 0 and 1 of a line back to
back, but holds at most two words read ahead, so it reads every later word
only after sending one, at least four cycles apart. The lane registers the
merger's reads of its raster SRAM, and when the last one comes within two
words of the released line's lowest pending fill word, fills take the port
ahead of the next line's change words. The next line is therefore held only
when it needs every port cycle while the merger is close behind the fills.
For example, a line that ends in 24 jumps of 64 pixels still has about 20
fill words queued above word 16 when its descriptor leaves. The next line
writes a word only every 16 cycles or so in its dense part, so the fills are
done long before the merger reaches word 16, about 70 cycles after the push.

The margins come from the pipelines. A fill decided in cycle n is written at
the end of cycle n+2, and a read issued in cycle m samples the SRAM at the end
of cycle m+1, so the read sees the fill if m is at least n+2. A read of word w
in cycle m reaches the lane's register in cycle m+2 and gives fills the port
from cycle m+3, by which time every word below w+2 has been written the same
way, so word w+2 is decided in cycle m+3 at the latest and read no earlier
than m+8, three cycles to spare. Words 0 and 1 are read in cycles p+4 and
p+5 at the earliest after a push in cycle p, before any read can act, so they
are written first, with the same priority over the next line if needed.

Cycle bound
~~~~~~~~~~~

The engine retires one token per cycle. The design's bound is that a line
takes at most its tokens plus 16 cycles, plus one cycle for each reference
word that it must read beyond the window's refill of four entries per cycle.
The extra words arise only on a long horizontal run or a chain of VR3 steps
over a dense reference line. The testbench holds the lines of its line-bound
cases to this bound. A pass covers at least two pixels, so changes plus
passes never exceed 2,048. The code that takes a line to pixel 2,048 places
no change, so the worst line in vertical and pass modes has 2,048 changes,
2,049 tokens and a bound of 2,065 cycles.

The requirements ask for at most changes plus 16 cycles a line, and this
bound is weaker. Tokens exceed changes by the passes, by the makeup codes of
runs of 64 pixels or more, and by the code that ends the line. On a line
coded in vertical mode the bound is its changes plus 17, but the engine
takes fewer cycles, because it uses only about 6 of the 16. The dense line
of the fill jump sweep (992 changes, 993 tokens) took 999 cycles when the
expander did not hold it (runs/rtl-lane-check-01), so dense halftone coded
in vertical mode meets the requirement.

Lines with passes, and long runs or VR3 chains over a dense reference line,
miss it. Passes give the worst case, since each adds a cycle for at least
two pixels, while a run or a VR3 step adds at most about one for every four
pixels that it covers. The worst line is all white under a reference line
with 2,048 changes. It is 1,024 passes and the V0 that ends it, which makes
1,025 tokens and no change, so its bound is 1,041 cycles against the
requirement's 16, or 1,025 over. The ``lines`` case holds this line (band
C2, line 1).

Of the 16 cycles of overhead, at most 5 are the turnaround from a line's last
write to its first read as the reference line, and at most 4 are the decoder's
restart. A restart loads two words, so the window holds at least 33 bits, or
all the bits up to the band's end, and the decoder's two-cycle codes (see
Lanes) never occur on a complete band whose words arrive in time.

The expander writes at most one word per cycle and works alongside the
engine. A line costs it at most max(changes, 64) plus a few cycles, so it only
limits sparse lines, which the output port limits anyway. Its staging
registers add a cycle of latency to each word write and each descriptor, and
nothing to this rate.

The fill queue keeps the engine within this bound on lines that end in long
jumps. In the fill sweep (``make fill-sweep``, runs/rtl-fill-04), lines that
end in 1 to 24 jumps spread over the words after a dense part are never held,
and lines that end in 1 to 25 jumps of 64 pixels are held for at most 6
cycles, inside their overhead. A line that changes only in its last word,
followed by a line that is dense from word 2, is not held at all (review E-6).

Because a descriptor leaves before the line's fills, the header of such a
line no longer waits for the two port cycles that each jump needs. The sweep
holds the header of every line coded in vertical mode to the requirement. It
must follow the header before it by at most the line's changes plus 16
cycles where that is at least the 258 cycles that the port takes for the
129 words of the line before, and by the output time of 264 cycles where
it is less. Lines that end in 1 to 23 jumps of 64 pixels meet it with 5 to 9
cycles to spare, and lines that end in 25 leave at the output time. With 24
jumps a line has 246 changes, and its header is 264 cycles after the one
before, 2 more than its changes plus 16, because the merger's turnaround
from a line's last word to the next header adds 6 cycles to the port's 258.
This miss stands in ``signoff/pending`` as ``fill-sweep``.

Decoding errors
~~~~~~~~~~~~~~~

A band's output is every line completed before its first error, in order.
``out_band_last`` is set on the line that EOFB directly follows. The errors are
taken in this order:

1. A code error, if no legal code starts at the current bit before byte
   min(N, E), or the engine finds a change that is not right of a0 (after a
   pass mode a0 is b2, and at a line start it lies before pixel 0), or a
   position beyond 2,048 after any code, a makeup code included, even when
   the data ends before the run's terminating code. The 1-D extension codes
   of T.6 and an EOL inside a line count as code errors. Only an EOL starts
   with six zero bits, so inside a line data that ends after six or more
   zeros where a mode code is due is a code error too, while five or fewer
   can still begin VR3 or VL3 and fall under rule 2. A zero run is legal only
   as the first run of a line or as the second run when a1 is 2,048, a pass
   needs b2 below 2,048, and any number of makeup codes may precede a
   terminating code.
2. Otherwise, when decoding reaches byte min(N, E) without EOFB, a length
   error if N and E differ, else an EOFB error. This holds too when the data
   ends at a line start inside EOFB (an EOL and part of the second), which is
   therefore not an EOL inside a line. Pad bytes may hold any value and are
   never decoded.
3. When EOFB is decoded, a length error if N and E differ, else an EOFB error
   if any bit after EOFB up to byte N is 1.

On an error the lane drops the line in progress, sets its bit of
``BAND_ERROR``, asks the dispatcher to skip the rest of the band and pushes
the band-end marker. The next band in the queue decodes normally.

Band life cycle
---------------

A band is open from its first burst to its last, and finished when the merger
takes its band-end marker, after its last line has left. Neither the lane
reaching the band's end nor ``out_band_last`` finishes it. A band with no
lines still passes its marker to the merger and is retired in plane order.
The rules below were settled with the Murphi models of the link protocol and
of the dispatcher's pipeline (two lanes, two planes, three bands, two-burst
queues), and each was found as a counterexample of a model that broke it.

- A lane may take a new band while its previous, closed band still decodes.
  The new band queues behind it.
- A lane in reset is not free. A first burst waits while no lane is free,
  which can only happen during a lane reset.
- The dispatcher holds a last burst while the lane's band records are full,
  and a first burst while its plane's list in the merger is full.
- After a lane reset the rest of the lane's open band is dropped up to and
  including its last burst, and the plane counts as open meanwhile. A burst
  that the dispatcher has already given to the lane is dropped too.
- A lane reset removes every band of the lane from the merger's plane lists at
  once, closed or open.
- The dispatcher takes one header at a time (header, lane decision, payload),
  so a header always sees the band table as written by the header before it.

The models leave out the words inside a burst, band errors, a line cut short by
a reset, more than one reset per run and the depth of the merger's plane lists.

Output merger
-------------

The merger keeps, for each plane, the list of lanes that hold its unfinished
bands, in order of their first bursts. It serves the lanes round robin, a whole
line at a time, among lanes whose next descriptor belongs to the oldest
unfinished band of its plane. A band-end marker removes the band from its
plane's list and sends nothing. A line goes out as a header word and 128 data
words read from the lane's raster slot through port B of the raster SRAM on
core_clk.

Each plane's lines therefore leave in order even when its consecutive bands
sit in different lanes. A band is complete in its queue before the next band of
its plane opens, so a band that waits for an older one never waits for the
link, and the merger never waits for one plane beyond that. The Murphi models
of the link protocol and of the dispatcher's pipeline check this argument.

The output registers are clocked by core_clk_div2, taken from a buffer after
the divider's toggle register. The merger stages each word for two core_clk
cycles in step with the divider's phase. ``out_stall`` passes through a
two-flop synchronizer, and at most 4 words leave after it rises.

Clocks
------

=============  ==========  ===================================================
clock          period      source and use
=============  ==========  ===================================================
core_clk       8.47 ns     south pad; balanced tree with one gated branch per
                           lane, SRAM clock pins early (see Budgets)
lane clock n   8.47 ns     sg13g2_slgcp_1 on core_clk, enabled while lane n is
                           busy and one cycle after, in a reset, during MBIST,
                           and by ``scan_en``
core_clk_div2  16.94 ns    toggle register and buffer; output registers
out_clk        16.94 ns    falling-edge register of core_clk, forwarded
rx_clk         10 ns       west pad, from the sender; receiver and FIFO write
tck            100 ns      south pad; TAP and boundary register
=============  ==========  ===================================================

In test mode a clock mux feeds core_clk to the output registers in place of
core_clk_div2, so that they shift with the rest of their chain.

Crossings
~~~~~~~~~

============================  ==================================================
crossing                      scheme
============================  ==================================================
link words, rx_clk to core    16-word FIFO, Gray pointers through two flops
FIFO overflow flag            sticky level, two-flop synchronizer
link accept, core to rx_clk   level, two-flop synchronizer
resets                        asynchronous assertion, release through two flops
                              in each domain
SPI pins                      two-flop synchronizers; SCK is at most 10 MHz, so
                              every SCK phase lasts at least five core_clk
                              cycles and the pins stay out of the clock tree
``out_stall``                 two-flop synchronizer
MBIST start, tck to core      toggle, two-flop synchronizer
MBIST status, core to tck     ``running`` and ``done`` through two flops; fail
                              flags and addresses are stable once ``done`` is 1
============================  ==================================================

Resets
------

The interface document lists each reset with its minimum length and what it
clears. Inside, ``rst_n`` goes through one reset synchronizer per domain. The
data path (link receiver, FIFO, dispatcher, merger, output registers) has its
own synchronizers, cleared also by the SPI link reset and by the MBIST hold.
Each lane has its own synchronizer, cleared by the data path clear and by its
SPI lane reset.

A lane reset waits until the merger has finished any line that it is sending
from that lane, because the line's raster slot must not be rewritten while it
is read. While lane n is held, the dispatcher empties its queue and band
records and marks its open band as dropping, so that the band's later bursts
are read and discarded and its last burst closes it. The merger removes every
band of lane n from its plane lists, closed or open, so that no plane waits
for a band that will never finish.

After ``rst_n``, a link reset or MBIST, ``rx_stall`` stays high until
software sets ``CTRL.LINK_EN``. The link has no start-of-burst mark, so the
sender cannot be resynchronized in the middle of a burst. Software must first
make the sender drop its open bands, and the first word accepted after
``LINK_EN`` is the high half of a first-burst header.

In test mode every reset synchronizer passes ``rst_n`` through, and the SPI
resets and the MBIST hold are blocked, so that shifting data through their
registers resets nothing.

MBIST
-----

MBIST is started through the TAP (MBIST_CTRL) and runs on core_clk. Entry:

1. The sequencer asserts ``stop``. The dispatcher stops reading the FIFO and
   ``rx_stall`` rises, ``LINK_EN`` is cleared, and the merger finishes the
   line that it is sending and then sends nothing.
2. When the merger is idle, the data path is held in reset. Every functional
   SRAM enable is then low, and the lane clocks are forced on.
3. Two cycles later BIST_EN rises on all 13 SRAMs, and two cycles after that
   the collars are cleared and March C- starts.

All 13 SRAMs run March C- in parallel, one operation per cycle (⇕w0, ⇑r0w1,
⇑r1w0, ⇓r0w1, ⇓r1w0, ⇕r0), 5,120 operations over 512 addresses. A 256-word
macro is idle above address 255. Writes go through port A's BIST pins and
reads, on the two-port SRAMs, through port B's. Each collar compares the
registered read data two cycles after the read, and keeps a fail flag and the
first failing address. After the last read, BIST_EN falls two cycles before
``done`` is set. The data path stays held, with ``rx_stall`` high, until a link
reset or ``rst_n``, because the SRAM contents are lost. A run takes about
5,200 core_clk cycles.

Test
----

There are eight scan chains of equal length, within 1%. The flip-flops are
split into eight regions by placement, with equal counts, and each chain is
ordered by position, after the layout-aware Illinois scan architecture
(partition by proximity, then order by coordinates). A lockup latch
(sg13g2_dllrq_1) sits wherever a chain passes from one clock domain to another,
in either direction, clocked by the launching domain. Every chain starts with
rx_clk flip-flops, kept together, and goes on in core_clk, so that it crosses
once and its scan input, an ``rx_data`` pin timed from ``rx_clk`` in the
function modes, never crosses into core_clk there. ``rx_data[7:0]`` carry scan
in and ``rx_data[15:8]`` scan out in test mode. No chain ends on a
synchronizer's first stage. The TAP and the boundary register are not on a
chain.

Budgets
-------

SRAM read path
~~~~~~~~~~~~~~

The slow-corner Liberty gives 6.4 to 6.6 ns from clock to read data. With
8.47 ns, 0.25 ns of uncertainty and 5% derate on the macro, about 1.2 ns is left
for wire and skew, so read data is registered by a row of flip-flops along
each macro's pin edge with no logic in between.

Early SRAM clocks
~~~~~~~~~~~~~~~~~

The same Liberty asks for about 1.05 ns of hold on DIN and BM and 0.85 ns on
ADDR at the slow corner, against about 0.4 ns from a flip-flop's clock to its
output. Every SRAM clock pin is therefore clocked about 0.7 ns before the
flip-flops around it. The inputs have 0.6 to 0.9 ns of negative setup, so
there is room, and the read path gains the same 0.7 ns.

Output port
~~~~~~~~~~~

The output registers change on the rising edge of core_clk_div2, and
``out_clk`` rises half a core_clk period earlier. The receiver samples on
``out_clk`` rising, 12.7 ns after the data changed and 4.24 ns before they
change again. With 7.6 ns of output delay the chip has 12.7 - 7.6 = 5.1 ns
for its clock-to-output skew between data and ``out_clk``, and 4.2 ns for hold,
so neither depends on matching two pad paths closely.

TAP
~~~

``tdo`` changes on the falling edge of TCK, as IEEE 1149.1 requires, and must be
valid within half a period of that edge. The constraint is an output delay of
50% of the period against the falling edge.

Throughput
~~~~~~~~~~

A dense halftone line has at most 2,048 changes and takes at most 2,065
cycles (see Cycle bound), which is 57,143 lines/s at 118 MHz, 14% above the
press's 50,000. At 3 bits per change a plane line is 6,144 bits, so four
planes at 50,000 lines/s need 1.23 Gb/s of the link's 1.6 Gb/s. The output
needs 0.42 Gb/s with its header words, of 0.94 Gb/s. Each lane's share of
queue port B is one 32-bit word every four cycles, 8 bits per cycle, against
3 that it needs.

IR drop
~~~~~~~

The limit is 2% per rail at 1.25 times the peak workload. Static drop scales
with current, so the bar at the peak itself is 1.6%, or 19.2 mV of 1.2 V. The
kit's Liberty gives 69 to 80 pJ per access of a 512x64 SRAM, so MBIST, with all
13 SRAMs active every cycle, draws about 90 mW of SRAM power in the middle of
the core, against 25 to 45 mW in function. The grid is sized from MBIST and
both workloads are held to the same bar. The chip is flat, so there is no
lower level to share the budget with.

Die outline
~~~~~~~~~~~

The plan's area is 0.76 mm² of cells after scan and repair plus 1.74 mm² of
SRAMs. At 53% utilization over the core less the northeast keep-out (a square
of one fifth of the core side, so 4% of the core), the core side is
sqrt((0.76 + 1.74) / 0.53 / 0.96), about 2.21 mm. The platform's pad ring stands
140 um in from the die edge and is 180 um deep, so the die is the core plus
twice 320 um and the core ring, about 2.9 mm. A side then holds 28 I/O cells
of 80 um, enough for the 23 pads of the west and east sides. The outline is
fixed at RTL freeze from the synthesized area.

The rule counts the cell area after scan replacement (14.5 um² more a flop)
with 15% for repair and the clock tree, plus the SRAMs, at 53% over the core
less the keep-out. It was applied once, to the netlist of the first freeze.
The floorplan script now holds the resulting outline as fixed numbers and
only reports what the rule would give for the current netlist (2,542.3 um
of core for the current RTL, against the fixed 2,532.6 um).

RTL freeze
~~~~~~~~~~

The RTL was first frozen at commit cabaf2a. Its synthesized netlist had 1.17 mm² of
cells (10,839 flops), an estimate of 1.52 mm² after scan and repair, and
1.74 mm² of SRAMs, so the rule gives a core of 2,532.6 um and a die of
3,242.6 um square (10.51 mm²), which the placed and routed databases keep
(die_area_um2 of 10,514,455 um² in the sign-off figures), and it is a goal
of the limits (die_area_um2 between 10,500,000 and 10,530,000 um²).

During closure an RTL change is made only for a reason from a report, a
review finding or a failing test, and the freeze is then declared again.
The RTL was frozen at commit 42f9572, which registers the engine's pop and
stall decisions a cycle ahead (the worst path, a0 into head_valid, held
-2.07 ns placed and -1.41 ns routed) and the link accept ahead of its
synchronizer (review P-2). It was frozen again at commit 8081fc4, whose
expander stages its word writes and descriptor pushes and whose aligner
takes its no-code pick from the decoder (the expander held the worst routed
core_clk path at -1.13 ns, and the aligner's window loop -0.84 ns placed;
runs/rtl-loops-01). It was frozen at commit 99549fc, whose dispatcher picks
a first burst's lane in the copy cycle (390 of the 409 endpoints that
missed setup at sign-off ran from the lane clears through the pick into the
lane records; runs/rtl-dispatch-01), and that RTL is release 1.0's.

It is frozen at commit 3b73795 for release 1.1. The expander's fill queue
holds eight ranges (reviews S-5 and E-6, runs/rtl-fill-01), the lane clock
request from the expander's staging registers is registered before the
gate (review S-6), and the engine keeps a copy of its drop decision for each
group of loads and a copy of its FIFO head for each pick (the one setup
endpoint that release 1.0 missed, drop_word to b2_ready, ran through twelve
fan-out buffers on these registers; runs/rtl-drop-01).

It is frozen at commit d0588a6 for release 1.2. The fill queue has sixteen
entries, so a line that ends in many long jumps no longer holds the engine
past its bound (runs/rtl-fill-03). The decoder flags an end token that
stands on six or more zeros, which the engine reports as a code error inside
a line (runs/rtl-code-error-01). A line's descriptor leaves before its fill
words, and the fills take the raster port ahead of the next line when the
merger's reads come near them (runs/rtl-fill-04).

Implemented figures
~~~~~~~~~~~~~~~~~~~

The closing run of commit 7bb980b (runs/signoff-12) signed off the frozen
RTL's final layout with diodes at the SRAM pins, which runs/droute-11 built
from an empty build folder.

=====================================  ================================================
figure                                 closing run
=====================================  ================================================
size check                             91,980 logic cells (limit 93,000; planned 31,000)
die, core                              3,242.6 um square (10,514,455 um²), core
                                       2,532.6 um, northeast keep-out 506.5 um square
standard-cell area, utilization        3,648,053 um² after the ECO stage (1,911,518
                                       um² of cells, 1,736,536 um² of SRAMs), 57%
antenna diodes                         3,816 at SRAM inputs and 672 at the gates behind
                                       SRAM outputs, 149 more from the antenna repair
clock tree                             2,727 buf_16 tree buffers, a buf_16 head on the
                                       ungated branch, 23 buf_2 balance buffers, 5
                                       lane clock gates (lane 3's cloned), and from the
                                       ECO stage 4 buf_16 at raster SRAM clock ports
                                       and 52 buf_4 at far registers, from the final
                                       database
clock arrival at the registers         core_clk 3.61 ns on average at the slow corner
                                       (typical 2.33 ns, fast 1.61 ns); rx_clk 1.61 ns,
                                       tck 2.38 ns
clock pin slew, typical corner         at most 84.2 ps (limit 150 ps)
setup and hold                         worst +0.030 ns (slow corner) and +0.010 ns (fast
                                       corner), every mode
scan chains                            8 chains of 1,483 to 1,488 flip-flops, 11
                                       lockup latches
power, grid drop, dense halftone       179.7 mW, 0.68% on VDD and 0.54% on VSS (limit
                                       1.6%)
=====================================  ================================================

Floorplan
---------

The floorplan follows the data from west to east.

- The eight 512x64 strips (784 x 191 um) form one column in the middle of the
  core. Each lane has strip B in MX (pins up) at the bottom, a channel of about
  110 um, and strip A in R0 (pins down) above it, so both pin edges face the
  lane's engine in the channel. Lanes meet back to back with a small gap.
- West of the column sit the link receiver near the west pads, the
  dispatcher, the 512x32 SRAM turned by 90 degrees against the west core edge
  with its pins facing east, and each lane's aligner and decoder at the west
  mouth of its channel.
- East of the column sit each lane's expander at the east mouth of its channel,
  the merger and the output registers near the east pads, and the four raster
  SRAMs turned by 90 degrees in two stacks against the east core edge, below
  the keep-out, with their pins facing west.
- A side column is only about 700 um wide, and an SRAM in R0 would fill it and
  leave no north-south tracks on Metal2 and Metal4. Turned, it leaves a
  corridor of about 400 um.
- The northeast square is a placement blockage and a routing blockage for
  Metal1 to Metal5. Power straps may cross it. It is kept for the process
  monitor and its ESD clamp.
- SPI, TAP and the MBIST sequencer sit in the south of the west column. Each
  MBIST collar sits at its SRAM's pin edge.

Signals route on Metal1 to Metal5, and TopMetal1 and TopMetal2 carry power.
The grid is a core ring, TopMetal1 and TopMetal2 straps, Metal1 rails, and
Metal5 straps over each SRAM across its Metal4 supply pins.
