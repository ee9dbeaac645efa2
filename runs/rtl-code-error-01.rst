rtl-code-error-01: zeros that end the data inside a line
========================================================

Take a band of plane C with N = E = 4 and MMR bytes 0x91 0xf2 0x3a 0x00. It
holds a V0 line (all white), then line 1 with H (white 1, black 2), H (white
1, black 1) and eight zero bits up to byte 4. The specification's rule 1 of
Decoding errors makes that a code error. Inside a line no mode code starts
with six zeros, and an EOL there is a bad code. The lane sent line 0 and set
the EOFB bit (0x0010) where it should have set the code bit (0x0001). With N
and E different it set the length bit instead. Data that ends on an EOL
inside a line did the same.

Cause
-----

The decoder does not know where a line starts. In the mode context it stops
without a code when 6 to 11 zeros reach the data end, and its end token
carries the EOFB or length status, as it must at a line start where the
zeros may begin EOFB. The engine knows whether a line is in progress
(``line_busy``), but its finish decision turned the status into a code
error only for EOFB found inside a line (``eofb_here``) or a good status.

Fix
---

At a stop the decoder now sets bit 0 of the end token's delta field,
unused until now, when the window holds at least six valid bits and they
are all zero in the mode context (``eol_start``). A stop that waits for the
length keeps the flag in ``stop_eol_start``, like ``stop_kind``. The engine
keeps the flag in a two-entry slot beside the run, status and offset slots
(``slot_eol_start``), so ``head_delta`` gains no load. ``finish_error``
sets the code bit when ``line_busy`` and the flag are both set. The flag
feeds only ``error_set``, which is a register, and nothing in the engine's
window, readiness flags or b2 paths. The cost is two flops and an AND gate
in the decoder, which reuses the zero compare of ``no_code``, and two flops,
a 2-to-1 mux and one OR input in the engine. Five zeros or fewer (a prefix
of VR3 or VL3) and the cases at a line start are unchanged.

The reference model (``model/t6.py``) predicted the same EOFB error,
because a prefix of EOL counted as the start of a legal code. It now gives
a code error for six or more zeros at the data end inside a line. A new
model test (``test_zeros_at_the_data_end``) failed on the old model with
``('eofb', 1) != ('code', 1)`` and passes now.

Test
----

The ``errors`` case gains five bad bands, each followed by a good band of
two lines, and every plane keeps its lane:

====  ====  =================================  =========  ==============
band  lane  data after line 0 and H(1, 2)      N, E       old RTL
====  ====  =================================  =========  ==============
C4    0     H(1, 1), eight zeros               5, 4       length, bit 8
M4    1     EOL                                4, 3       length, bit 9
Y2    2     H(1, 1), eight zeros (the issue)   4, 4       EOFB, bit 6
K2    3     EOL                                3, 3       EOFB, bit 7
K4    3     VL3, five zeros                    3, 3       EOFB, bit 7
====  ====  =================================  =========  ==============

The expected ``BAND_ERROR`` is now 0x0cbf. On the old RTL C4 and M4 set
length bits 8 and 9, and Y2 and K2 set EOFB bits 6 and 7 in place of code
bits 2 and 3. No other band of the case sets these bits, so each of the
four bands fails alone. K4 must keep its EOFB error, which a flag raised on
five zeros would turn into a code error. The ``errors`` run on the old RTL
with the new case::

  BENCH FAIL 122564.0 ns: BAND_ERROR after the case: register 05 reads 0ff3, expected 0cbf
  BENCH FAIL 135564.0 ns: BAND_ERROR after clearing: register 05 reads 0340, expected 0000
  BENCH FAIL 138164.0 ns: STATUS lane error bits after clearing: register 03 reads 0701, expected 0000 under mask 0f00
  BENCH FAIL errors: 3 errors

Results
-------

================================  ======================  ======================
check                             before                  after
================================  ======================  ======================
``errors`` run, new case          fails (0x0ff3)          passes (0x0cbf)
sign-off bench                    17 of 17 (signoff-10)   17 of 17
coverage, lines / branches        98.5% / 97.2%           98.6% / 97.3%
                                  (signoff-10)
mutants, all / control            26 of 30 / 16 of 20     26 of 30 / 16 of 20
                                  (signoff-10)
================================  ======================  ======================

On the new RTL ``make inside`` passes 12 of 12 runs with its three checkers,
``make engine-proof`` passes (bmc and prove), and ``make mutant-proofs``
gives PASS, PASS and FAIL for prove, reach and bad of both proofs, as it
must.

The coverage and mutant figures come from ``signoff run
signoff/goldenrod.toml --only lock,design,bench,coverage,mutants -j 4`` on
four cores (bench 177 s, coverage 183 s, mutants 710 s). The survivors are
the same as in runs/mutants-03: 3, 9, 18 and 24 over all modules and 92,
93, 99 and 101 in control logic. No mutant fell on the new lines. The twelve
bench runs take 8.1 s together. ``make cases`` writes every other case byte
for byte as before, and the model tests pass (23 tests).

Not checked
-----------

The flag also needs ``have[6]``, so that fewer than six valid bits never
count. The window bits past the data end are whatever the aligner's ring
holds, so the check depends on that content. A build without ``have[6]``
still passed the ``errors`` run, because K4's window held a 1 right after
its five zeros. Synthesis, placement and timing were not run on this RTL.
