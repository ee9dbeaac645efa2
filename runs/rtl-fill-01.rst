rtl-fill-01: the expander's fill queue grows from two entries to eight
======================================================================

The ``dense_jumps`` run failed its header spacing on every line after the
first (review S-5)::

  BENCH FAIL 23945.0 ns: plane 0 line 1: 304 cycles after the previous header, bound 286, limit 294
  BENCH FAIL 26605.0 ns: plane 0 line 2: 314 cycles after the previous header, bound 293, limit 301
  BENCH FAIL 29332.0 ns: plane 0 line 3: 322 cycles after the previous header, bound 303, limit 311
  BENCH FAIL lines: 3 errors

Cause
-----

We counted, per line of lane 0, the engine's cycles from one line event to
the next and the expander's cycles up to each descriptor, with counters bound
into ``change_engine`` and ``raster_expander`` in a scratch build of the
bench (not kept). An engine cycle is held when it has a token in the run
state and ``event_ready`` is low. An expander cycle is stalled on the fill
queue when its head event needs a new range and ``fill_full`` is set.

====  ======  =====  =============  ======  =================  =======  =====
line  tokens  bound  engine cycles  held    expander stalled   spacing  limit
                                            on a full queue
====  ======  =====  =============  ======  =================  =======  =====
1     270     286    303            27      40                 304      294
2     277     293    313            30      40                 314      301
3     287     303    323            30      39                 322      311
====  ======  =====  =============  ======  =================  =======  =====

Without the hold each line takes its tokens plus 6 cycles. Each line ends
in three long jumps after about 20 dense words, so the expander pushes six
ranges within a few cycles: one per jump, one after the last change, the
line end, and the next line's first change in word 2 or later. The ranges
hold 40 to 43 fill words. With two entries the fourth push waits until the
first range is written, and so on, so the next line's events stop behind the
queue, the event FIFO fills and the engine is held. The recorded diagnosis
stands.

Change
------

``raster_expander`` keeps eight ranges in its ring (3-bit ``fill_head`` and
``fill_tail``, a 4-bit ``fill_count``, and ``fill_any`` and ``fill_full``
still registered). The descriptor fields no longer sit in every entry. A
band end waits for an empty queue, so all queued ranges belong to one band,
and ``fill_plane`` and ``fill_band`` are loaded once at each line push.
Lines leave the queue in order, so ``fill_number`` counts the lines filled
since the band began and is cleared at the band end. An entry keeps its
slot, first and last word, colour, line flag and last flag, 18 bits instead
of 36. The apply decision still reads only registered queue flags, and
nothing in the engine changes.

==========================  ========  ========
flops per lane              before    after
==========================  ========  ========
ring entries                72        144
plane, band, line number    in ring   18
pointers, count, flags      4         12
total                       76        174
==========================  ========  ========

That is 98 more flops a lane, 392 for the chip. The expander alone, with
Yosys (``read_slang``, ``synth``, ``dfflibmap``, ``abc -D 8470``, slow
Liberty) and OpenSTA with an ideal 8.47 ns clock, then OpenROAD's
``repair_design`` to a fanout of 8 without placement:

=====================================  =========  =========
expander alone                         before     after
=====================================  =========  =========
cells as synthesized                   2,073      2,550
flops                                  558        656
worst register to register, repaired   2.797 ns   3.062 ns
worst path from ``fill_head``          3.94 ns    3.23 ns
=====================================  =========  =========

The head multiplexer is now eight to one, which costs the ring's own paths
0.7 ns, and they stay above the module's worst.

The sign-off size check on the whole chip, synthesized by the flow's own
synthesis with two cores, gives 88,262 logic cells against 86,018 for the
same synthesis of the RTL before the change (the figure of pass E, so the
run repeats it exactly), with 11,520 flops against 11,128. The limit is
93,000, so 4,738 cells (5.1%) are left.

Alternatives
------------

A ring whose entries keep all 36 bits also closes the case from five
entries on. Four entries still fail line 2 (``302 cycles after the previous
header, bound 293, limit 301``). Five pass at 274, 286 and 288 cycles with
115 more flops a lane, and six at 274, 284 and 288 with 151 more. The slim
eight-entry ring costs fewer flops than either.

Letting the ring take a push in the cycle that its head pops was not built.
In a push cycle the change word takes the port, so the head can only pop as
an empty line entry, which saves at most one cycle per line against 27 to
30 cycles of hold, and it would put the head compare and ``line_room`` in
front of the apply decision.

Sweep
-----

Scratch cases of eight lines, made like ``dense_jumps`` with 1 to 10 long
jumps at each line end and three seeds each (not kept). Most cycles any
line of the case was held by the expander:

=====  =========  ==============  ==============  ==========
jumps  2 entries  5 entries       6 entries       8, slim
                  (full width)    (full width)
=====  =========  ==============  ==============  ==========
1      35         0               0               0
2      34         2               0               0
3      32         12              0               0
4      30         15              3               0
5      28         17              11              3
6      27         17              12              2
8      28         16              13              6
10     32         14              12              4
=====  =========  ==============  ==============  ==========

Every line of every case passed its header spacing with eight entries. The
case of review E-6 (a line that changes only at pixels 2,046 and 2,047,
then a line that changes at every pixel from 64) held the engine 49 cycles
before, for a line of 2,041 cycles against its bound of 2,002, and 0 cycles
after, for 1,992 cycles.

Function checks
---------------

``+test=lines +case=dense_jumps`` on the sign-off's own bench build::

  run lines, seed 1
  case dense_jumps: 250 link words, 4 lines, 1 bands
  line spacing checked on 3 lines
  45464.0 ns: V0 from the last window entry after a run, in lane 3
  case window: 1710 link words, 8 lines, 4 bands
  lines: 122364 ns simulated
  BENCH PASS

The headers now leave 274, 284 and 288 cycles apart, against limits of 294,
301 and 311.

``signoff run signoff/goldenrod.toml --only design,bench -j 2`` and, with
its own output folder, ``--only coverage -j 2``::

  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        16 of 16 items passed, 134 s
  figures: bench_press_lines_per_s=51607 bench_mixed_press_lines_per_s=54763
  PASS  coverage     3 of 3 items passed, 199 s

Coverage is 98.5% of lines and 97.2% of branches, with no line or branch
of the expander left out. Both throughput figures are as before.

Not checked
-----------

Mutants, the netlist simulations, placement and timing were not run on this
RTL, and the floorplan's report of the outline rule was not made for the new
netlist. ``make listed-misses`` was not run, because its build uses four
jobs. By its script it now fails, since the run that it expects to fail
passes. The run is not yet in the bench list of ``design.json``, and
the listed miss still stands in ``tb/README.rst``, ``README.md`` and
``signoff/pending``. The freeze needs declaring again with the commit.
