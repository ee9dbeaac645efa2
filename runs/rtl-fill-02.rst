rtl-fill-02: the fill-queue cases join the sign-off bench
=========================================================

With the eight-entry fill queue of rtl-fill-01, ``+test=lines
+case=dense_jumps`` passes, so it is now a run of the sign-off bench and no
longer a listed miss. The run goes on to a new case, ``sparse_dense``, for
review E-6. That case has a line that changes only at pixels 2,046 and 2,047,
followed by a line that is white for 64 pixels and then changes at every
pixel (1,984 changes, 1,986 tokens, bound 2,002), and the pair appears twice
in one band of plane C. The bench has twelve runs, which is the sign-off's
limit, so the E-6 case rides in the ``dense_jumps`` run and not in a run of
its own.

Line bound check
----------------

The old check compared each header only with the header before it. That
cannot see E-6, because the sparse line's header is late for the same reason
as the dense line after it. The expander writes the sparse line's 63 fill
words before its descriptor, so both headers move together. On the old
queue the dense line came 1,786 cycles after the sparse line's header, well
under that check's limit of 2,010.

The bench now carries the engine's latest finish from line to line within a
band (the earlier of the carried time and the last header, plus the line's
bound), and a header is due once both the engine and the output port are
done with it, plus 8 cycles. A line that waits for a raster slot starts one
line time after the header of the line four back. The bench also fails
unless every line after the first of its band was checked, and it prints the
line closest to its limit. The first line of a band is not checked, because
nothing bounds a band's start in the lane.

Commands
--------

.. code-block:: text

   python3 model/gen_cases.py sparse_dense
   python3 model/test_model.py
   signoff run signoff/goldenrod.toml -j 4 --only lock,design,bench --out /var/cache/goldenrod/h1/bench

``gen_cases.py`` was also run into a scratch folder for ``lines`` and
``dense_jumps``, and both came out byte for byte as committed. The model
tests pass (22 tests).

Results
-------

The sign-off run built the bench from the RTL and testbench as they stood
when it started, which includes testbench additions being made at the same
time.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  design       13 of 14 items passed, 3 s
           fail bench/inside: 2 places where the bench reaches inside the design: tb/engine_check.sv:172 bind change_engine, tb/engine_check.sv:194 bind goldenrod_core
   FAIL  bench        16 of 17 items passed, 115 s
           fail run/test=mbist,case=short: BENCH FAIL 115868.0 ns: rx_stall low while it must be high, ...
   figures: bench_press_lines_per_s=51607 bench_mixed_press_lines_per_s=54763

Both failures lie outside this change. ``tb/engine_check.sv`` was added to
the bench's files at the same time and binds into the design. The ``mbist``
run passes on a build of the testbench and RTL from before those additions
(``mbist: 113218 ns simulated``, ``BENCH PASS``) and fails in the same way on
a build of the current testbench and RTL without ``engine_check.sv``. The
three ``lines`` runs and the other ten runs pass.

.. code-block:: text

   case dense_jumps: 250 link words, 4 lines, 1 bands
   line bound checked on 3 lines, closest plane 0 line 2: 284 cycles after the header of line 1, bound 293, limit 301
   case sparse_dense: 1770 link words, 6 lines, 1 bands
   line bound checked on 5 lines, closest plane 0 line 1: 264 cycles after the header of line 0, bound 19, limit 270
   BENCH PASS

The ``lines`` case itself passes with 96 of its 100 lines checked (its five
bands include one of EOFB alone), closest at 264 cycles against 270.

Per line, from a scratch copy of the bench that prints every check:

=============  ====  =====  =============================  ================  ===========  ==========
case           line  bound  counted from                   two-entry queue   eight-entry  limit
=============  ====  =====  =============================  ================  ===========  ==========
dense_jumps    1     286    header of line 0               304               274          294
dense_jumps    2     293    header of line 1               314               284          301
dense_jumps    3     303    header of line 2               322               288          311
sparse_dense   2     2,002  header of line 0 (bounds 19    2,050             1,934        2,029
                            and 2,002)
sparse_dense   5     2,002  header of line 3 (bounds 19    2,050             2,000        2,029
                            and 2,002)
=============  ====  =====  =============================  ================  ===========  ==========

The worst E-6 line is line 5, whose header comes 2,000 cycles after line 3's
against a limit of 2,029 (bounds 19 and 2,002 plus 8). Its own changes plus
16 are 2,000. On dense_jumps the worst line is line 2, at 284
cycles against 301. The sparse lines of ``sparse_dense`` (lines 1 and 4) are
set by the output port, at 264 against 270.

The two-entry column comes from a scratch copy of the expander whose queue
reads full at two entries, which reproduces rtl-fill-01's figures for
dense_jumps exactly. It fails every line of the table, five errors in all.

Seen to fail
------------

A copy of ``tests/cases`` in a scratch folder had the bound of
``sparse_dense`` line 5 lowered from 2,002 to 1,970, and the sign-off's own
bench build was run there with ``+test=lines +case=dense_jumps``:

.. code-block:: text

   BENCH FAIL 106579.0 ns: plane 0 line 5: 2000 cycles after the header of line 3, bound 1970, limit 1997
   BENCH FAIL lines: 1 errors

Listed miss removed
-------------------

The ``listed-misses/dense_jumps`` row is gone from ``signoff/pending``, and
``tests/misses/`` is removed with its script, since nothing else was listed
there. The Makefile loses ``MISS_PLUSARGS`` and ``listed-misses``, and ``ci``
no longer runs it. ``.ci/run`` calls ``make ci`` and needed no change.

Not run
-------

Coverage, mutants, the netlist simulations, placement and timing were not
run. ``make ci`` was not run. The README's targets table and command table,
and the review, integration and release documents, still describe the
listed miss and E-6 as open.
