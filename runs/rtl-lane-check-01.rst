rtl-lane-check-01: fill queue, descriptor tags and lane clock request
=====================================================================

The raster expander keeps the ranges of words that hold no change in an
eight-entry fill queue (``fill_head``, ``fill_tail``, ``fill_count``) with
two flags registered from the next count (``fill_any``, ``fill_full``). A
line's descriptor takes its plane and band from one register pair,
``fill_plane`` and ``fill_band``, loaded by each line event, because a band
end waits for an empty queue. The lane clock request is
``clock_request || clock_request_q``, where ``clock_request_q`` registers
the combinational request together with the expander's ``staging_busy`` on
core_clk. That covers the word and descriptor staging registers, provided
each of them is loaded only in a cycle in which ``busy`` is already true.
Nothing in the bench checked these three assumptions, so we added a checker
for them.

Checker
-------

``tb/lane_check.sv`` holds three modules. ``lane_check`` is bound into every
``raster_expander`` and compares on each lane clock edge out of reset.
``lane_request_check`` is bound into every ``decode_lane`` and compares on
each falling edge of core_clk, when the gate latches its enable and the
cycle's values have settled. ``lane_check_core`` is bound into
``goldenrod_core``, which exists only in the RTL, and fails the run at 1 ns
unless ``LANES`` checks of each kind have registered and ``LANES`` is at
least 4.

=================================================  ===========================  =================================================================
check                                              when                         failure text after ``lane N``
=================================================  ===========================  =================================================================
``fill_count`` at most 8, equal to tail - head     every cycle                  ``fill_count does not match the entries between head and tail``
modulo 8
``fill_any`` = (``fill_count`` != 0)               every cycle                  ``fill_any differs from fill_count != 0``
``fill_full`` = (``fill_count`` = 8)               every cycle                  ``fill_full differs from fill_count == 8``
no push into a full queue                          ``fill_push``                ``fill range pushed into a full queue``
``busy`` when a descriptor or marker is staged     ``line_push``                ``descriptor staged while busy is low``
``busy`` when an event word is staged              ``apply_write``              ``event word staged while busy is low``
``busy`` when a fill word is staged                ``fill_write``               ``fill word staged while busy is low``
descriptor tag = tag of its own line event         descriptor push              ``descriptor plane P band B, its line event had ...``
line event tag = kept tag of a queued line         line event with a line       ``line event plane P band B while a queued line keeps ...``
                                                   entry in the queue
``active`` while ``staging_busy``                  falling edge of core_clk     ``staging register loaded while the clock request is low``
=================================================  ===========================  =================================================================

The descriptor check keeps the tags of the applied line events in order and
compares each descriptor pushed (band-end markers aside) with the oldest. A
band end with a tag still waiting fails as well.

The review asked for the kept tag to be compared with every line event while
the queue is not empty. That fails on a correct design. A band's first line
queues its own ranges while ``fill_plane`` and ``fill_band`` still hold the
previous band's tag, and its line event then differs from the kept tag. We
therefore compare only when a line entry waits in the queue, because only
that entry's descriptor can be corrupted by the new load. The summary counts
the line events left out this way (``first lines of a band left out``).

Every failure prints ``BENCH FAIL``, the fill pointers, the count, both
flags and ``busy``, and then calls ``$fatal``. After the bench's verdict
each lane prints one summary line, for example::

  lane check, lane 0: 40209 cycles, 149 descriptors matched, 0 line events against a queued line's tag (61 first lines of a band left out), at most 8 ranges queued, 3137 cycles full, 9808 staging loads with busy, 11369 core_clk cycles of staging with the clock requested, longest gap between line events 415 cycles

With ``+lane_lines`` the checker also prints the lane clock cycles between
consecutive line events of a band and the cycles with ``event_ready`` low in
between. The sweep below uses it.

``tests/inside/run_inside.py`` now lists ``tb/lane_check.sv`` among its
checkers and fails a run unless it shows four ``lane check, lane`` summaries
besides the four engine summaries and the clock summary.

Pass run
--------

.. code-block:: text

   python3 tests/inside/run_inside.py --build /var/cache/goldenrod/h7/inside --jobs 3

   built in 90 s
   pass  test=workload,case=workload: 79940 flag compares in 4 engines, clock checker ran
   ...
   pass  test=stall,case=mixed: 50120 flag compares in 4 engines, clock checker ran
   INSIDE PASS: 12 runs with 3 checkers

