named-mutants-01: two one-line faults that passed every CI test
===============================================================

Two one-line faults in the RTL passed the whole bench and every other test
that CI runs. Each now has a bench step that catches it, and both stand in
``tests/mutants/named.toml``, which ``make named-mutants`` runs in CI. No
RTL changed.

==================================  ==================================================
fault                               change
==================================  ==================================================
``zeros_shift``                     ``mode_decoder.sv``: the bad-code match for six to
                                    ten zeros and a one shifts the window left, so
                                    only ten zeros and a one count
``clock_request_and``               ``decode_lane.sv``: the lane clock gate's enable
                                    is the AND of the request and its registered
                                    copy, so the clock stops in the cycle that the
                                    lane goes idle
==================================  ==================================================

Six to ten zeros and a one
--------------------------

Rule 1 of the specification's decoding errors makes six to ten zeros and a
one at a mode code a bad code. The reference model, run over every
generated case, found no such code: the only bad codes at a mode code were
twelve zeros, an EOL and zeros where the data ends. The ``errors`` case now
has five more bands, each followed by a good band of its plane, with their
own seeds, so that the 26 bands before them are unchanged byte for byte.

=====  ====  ==================================  =============================
band   lane  code                                with the fault
=====  ====  ==================================  =============================
C8     0     0000001111 at line 1's start        length error (bit 8)
M8     1     00000001000 at line 1's start       length error (bit 9)
Y8     2     000000001 at line 1's start         missing EOFB (bit 6)
K8     3     nine zeros and a one inside line 1  the lane waits for the band's
                                                 end and never finishes
Y10    2     ten zeros and a one inside line 1   caught as before
=====  ====  ==================================  =============================

With the fault the ``errors`` run stops at the watchdog::

  BENCH FAIL 3000000.0 ns: watchdog after 3000 us

A scratch copy of the case without K8 read ``BAND_ERROR 0fff, expected
0cbf`` with the fault, so C8, M8 and Y8 catch it on their own as well.

Empty bands in idle lanes
-------------------------

The specification's clocks table keeps a lane's clock on while the lane is
busy and for one cycle after. With the fault that cycle is lost, and it
matters only when a band with no lines (EOFB alone) reaches a lane with no
line waiting at the merger. The band-end marker then stays in its staging
register, so BANDS_DONE comes up one short until another word reaches the
lane. No run had that case: the ``lines`` case's EOFB-only band is followed
at once by the next band's words. The ``lines`` run now ends with a step
that the bench builds itself, since the bench already has the sign-off's
largest number of runs. Four one-line bands go to the four lanes, four
EOFB-only bands follow after 2 us of quiet, and BANDS_DONE must reach 8
within 20 us, before four more one-line bands are sent. With the fault::

  BENCH FAIL 496150.0 ns: BANDS_DONE reads 4 20 us after four bands with no lines were sent to idle lanes, expected 8

Two other effects of this fault change no port. The lane loses one clock
edge in the cycle after it takes a header with no word behind it, which
delays its band by a cycle, and the specification bounds no band's start.
It also loses one edge after its reset is released, when its flops already
hold their reset values.

Runs
----

=================================  ===========================================
run                                result
=================================  ===========================================
bench on commit 739372f            PASS, 17 of 17 in 81 s; press figures
                                   unchanged at 51,607 and 54,763 lines/s
bench, coverage and mutants with   PASS: coverage 98.6% and 97.4%, mutants 26
the new errors bands only          of 30 and 16 of 20
``make named-mutants`` on 739372f  NAMED MUTANTS PASS, 2 caught, the RTL
                                   passing both runs
``make named-mutants`` with the    NAMED MUTANTS FAIL, since ``zeros_shift``
old errors case                    passes it
=================================  ===========================================

The bench rows are ``signoff run signoff/goldenrod.toml --only
lock,design,bench`` and ``--only lock,design,bench,coverage,mutants``, each
with its own ``--out``.

The sign-off's own mutant draw was not run again after the ``lines`` step
joined the bench. ``make named-mutants`` builds the bench at -O0 with the
same Verilator warnings and X settings as the sign-off's bench, not with
its exact build.
