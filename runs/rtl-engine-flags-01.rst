rtl-engine-flags-01: the engine's readiness flags against the same-cycle result
===============================================================================

The change engine registers ``b1_ready`` and ``b2_ready`` a cycle ahead. It
takes the last entries of each parity from the next window and compares them
with every a0 that the present step can produce, so the compare of a cycle
reaches only a0, the window and the flags. The older engine found the same
flags in the cycle of use, from the present window. Finding E-5 of the design
review table (doc/design_review.rst) notes that the two agree only while the
reference line rises strictly, a valid high window word implies a valid low
word, and a dropped word lies at or left of a0, and that nothing checked
this. Since then the single ``drop_word`` register has become six kept copies
(``drop_copy``), one for each group of loads, and they must stay equal.

Checker
-------

``tb/engine_check.sv`` is bound into every ``change_engine`` instance, so it
runs in all four lanes in every run of the bench. On each rising edge of the
lane clock out of reset it computes the same-cycle flags from ``window``,
``window_valid``, ``a0``, ``colour`` and ``line_start``. Entry i of the window
has the parity of i, because windows start on a word boundary.

* b1 is ready when some valid entry of the colour's parity lies right of a0
  (at a line start any entry of that parity will do). The first such entry
  is b1.
* b2 is ready when the entry after b1 is valid too.

A step cycle below is one with the engine in ``STATE_RUN`` and neither
``fault``, ``left_error`` nor ``line_reset`` asserted.

================================  =====================================  ==================================================
check                             when                                   failure text after ``lane N change engine,``
================================  =====================================  ==================================================
``b1_ready`` = same-cycle b1      step cycle, ``in_run``, vertical head  ``b1_ready X, same-cycle b1 Y (entry K)``
``b2_ready`` = same-cycle b2      step cycle, ``in_run``, pass head      ``b2_ready X, same-cycle b2 Y (b1 at entry K)``
(a) valid entries at most 2,048   every cycle                            ``window entry above 2048``
(a) valid neighbours rise         every cycle, 2,048 may repeat          ``reference entries in the window do not rise ...``
(b) no high word without low      every cycle                            ``high window word valid without the low word``
(c) dropped word not right of a0  step cycle with a drop                 ``dropped word holds an entry right of a0``
six ``drop_copy`` bits equal      every cycle                            ``drop_copy B not all equal``
================================  =====================================  ==================================================

A dropped word is one with any copy of the drop decision set while the low
word is valid. Each failure line also gives a0, the colour, ``line_start``,
``window_valid`` and the eight entries, and the checker then calls
``$fatal``, so the run exits with an error as well as printing ``BENCH
FAIL``.

We leave out cycles with ``left_error``. There a vertical step has already
moved a0 to the left of the point the flags were computed for, the step is
cancelled and the band ends with a code error (finding E-2), so the flag
only decides whether a token without effect is popped.

After the bench's verdict each lane prints one line with its counts, for
example::

  engine check, lane 0: 2097 vertical and 437 pass steps compared with the same-cycle flags, 881 dropped words, 33540 cycles

Netlist builds
--------------

The gate-level and mutant builds compile the same bench files against a
flattened netlist. A define cannot keep the checker out of them, because the
RTL bench, both gatesim builds and the mutants' build are all compiled with
``-DFUNCTIONAL -DUNIT_DELAY=`` (their ``build.log.cmd`` files). Verilator
ignores a bind whose target module is not instantiated, and neither
``change_engine`` nor ``goldenrod_core`` is instantiated in a flat netlist.
We elaborated the gatesim (final netlist) and mutant command lines of the
last sign-off build with ``tb/engine_check.sv`` added. Both pass, and the
generated models are the same size as before (65.788 MB in 99 files and
22.053 MB in 27 files) with no checker in them.

So that an RTL build cannot lose the check without notice, a second module
(``engine_check_core``) is bound into ``goldenrod_core``, which exists only
in the RTL. At 1 ns it fails the run unless exactly ``LANES`` engine checks
have registered. Verilator also looks for a missing bind target in the
``-I`` folders by file name, so a module renamed inside a file still called
``change_engine.sv`` stops the build with ``Can't resolve module reference:
'change_engine'``.

We tried this on a copy of ``rtl/`` with the engine renamed to
``change_engine_renamed`` in a file of that name. The build completes, and
the ``spi`` run stops at once::

  BENCH FAIL 1.0 ns: 0 change engines checked in a core of 4 lanes
  [1.0] %Fatal: engine_check.sv:166: Assertion failed in goldenrod_tb.dut.u_core.engine_check_core: change engine check missing

Results
-------

::

  signoff run signoff/goldenrod.toml -j 4 --only lock,design,bench --out /var/cache/goldenrod/h2/bench

  PASS  lock         2 of 2 items passed, 0 s
  FAIL  design       13 of 14 items passed, 2 s
          fail bench/inside: 2 places where the bench reaches inside the design: tb/engine_check.sv:172 bind change_engine, tb/engine_check.sv:194 bind goldenrod_core
  PASS  bench        16 of 16 items passed, 118 s
  figures: bench_press_lines_per_s=51607 bench_mixed_press_lines_per_s=54763