All twelve runs end in ``BENCH PASS`` with four lane summaries each. The
run above is the last of three on the same build folder. The first (1,275 s
to build) ran while the script's pass note also named the descriptor count,
which was then reverted, and the last followed a rewording of the summary
line. The three gave the same twelve passes and the same counts. Sums over
the four lanes:

==============================  ===========  ===============  ===========  ============  ===========  =============
run                             descriptors  kept-tag checks  first lines  most queued   cycles full  staging loads
==============================  ===========  ===============  ===========  ============  ===========  =============
``workload``                    48           0                0            1             0            3,128
``mixed``                       40           3                0            3             0            2,612
``lines``                       108          3                1            8             251          7,027
``lines`` (dense_jumps)         18           1                0            6             0            1,174
``errors``                      135          9                7            7             0            8,915
``errors`` (lane_change)        113          9                8            8             963          7,363
``link_rules``                  149          0                61           8             3,137        9,808
``resets``                      196          6                69           8             3,449        13,016
``spi``                         8            0                3            8             149          523
``tap``                         8            0                3            8             149          523
``mbist``                       12           0                5            8             258          786
``stall``                       89           9                0            3             0            5,808
==============================  ===========  ===============  ===========  ============  ===========  =============

The queue runs full in seven of the twelve runs, mostly on the sparse lines
of ``short``, so the push and full checks meet a full queue. The kept-tag
check compares only 40 line events in all, because a line entry rarely
still waits when the next line ends.

Seen to fail
------------

The first build of the bench took about 22 minutes while the machine was
loaded, so we did not build one copy per change. ``rtl/`` was copied to a folder outside the repository, and
each change was put into the copy behind its own plusarg
(``+mutant_NAME``), so that one build holds them all and a run applies
exactly one. The build was made with ``run_inside.py --rtl-dir`` and its own
``--build`` folder, and its twelve runs without a plusarg gave ``INSIDE
PASS``. We then ran the binary on the
twelve bench runs once per change.

======================================================  ============================  ========================================
change (file)                                           check that fires              runs failed by the checker
======================================================  ============================  ========================================
tail not moved when a push meets a pop (expander)       count against head and tail   7 of 12, the other 5 pass
``fill_any`` from the present count (expander)          ``fill_any``                  12 of 12
``fill_full`` at 2 entries (expander)                   ``fill_full``                 11 of 12, ``workload`` passes
change applied on a full queue (expander)               push into a full queue        7 of 12, the other 5 pass
``head_valid`` left out of ``busy`` (expander)          event word and descriptor     12 of 12 (10 event word, 2 descriptor)
``fill_any`` only with a non-empty head range in        fill word                     7 of 12, the other 5 pass
``busy`` (expander)
``head_data`` as the descriptor's tag (expander)        descriptor tag                12 of 12
band tag flipped on a band's last line event (engine)   kept tag                      3 of 12 (2 before the bench), the other 9
                                                                                      fail in the bench
``clock_request_q`` left out of ``active`` (lane)       none                          0 of 12
``expander_busy`` left out of ``clock_request`` (lane)  clock request                 1 of 12, the other 11 fail in the bench
``fill_any`` only with an empty head range in           none                          0 of 12
``busy`` (expander)
======================================================  ============================  ========================================

First failures:

