mutants-03: the survivors of the release 1.1 draw
=================================================

On the release 1.1 RTL the sign-off's draw over all modules caught 25 of 30
mutants (ci-09, commit 69305aa), one short of its bar of 26. The survivors
were 3, 9, 18, 24 and 30. This record covers a pin-level case for 30,
committed proofs for 3 and for the control survivor on the engine's
``token_ready``, a netlist check for 24, and what the sign-off's own mutant
report says about them. The RTL is unchanged. The work is in commit
28aba39.

Mutant 30 at the pins
---------------------

Mutant 30 inverts ``drop_copy[3]`` in lane 3's change engine, the copy that
the pick of the next window's last odd entry reads (copy ``DROP_PICK + 1``).
The inverted value reaches every load of that register, its own next
state included:

=====================================  ====================================================
load                                   reaches
=====================================  ====================================================
``load_low_copy[3]``                   ``take_fifo[1]``, ``take_high[1]`` and the copy's
                                       own reset
``take_fifo[1]``, ``take_high[1]``     ``last_odd``: FIFO entry 3, ``window[7]`` or
                                       ``window[3]``
``last_odd``                           ``hold_b1_entry`` and ``run_b1`` in black,
                                       ``vertical_b1`` from an even entry, so ``b1_ready``
=====================================  ====================================================

Nothing else reads ``last_odd``, and ``b2_ready`` comes from the other two
picks. A wrong ``b1_ready`` of 1 lets a vertical code step with no b1 in the
window, which ends the band with a code error. A wrong 0 only holds the
token for a cycle. So the copy's loads are not redundant, and the question
was whether any bench line makes them matter.

A build of the RTL with the copy inverted, and with the engine checker's
check of equal copies relaxed, traced ``last_odd`` and the next
``b1_ready`` against the values of the true copy over all twelve runs. The
pick differed in thousands of cycles (15,352 in ``workload``), but the
flag never did. The difference shows only when a run carries a0 from the
low word onto or past the high word's last odd entry and the next code
needs the word after it, because after a run the drop decision comes a
cycle late. The ``window`` case's runs ended one or two pixels short of
that entry.

``model/gen_cases.py`` now adds two lines to K's band of ``window``: a
third line that changes at every pixel, and a fourth that copies it with
V0, broken twelve times by a horizontal mode that starts at a word's first
entry in black or its second in white and ends on or past the last entry
of b1's colour in the next word. The code after each run (V0, VR1, VR2 or
a pass) needs the third word. On the sign-off's own mutant build with
``+signoff_mutant=30`` and its seed arguments, the ``lines`` and
``dense_jumps`` runs (which both end with ``window``) now fail at the
pins, and the other ten pass::

  BENCH FAIL 539864.0 ns: decode: 1 lines missing after 389620 ns
  BENCH FAIL 575664.0 ns: BAND_ERROR after the case: register 05 reads 0008, expected 0000
  BENCH FAIL lines: 5 errors

Each of the twelve steps was also tried alone. The seven black steps that
end in V0, VR1 or VR2 each fail the mutant, while the black step followed by
a pass and the five white steps pass it, since they read the other picks.
They stay in the line for copies 2, 4 and 5. With copy 4 or 5 inverted
instead, the engine checker reports a late flag (``b2_ready 0``, ``b1_ready
0``), which shows at the pins only as a slower line. ``window`` has no
line bounds, so that is not timed.

On the real RTL all twelve runs pass on the sign-off bench (bench 17 of 17,
10.8 s for the twelve runs against 9.2 s before), and ``make inside``
passes with the three checkers.

Mutants 3 and token_ready by proof
----------------------------------

Both proofs bind a shadow of the mutant into the real RTL and run as
``make mutant-proofs`` in CI. Each sby file has three tasks: ``prove``
(k-induction, must pass), ``reach`` (cover, must pass) and ``bad``, a
shadow that does not model the mutant, which must fail. The target fails
on any other status, and on a missing one.

``tests/formal/header_last.sv`` (mutant 3, the dispatcher's ``header_last``
taking the inverse of its next value) shows that the mutant's register
equals ``header_last`` whenever ``go`` is high and in DECIDE, and differs
from it in DECODE. Every read of ``header_last`` is under ``go``: the plane
and lane tables, ``record_close``, and the lane's ``record_closed``, which
``dispatch_lane`` samples only on ``record_push``. The proof reads the
real queue wrapper and its collar, with the kit's macro taken out, so that
the queue's read data is free in every cycle.

``tests/formal/token_ready.sv`` (the control mutant on the engine's
``token_ready`` without ``state != STATE_LINE_END``) marks the spare and the
run slot that the mutant's take in a line end cycle writes, and shows that
a marked entry is never read as a valid head or spare, and that
``restart`` is high in every line end cycle, so the decoder pops nothing
there. The mutant also lets a stale slot reach ``event_data`` while
``event_valid`` is low, which the expander does not load. That part stands
on inspection (runs/mutants-02).

