rtl-engine-proof-01: proof of the engine's readiness flags and register copies
==============================================================================

The change engine registers ``b1_ready`` and ``b2_ready`` a cycle ahead,
from the next window's last entries and every a0 that the present step can
produce. The proof compares them with the same-cycle result that the older
engine formed from the present window, as ``tb/engine_check.sv`` does on the
bench's traffic. It also checks the register copies that exist only for
timing and must never differ: the six ``drop_copy`` bits, the three
``pick_head`` copies of ``fifo_head``, and ``fill_place``, which the flags
read in place of ``fill_next`` (finding R17-3).

Harness
-------

``tests/formal/engine_flags.sv`` holds the module ``engine_flags`` and a
``bind`` into ``change_engine``, so the engine is read unchanged from
``rtl/change_engine.sv``. Yosys reads both files with ``read_slang`` and
runs ``prep`` and ``async2sync``. Reset is asserted in the first cycle only.
The tokens, the SRAM read data, the band tags and ``event_ready`` are free
inputs, which admits token sequences that the decoder never produces.

A step cycle below is one with the engine in ``STATE_RUN`` and neither
``fault``, ``left_error`` nor ``line_reset`` asserted. The conditions (a) to
(c) are those of finding E-5 of the design review.

======  ==============================================================  ======================================
kind    property                                                        when
======  ==============================================================  ======================================
assume  ``rst_n`` low in the first cycle only                           always
assume  \(a) valid entries at most 2,048, rising, only 2,048 repeats    every cycle after reset
assume  \(c) no entry of a dropped word lies right of a0                step cycle with a drop, low word valid
assert  \(b) no valid high word without the low word                    every cycle after reset
assert  six ``drop_copy`` bits equal                                    every cycle after reset
assert  ``pick_head[0]`` to ``pick_head[2]`` equal ``fifo_head``        every cycle after reset
assert  ``fill_next`` equals ``fill_place``                             every cycle after reset
assert  ``b1_ready`` equals the same-cycle b1                           step cycle, ``in_run``, vertical head
assert  ``b2_ready`` equals the same-cycle b2                           step cycle, ``in_run``, pass head
======  ==============================================================  ======================================

Note that (b) is asserted rather than assumed, so it is proved along with
the flags.

Running it
----------

::

  make engine-proof

The target runs the two tasks of ``tests/formal/engine_flags.sby`` one after
the other on one core, in ``build/formal/engine_flags_bmc`` and
``build/formal/engine_flags_prove``. It fails unless both ``status`` files
read PASS, so a failure, a timeout (600 s per task), an error or an
undecided induction all fail it. It is not part of ``ci``.

=========  ============  =====  =================  =====
task       engine        depth  result             time
=========  ============  =====  =================  =====
``bmc``    abc bmc3      32     pass               101 s
``prove``  smtbmc yices  12     pass, k-induction  24 s
=========  ============  =====  =================  =====

The whole target took 127 s. From the logs::

  engine_0: No output asserted in 32 frames. Resource limit reached (conf limit 0). Time =    97.33 sec
  summary: engine_0 (abc bmc3) returned PASS
  engine_0.induction: ##   0:00:23  Temporal induction successful.
  summary: successful proof by k-induction.

Times were measured on a host shared with other jobs (load average about 7
on 15 cores), so they vary by some tens of percent. The bounded depth was
picked from these runs of the same harness:

============  =====  ======  ==========================
engine        depth  result  time
============  =====  ======  ==========================
smtbmc yices  24     pass    145 s
smtbmc yices  32     pass    255 s
abc bmc3      24     pass    36 s
abc bmc3      32     pass    94 s
abc bmc3      40     pass    143 s
============  =====  ======  ==========================

The two engines agree where both ran, and abc bmc3 is three to four times
faster here, so the bounded task uses it at depth 32. Note that abc reports
its frame limit as a resource limit, as in the log line above.

The induction closes after a single step (``Trying induction in step 12``,
then ``step 11``, then success). This is what we expect, because each flag
is formed from the state one cycle earlier, and the assumptions constrain
the window in every state, reachable or not. The proof therefore covers
every cycle from reset, under (a) and (c).

Seen to fail
------------

Two faults were put into copies of ``rtl/change_engine.sv`` outside the
repository. Each was run with a copy of the ``.sby`` file whose
``change_engine.sv`` line points at the copy.

=============================================  ====  =====  ==========================================
change                                         line  task   result
=============================================  ====  =====  ==========================================
``pass_b2`` of even entries inverted           893   bmc    FAIL at step 13, b2 compare (line 98)
``pass_b2`` of even entries inverted           893   prove  basecase passes, induction fails at line
                                                            98, UNKNOWN
``pick_head[2]`` kept through ``line_reset``   661   bmc    FAIL at step 7, ``pick_head`` compare
                                                            (line 92)
=============================================  ====  =====  ==========================================

Line numbers in the result column are those of the harness.

For the first change sby ended with exit code 6 and status files reading
``FAIL 2 7`` and ``UNKNOWN 4 6``::

  summary:   failed assertion change_engine._witness_.assert_1211 at engine_flags.sv:98.9-98.37 step 13
  DONE (FAIL, rc=2)
  summary: engine_0 (smtbmc yices) returned FAIL for induction
  DONE (UNKNOWN, rc=4)

In the trace a line of runs reaches 2,048 and the next line starts with only
the low word valid (2, 1036, 1288, 1536). A vertical code puts a0 at 0 with
colour 1, and a pass moves it to b2 = 1288 at entry 2. The next token is
another pass. Its b1 is entry 3 (1536) and its b2 is entry 4 (2048, valid),
so the same-cycle b2 is 1, while the changed ``pass_b2[2]`` left
``b2_ready`` at 0.

Not proved
----------

* The result holds only under (a) and (c). They are assumed here and checked
  only on the bench's traffic by ``tb/engine_check.sv``.
* The flags are compared only in the cycles that use them, and cycles with
  ``left_error`` are left out, as in the bench's checker.
* The engine is proved alone on RTL, with free inputs. The lane, the chip
  and the netlists are not covered.
* No cover runs were made with this harness. That the checks are not vacuous
  rests on the two faults above being found.
* A later RTL change can leave the properties true but no longer inductive
  in 12 steps. The prove task then ends UNKNOWN and the target fails, while
  the bounded task still checks 32 cycles from reset.