.. code-block:: text

   BENCH FAIL 17080.0 ns: lane 0 fill_count does not match the entries between head and tail (fill_head 4, fill_tail 2, fill_count 7, fill_any 1, fill_full 0, busy 1)
   BENCH FAIL 44930.0 ns: lane 0 fill_any differs from fill_count != 0 (fill_head 0, fill_tail 1, fill_count 1, fill_any 0, fill_full 0, busy 1)
   BENCH FAIL 16623.0 ns: lane 0 fill_full differs from fill_count == 8 (fill_head 0, fill_tail 2, fill_count 2, fill_any 1, fill_full 1, busy 1)
   BENCH FAIL 16725.0 ns: lane 0 fill range pushed into a full queue (fill_head 2, fill_tail 2, fill_count 8, fill_any 1, fill_full 1, busy 1)
   BENCH FAIL 16479.0 ns: lane 0 event word staged while busy is low (fill_head 0, fill_tail 0, fill_count 0, fill_any 0, fill_full 0, busy 0)
   BENCH FAIL 131536.0 ns: lane 0 descriptor staged while busy is low (fill_head 6, fill_tail 6, fill_count 0, fill_any 0, fill_full 0, busy 0)
   BENCH FAIL 16564.0 ns: lane 0 fill word staged while busy is low (fill_head 0, fill_tail 1, fill_count 1, fill_any 1, fill_full 0, busy 0)
   BENCH FAIL 44930.0 ns: lane 0 descriptor plane 0 band 2, its line event had plane 0 band 0 (fill_head 0, fill_tail 1, fill_count 1, fill_any 1, fill_full 0, busy 1)
   BENCH FAIL 16615.0 ns: lane 0 line event plane 0 band 1 while a queued line keeps plane 0 band 0 (fill_head 0, fill_tail 1, fill_count 1, fill_any 1, fill_full 0, busy 1)
   BENCH FAIL 23590.0 ns: lane 0 staging register loaded while the clock request is low (active 0)
   [23590.0] %Fatal: lane_check.sv:214: Assertion failed in goldenrod_tb.dut.u_core.g_lane[0].u_lane.lane_request_check: lane clock request check failed in lane 0

The descriptor case of the ``busy`` checks comes from the band-end marker,
which is staged from the band event at the head. The change that keeps
``fill_any`` out of ``busy`` only for an empty head range was meant to reach
the descriptor check through a line's own descriptor. It survives, because
when a line entry retires, the next line is already open or an older
descriptor still waits, so ``busy`` stays high.

The clock request check does not fire when ``clock_request_q`` is removed.
The twelve runs, the ``sparse_dense``, ``left`` and ``plane_list`` runs and
the sweep cases for 1, 14 and 24 jumps all pass that way. On this traffic
every cycle with a staging register loaded also has the combinational
request high (``line_valid`` holds it after a descriptor, and the engine or
the band flag after a word), so the registered request is never what keeps
the clock running. A second copy, built the same way, left
``expander_busy`` out of ``clock_request``. The ``errors`` run then stages a
register with the request low and the check fires, and the other eleven runs
fail in the bench on lost or wrong lines. The mutant and guard builds were
made again with the final checker, and the results above are from those
builds.

For the guard, a third copy renames ``raster_expander`` inside its file and
in ``decode_lane``, so the bind finds no instance. Every run stops at once::

  BENCH FAIL 1.0 ns: 0 expander and 4 clock request checks bound in a core of 4 lanes
  [1.0] %Fatal: lane_check.sv:233: Assertion failed in goldenrod_tb.dut.u_core.lane_check_core: lane check missing
  INSIDE FAIL: 12 of 12 runs

R17-6 sweep
-----------

``tests/sweeps/fill_jumps.py`` builds scratch cases with the functions of
``model/gen_cases.py`` and runs the inside bench binary on each with
``+test=lines +case=fill_jumps_KK +lane_lines``. The bench reads cases from
``tests/cases`` below its working folder, so the script runs it from a
scratch folder with its own ``tests/cases`` and a link to the committed
``window`` case that the ``lines`` run decodes afterwards. No committed case
was changed.

Each case is one band of plane C with three groups of four lines:

#. a white line
#. a jumping line, coded in horizontal mode against the white line
#. the same jumping line again, coded in V0 alone, so its jumps reach the
   expander one per cycle
#. a dense line that changes at every second pixel from word 2 to the end

The jumping line changes at every second pixel from pixel 64 (190 changes,
up to word 13) and then jumps k times, to pixel 5 of word 13 + 50i/k
(rounded) for i = 1 to k. The last jump lands in word 63, and every jump
skips at least one word. The dense line's first change needs a range at
once. The line time is the lane clock cycles between the line events of two
consecutive lines, held is the cycles with ``event_ready`` low in that time,
and the table gives the worst of the three groups.