.. code-block:: text

   make mutant-proofs
   header_last prove: PASS 0 1
   header_last reach: PASS 0 1      (go with header_last set, step 4)
   header_last bad: FAIL 2 1        (DECODE assertion, step 2)
   token_ready prove: PASS 0 1
   token_ready reach: PASS 0 1      (covers at steps 5 and 7)
   token_ready bad: FAIL 2 0

Seen to fail: with ``header_last <= !fifo_rdata[24]`` in a copy of the RTL,
the ``header_last`` proof fails and the target stops with an error::

   header_last prove: FAIL 2 1
   make: *** [Makefile:64: mutant-proofs] Error 1

Mutant 24 on the netlist
------------------------

Mutant 24 holds SCE of lane 2's clock gate cell at 0. Scan exists only in
the netlist, so ``make scan-gate-sim`` runs the shift simulation of ``make
scan-sim`` on the placed netlist and on a copy in which
``tests/netlist/sim_models.py tie`` ties that pin to a constant. The shift
must pass on the first and fail on the second. It runs in CI after the
placement. On the placed netlist of 3b73795 (the same file in the working
build and in the closing run's build)::

   SCAN PASS: 8 chains shift exactly the delay expected from the list (1406 to 1412 cycles) with 8 lockup latches
   sim_models: u_core.g_lane[2].u_clock_gate.u_cell (sg13g2_slgcp_1) pin SCE tied to 0, was net12535
   SCAN SHIFT FAIL: 7 of 8 chains lose the pattern
   SCAN-GATE PASS: SCE of u_core.g_lane[2].u_clock_gate.u_cell at 0 breaks the shift

Seen to fail: with ``SCAN_GATE_VALUE=1`` the shift passes on the tied copy
and the target fails (``SCAN-GATE FAIL: the shift does not see SCE of ...
at 1``). The two simulations take 5 minutes.

The sign-off's own report
-------------------------

The sign-off tries to replace a survivor in two ways: an equivalence proof
of the whole design with the mutant against the design without it
(``proofN.log``, ABC ``dprove`` under a CPU limit of 20 s), and, for the
cases that it sets aside, a property check on the same model
(``spreadN.log``, ABC ``pdr`` under a CPU limit of 46 s). The model is the
whole chip (``proof.blif``, 9.9 MB). In the ci-09 run both logs of mutant 3
and both of mutant 24 are empty, so neither analysis reached a verdict in
its limit, and the command counts both as survivors. ``spread101.log``
shows what such a cut-off looks like when ABC printed before its limit: PDR
at frame 8 after 26 s, with no verdict. So for the command, 3 is undecided
by proof and 24 undecided by the clock gate test pin analysis. Neither is
proved or set aside. The committed proof of 3 and the netlist check of 24
decide them. That the command's analyses stop on this design is a limit
of the tool at this size.

Mutants 9 and 18
----------------

These keep their reasons. Mutant 9 (the MBIST clock enable never reset)
shows only as a lane clock that runs on after a reset in MBIST, which the
lane clock checker of ``make inside`` reports and the pins do not. Mutant
18 (lane 2's clock request left out of ``clock_request_q``) delays a
staging register's clock by a cycle, which no run or checker shows because
the combinational request is always high when a staging register is
loaded (runs/rtl-lane-check-01). Nothing more was tried on them.

The sign-off's draw on 28aba39
------------------------------

``signoff run signoff/goldenrod.toml -j 3 --only
lock,design,bench,coverage,mutants`` from a clean clone of 28aba39, in 20
minutes on three cores::

  PASS  lock         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        17 of 17 items passed, 272 s
  PASS  coverage     3 of 3 items passed, 280 s
  FAIL  mutants      2 of 3 items passed, 1198 s
          fail pending/all: nothing fails under the pending row goldenrod:mutants:all: remove the row
  figures: bench_press_lines_per_s=51607 bench_mixed_press_lines_per_s=54763

The draw over all modules now catches 26 of 30 (86.7%, bar 85%), with
mutant 30 caught by ``test=lines,case=dense_jumps``, and control logic 16
of 20 (80%, bar 70%). Coverage is 98.5% of lines and 97.2% of branches.
The survivors are 3, 9, 18 and 24 in the full draw and 92, 93, 99 and 101
in control. The only failure is the pending row, which has nothing left
under it, so the row is removed from ``signoff/pending``. In this run the
command's analyses again stopped without a verdict on 3 (both logs empty)
and 24 (PDR at frame 2 after 11 s in ``spread24.log``, then cut at its
46 s limit).

Not checked
-----------

The ``window`` case has no line bounds, so copies 4 and 5 of the drop
decision, which only slow a line when inverted, are not timed there. The
inspection part of the token_ready argument is not a proof.
