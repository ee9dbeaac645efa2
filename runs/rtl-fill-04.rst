rtl-fill-04: descriptors released before their fills
====================================================

A line that ends in many jumps of 64 pixels left its header late. Each jump
writes the word that it leaves and leaves a one-word range behind it, which
is two port cycles against one engine cycle, and the descriptor waited for
the line's last fill word. Where the line before had no backlog of its own,
the header followed the one before by the line's engine time plus that
backlog. In the 64-pixel family of the fill sweep, the first vertical-coded
line after its horizontal copy came 1 cycle over its changes plus 16 at 15
jumps and 10 over at 24 jumps. The sixteen-entry queue of rtl-fill-03 only
kept the engine running.

Fix
---

The expander now pushes the descriptor of the oldest ended line while its
own fills are still queued, once words 0 and 1 are written. It counts the
ended lines whose line range is queued (``lines_ended``) and marks the head
line once released (``head_released``), so the line range leaves the queue
without a second push. The last flag is kept by slot (``slot_last``), since
the head range of a released line may be an earlier range of that line. The
lane registers the merger's reads of its raster SRAM (``read_seen``,
``read_word``), and ``fill_urgent`` gives fills the port ahead of the next
line's change words when the last read of the released line's slot is
within two words of the lowest pending fill word, or while a released line
would otherwise wait for words 0 and 1. Every new decision is registered.
The margins are derived in the specification's Lanes section.

Results
-------

Header spacing of the worst vertical-coded line in the 64-pixel family
against what the sweep allows (``make fill-sweep``). That is the line's
changes plus 16 where the port could send the line before in that time, 258
cycles for its 129 words, and the output time of 264 cycles where it could
not. Held is the most cycles that the expander held the engine on a line,
which the queue depth sets and this change does not touch.

=====  ===========  ===================  ===================  ====
jumps  allowed      before (e206be0)     after                held
=====  ===========  ===================  ===================  ====
16     510          512 (+2)             502 (-8)             0
17     479          482 (+3)             470 (-9)             0
18     448          452 (+4)             440 (-8)             0
19     417          422 (+5)             408 (-9)             0
20     386          392 (+6)             378 (-8)             0
21     355          362 (+7)             348 (-7)             2
22     324          332 (+8)             318 (-6)             3
23     293          302 (+9)             288 (-5)             3
24     262          272 (+10)            264 (+2)             5
25     264          264                  264                  6
=====  ===========  ===================  ===================  ====

The family failed from 15 to 24 jumps before the change and fails at 24
alone after it. From 1 to 23 jumps every judged line now meets changes plus
16 with 5 to 9 cycles to spare. A line with 24 jumps has 246 changes, so
262 cycles are allowed, and the output port could send the line before in
258, but the merger's turnaround from a line's last word to the next header
adds 6, so every such header is 264 cycles after the one before. That miss
belongs to the merger, and ``fill-sweep`` stays in ``signoff/pending`` with
it. The spread family passes from 1 to 24 jumps before and after, and every
lane time of both families stays within its bound.

In the chip's runs a release waiting for words 0 and 1 gives fills the port
for up to 57 cycles in a lane over a run, but the merger's reads never come
within two words of a pending fill. The merger sends a line in 264 cycles,
so it reads a line soon after the release only when that line took about as
long, and the free port cycles of such a line and the next have written the
fills long before. We tried a sweep family in which lines with one change
in every word follow lines that end in jumps, and it did not bring the
merger close either, so it was dropped. ``make expander-bench`` therefore drives the expander alone,
with a merger model that reads at the earliest cycles the merger allows
(words 0 and 1 three and four cycles after the descriptor shows, word k
from 2 on at 12 + 4(k-2)) and with lines that write a word in every cycle
behind each released line::

  jumps 4, turnaround 0: expander bench: 12 lines, 768 reads checked, 56 cycles of reads close to a fill, 4 of a release waiting for words 0 and 1
  jumps 12, turnaround 5: expander bench: 12 lines, 768 reads checked, 42 cycles of reads close to a fill, 3 of a release waiting for words 0 and 1
  jumps 24, turnaround 5: expander bench: 12 lines, 768 reads checked, 20 cycles of reads close to a fill, 0 of a release waiting for words 0 and 1

There the lines behind a released line are held for up to 17 cycles each
(``+lane_lines``), and one with 63 changes takes 86 cycles, 7 over its
changes plus 16, with the bench's engine model giving 5 cycles between
lines. No chip run can bring the merger that close, but a line that needs
every port cycle while the merger reads the line before it is the one case
that this design slows.

Sign-off bench
--------------

=========================================  ===================  ===================
check                                      before (mutants-04)  after
=========================================  ===================  ===================
bench                                      17 of 17             17 of 17
mutants, all and control                   26 of 30, 16 of 20   26 of 30, 16 of 20
coverage, lines and branches               98.6% and 97.4%      98.6% and 97.4%
press lines/s, workload and mixed          51,607 and 54,763    51,607 and 54,763
=========================================  ===================  ===================

The survivors are the same eight sites as in mutants-04. Eight mutants
landed in the expander and seven were caught, one of them on the new
``fill_urgent`` term of the apply decision. No line of the expander is left
uncovered. ``make inside`` passes its twelve runs, with 512 to 18,304 raster
reads checked a run.

Checker on a bad input
----------------------

``raster_read_check`` in ``tb/lane_check.sv`` keeps the time of each raster
word's last write since its slot was taken and fails a read that finds its
word unwritten or written at the same edge. Four copies of the RTL under
``build/``:

====================================================  ========================================================
copy                                                  result
====================================================  ========================================================
a released line's line range leaves the queue         ``make inside`` fails 11 of 12 runs, the first as
without its words                                     ``BENCH FAIL 16759.0 ns: lane 0 merger reads slot 0
                                                      word 4, not written since the slot was taken``
a line released while still being built               fails 9 of 12 runs in the lane checker's
                                                      ``descriptor without a line event``
no wait for words 0 and 1                             ``make inside`` passes, the expander bench fails with
                                                      turnaround 0 and 4 or 12 jumps: ``merger reads slot
                                                      0 word 1, not written since the slot was taken``
no priority from the merger's reads                   ``make inside`` passes, the expander bench fails all
                                                      six runs, for example ``merger reads slot 0 word 5``
====================================================  ========================================================

Size
----

The expander alone, synthesized with Yosys and ABC on the slow Liberty at
8.47 ns as in rtl-fill-03, has 3,165 cells against 3,110, so about 55 more
a lane and 220 for the chip. The chip's count comes from the next layout.

Commands
--------

.. code-block:: text

   python3 tests/inside/run_inside.py --build build/inside-base --rtl-dir RTL_E206BE0 --jobs 4
   python3 tests/sweeps/fill_jumps.py --family sixty_four --bench build/inside-base/obj/bench --work WORK --jobs 4
   python3 tests/sweeps/fill_jumps.py --family spread --bench build/inside-base/obj/bench --work WORK --jobs 4
   make inside
   make fill-sweep
   make expander-bench
   python3 tests/inside/run_inside.py --build build/inside-COPY --rtl-dir COPY --jobs 4
   signoff run signoff/goldenrod.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

Not run
-------

The layout, the gate-level bench and ``make engine-proof`` and ``make
mutant-proofs``, whose models read no file that changed.