All eleven runs end in ``BENCH PASS`` with the checker active. The table
gives the vertical and pass steps compared in lanes 0 to 3. The cycle counts
are lane clock cycles, and an idle lane's clock is gated.

==============================  ==========================  ========================  ======================
run                             vertical steps              pass steps                dropped words
==============================  ==========================  ========================  ======================
``workload``                    19982, 20002, 19962, 19994  0, 0, 0, 0                4990, 4990, 4980, 4990
``mixed``                       13991, 13937, 12055, 10048  0, 0, 0, 0                3490, 3479, 3006, 2508
``lines``                       3401, 201, 225, 1999        1126, 25, 30, 6           1784, 92, 92, 512
``errors``                      2097, 1919, 1688, 1863      437, 403, 398, 204        881, 820, 790, 728
``errors`` (lane_change)        1092, 845, 225, 0           503, 276, 88, 0           609, 428, 118, 0
``link_rules``                  6867, 0, 0, 0               0, 0, 0, 0                1660, 0, 0, 0
``resets``                      7417, 13, 45, 13            0, 0, 0, 0                1793, 0, 0, 0
``spi``                         504, 0, 0, 0                0, 0, 0, 0                123, 0, 0, 0
``tap``                         504, 0, 0, 0                0, 0, 0, 0                123, 0, 0, 0
``mbist``                       566, 0, 0, 0                0, 0, 0, 0                137, 0, 0, 0
``stall``                       14012, 13974, 12076, 10058  0, 0, 0, 0                3490, 3479, 3006, 2508
==============================  ==========================  ========================  ======================

The design check fails on its rule that the bench must not reach inside the
design, which covers every ``bind``. The testbench was written to that rule
and drives the pins only. The checker therefore left ``bench.files`` and
runs in a build of its own, ``make inside`` (``tests/inside/run_inside.py``),
which repeats every run of ``design.json`` with the kit's SRAM models and
the checkers that bind inside the design, and fails a run that lacks one
engine summary per lane. On commit 3b73795 it passed all 12 runs, for
example 79,940 flag compares in ``workload`` and 4,491 in ``dense_jumps``.

Seen to fail
------------

We copied ``rtl/`` to a folder outside the repository, changed one term of
the flag logic in the copy, and built the bench with the sign-off bench's
Verilator command line pointing at the copy. A bounded proof (below) was run
on the same three changes.

============================================  ====  ============  ================================
change in ``change_engine.sv``                line  runs passing  first failure
============================================  ====  ============  ================================
none                                          \-    11 of 11      none
``pass_b1`` for b2 after a pass               896   11 of 11      none
``>=`` for b1 after a vertical step           855   10 of 11      ``lines``, 261,914 ns, lane 0
``vertical_b1`` for b2 after a vertical step  892   11 of 11      none
============================================  ====  ============  ================================

The second change fails the ``lines`` run::

  BENCH FAIL 261914.0 ns: lane 0 change engine, b1_ready 1, same-cycle b1 0 (entry 8) (a0 23, colour 1, line_start 0, window_valid 11, window 16 17 18 19 20 21 22 23)
  [261914.0] %Fatal: engine_check.sv:108: Assertion failed in goldenrod_tb.dut.u_core.g_lane[0].u_lane.u_engine.engine_check.fail: change engine check failed in lane 0

The window holds part of a line that changes at every pixel. a0 sits on
entry 7, the last odd entry, so b1 lies in the next word, but the changed
compare counted an entry equal to a1 as lying right of it.

The other two changes break steps that the bench's traffic never makes: a
pass onto the last even window entry followed by another pass, and a pass
right after a vertical step whose new b1 is the last odd window entry. Only
the bounded proof finds them.

Bounded proof
-------------

A copy of ``change_engine.sv`` with a formal block appended computes the same
flags, assumes (a) and (c), and asserts (b), the equal ``drop_copy`` bits and
the two flag compares under the same conditions as the checker. It is read
with ``read_slang``, prepared with ``prep`` and ``async2sync``, and checked by
SymbiYosys with ``smtbmc yices``. Reset is held in the first cycle, and the
tokens, the SRAM read data and ``event_ready`` are free inputs, which admits
token sequences that the decoder never produces.

============================================  =====  ================
design                                        depth  result
============================================  =====  ================
engine as in ``rtl/``                         24     pass, 52 s
engine as in ``rtl/``                         32     pass, 96 s
``pass_b1`` for b2 after a pass               22     fails at step 18
``>=`` for b1 after a vertical step           24     fails at step 17
``vertical_b1`` for b2 after a vertical step  24     fails at step 16
============================================  =====  ================

Cover runs reach a vertical step, a pass step, a pass with a dropped word and
a pass with ``b2_ready`` low on a full window within 7 to 12 cycles of reset.
The harness is kept outside the repository.

Not checked
-----------

* The flags are compared only in the cycles that use them. A wrong flag in
  another cycle, and cycles with ``left_error``, go unseen.
* The gate-level and mutant runs carry no checker.
* The bench's traffic misses two flag cases after a step (see Seen to
  fail). A fault there passes every run, with or without the checker.
* (a) and (c) are checked only on the bench's traffic. The proof assumes them
  and reaches 32 cycles from reset.
