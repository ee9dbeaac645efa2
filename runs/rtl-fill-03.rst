rtl-fill-03: sixteen fill queue entries, and jumps of 64 pixels
================================================================

Each long jump at a line's end writes the word that it leaves and leaves a
range behind it. While the jumps reach the expander one per cycle, every
port cycle goes to the words that they leave, so no range drains and each
jump takes a queue entry. The eight-entry queue filled after about eight
jumps, the event FIFO in front of it filled next, and then the engine was
held. The spread sweep of rtl-lane-check-01 failed from 13 jumps, where the
dense line after the jumps took 1,010 and 1,011 cycles against its 1,009.

We made the queue's depth a parameter, ran the sweep at 16 and 32 entries,
and kept 16. The head entry's next start word now comes from one
incrementer instead of one per entry. The lane checker takes the depth from
the expander through its bind.

The sweep has a second family, as the issue asked. Line A changes at every
second pixel up to five pixels before 2,047 - 64 J and then every 64 pixels
to 2,047, line B is A with its dense part one pixel to the right, and the
band goes A, B, A four times. The first line is coded in horizontal mode and
every later one in VR1, VL1 and V0. From 26 jumps on these lines are shorter
than a line's output time of 264 cycles, so the output port paces the lane
and the sweep stops at 25.

Commands
--------

.. code-block:: text

   python3 tests/inside/run_inside.py --build build/inside-base --jobs 4        # commit 13d246c's RTL
   python3 tests/inside/run_inside.py --build build/inside-d16 --rtl-dir D16 --jobs 3
   python3 tests/inside/run_inside.py --build build/inside-d32 --rtl-dir D32 --jobs 3
   python3 tests/sweeps/fill_jumps.py --family spread --bench BENCH --work WORK --jobs 4
   python3 tests/sweeps/fill_jumps.py --family sixty_four --bench BENCH --work WORK --jobs 4
   make fill-sweep                                                              # commit 9562b37

Every build passed all twelve runs of ``make inside``.

Results
-------

Lane time is the cycles between line events in lane 0 against the line's
bound (tokens plus 16), with the cycles that the expander held the engine.
The header column is the line closest to its limit, which is always the
first vertical line after its horizontal copy.

==========================  ================================  ================================  ================================
sweep                       8 entries (13d246c)               16 entries (9562b37)              32 entries
==========================  ================================  ================================  ================================
spread, 1 to 24 jumps       fails at 13 to 15: dense line     passes, never held                not run
                            1,010 and 1,011 against 1,009,
                            held 11 and 12
64 pixels, 20 jumps         385 against 387, held 9;          377 against 387, held 0;          377, held 0; header 392
                            header 392, limit 395             header 392, limit 395
64 pixels, 22 jumps         326 against 325, held 11          317 against 325, held 2;          315, held 0; header 334
                                                              header 332, limit 333             against 333
64 pixels, 24 jumps         265 against 263, held 12;         258 against 263, held 5;          253, held 0; header 274
                            header 272 against 271            header 272 against 271            against 271
64 pixels, 25 jumps         236 against 232, held 14          227 against 232, held 6           222, held 0
first failing jump count    13 (spread), 22 (64 pixels)       24 (64 pixels, header only)       22 (64 pixels, header only)
==========================  ================================  ================================  ================================

Sixteen entries keep every lane time within its bound, and the engine is
held only from 21 jumps of 64 pixels on, for at most 6 cycles. The header
misses do not depend on the depth. The first vertical line's header follows
its horizontal copy's by 452, 422 and 392 cycles at 18, 19 and 20 jumps with
8, 16 and 32 entries alike, which is 4, 5 and 6 cycles over its changes
plus 16 and inside the testbench's limit of its bound plus 8. Its jumps need
two port cycles each, and its descriptor waits for its last fill word, while
the horizontal copy's fills were written as its codes came. With 24 jumps
the header is 272 cycles after the one before, one past the limit, at 16
entries. That is the ``fill-sweep`` row of ``signoff/pending`` now.

A second write path into the raster SRAM, or a descriptor that leaves
before its fill words with a proof that the merger never overtakes them,
would remove the header miss. Neither was tried.

Size
----

The expander alone, synthesized with Yosys and ABC on the slow Liberty at
8.47 ns (no flow settings), has 2,504 cells with 8 entries, 3,110 with 16
and 4,456 with 32. Four lanes of 32 entries would add about 7,800 cells to
the chip's 89,215 and exceed the size check's 93,000 logic cells. The chip's count with 16 entries comes from the
layout run of this RTL.

Checker on a bad input
----------------------

A copy of the RTL whose ``fill_any`` is set only for two or more entries
fails all twelve runs of ``make inside``, the first as::

   BENCH FAIL 16488.0 ns: lane 0 fill_any differs from fill_count != 0 (fill_head 0, fill_tail 1, fill_count 1, fill_any 0, fill_full 0, busy 1)

Not run here
------------

Coverage, mutants and the gate-level bench on this RTL are part of the
layout and sign-off runs of the next freeze.