.. code-block:: text

   python3 tests/sweeps/fill_jumps.py --bench /var/cache/goldenrod/h7/inside/obj/bench --work /var/cache/goldenrod/h7/sweep --jobs 3

    k  words a jump  horizontal jumps   V0 jumps           dense line          header  limit  late  result
   12          4.2   222  232 0  0      209  219 0  0     1009 1009 0 10         264    270     0  pass
   13          3.8   224  234 0  0      210  220 0  0     1010 1009 0 11         264    270     0  FAIL
   14          3.6   226  236 0  0      211  221 0  0     1011 1009 0 12         264    270     0  FAIL
   15          3.3   228  238 0  0      212  222 0  0     1010 1009 0 11         264    270     0  FAIL
   ...
   first failing k: 13

Each cell gives the cycles, tokens plus 16, extra reads and cycles held.

===  =============  =========================  =========================  ===============  ======
k    words a jump   V0 jumping line:           dense line after it:       closest header   result
                    cycles, tokens+16, held    cycles, tokens+16, held    spacing, limit
===  =============  =========================  =========================  ===============  ======
1    50.0           198, 208, 0                999, 1,009, 0              264, 270         pass
2    25.0           199, 209, 0                999, 1,009, 0              264, 270         pass
4    12.5           201, 211, 0                999, 1,009, 0              264, 270         pass
8    6.2            205, 215, 0                999, 1,009, 0              264, 270         pass
9    5.6            206, 216, 0                1,002, 1,009, 3            264, 270         pass
10   5.0            207, 217, 0                1,005, 1,009, 6            264, 270         pass
11   4.5            208, 218, 0                1,008, 1,009, 9            264, 270         pass
12   4.2            209, 219, 0                1,009, 1,009, 10           264, 270         pass
13   3.8            210, 220, 0                1,010, 1,009, 11           264, 270         fail
14   3.6            211, 221, 0                1,011, 1,009, 12           264, 270         fail
15   3.3            212, 222, 0                1,010, 1,009, 11           264, 270         fail
16   3.1            213, 223, 0                1,009, 1,009, 10           264, 270         pass
18   2.8            215, 225, 0                1,008, 1,009, 9            264, 270         pass
20   2.5            217, 227, 1                1,009, 1,009, 10           264, 270         pass
22   2.3            223, 229, 4                1,004, 1,009, 5            264, 270         pass
24   2.1            225, 231, 4                1,004, 1,009, 5            264, 270         pass
===  =============  =========================  =========================  ===============  ======

The rows left out (3, 5 to 7, 17, 19, 21, 23) lie between their neighbours.
No line has extra reference reads. Up to k = 8 the queue takes every range
and nothing is held. From k = 9 the dense line's first range finds the queue
still full of the jumping line's ranges, so k = 9 is where the eight-entry
queue stops absorbing the jumps. The hold grows by 3 cycles a jump up to
k = 11 and by 1 cycle a jump up to k = 14, and then falls as the ranges get
shorter and drain faster. At k = 10 the hold is 6 cycles, as the
specification states for ten jumps. The line bound first fails at k = 13,
where the dense line takes 1,010 cycles against its tokens plus 16 of
1,009. It is 2 cycles over at k = 14 and back within the bound from
k = 16.

The headers never miss their limit. The closest header is always line 1, at
264 cycles against 270, set by the output port, and the dense line's 2-cycle
overrun stays inside the bench's 8 cycles of sampling margin and the time
that the jumping line saved on its own bound. The bench's header check
therefore cannot show this overrun, which is why no committed case was
added.

The jumping line coded in horizontal mode, where each jump takes two run
codes, is never held and stays 10 cycles under its bound for every k. An
earlier version of the sweep, without the V0 copy, held nothing for any k up
to 24.

Not checked
-----------

* The registered request (``clock_request_q``) is not needed on any traffic
  that we have, so removing it passes every run. The clock request check was
  seen to fail only with the combinational request weakened.
* The kept-tag check compares only 40 line events over the twelve runs, and
  the bench sees the tag mutant before the checker in ten of them.
* The sweep places the jumps evenly and starts the dense line in word 2.
  Other placements, a dense line starting later, and more than one plane were
  not swept, so k = 13 is the first failure for this shape only. The
  specification bounds neither the number of jumps nor the overrun.
* The gate-level and mutant builds of the sign-off bench carry no lane check,
  because their netlists hold no ``raster_expander`` or ``decode_lane``.
