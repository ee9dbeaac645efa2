Goldenrod-MMR release 1.1
=========================

Release 1.1 is the design at commit f2e92a0. Its RTL is frozen at commit
3b73795, its flow and ECO stage are those of commit 4b77c71 and its
hand-off scripts those of commit 0117634. The chip is not signed off.
The closing run gave SIGNOFF FAIL with two items: the gate-level
simulation of the bench's ``spi`` run on the final netlist, a bench defect
fixed after the closing commit, and the mutant draw over all modules, open
at 25 of 30 with that commit's tests. Setup and hold are met at every
corner in every mode, and every other check passes.

Sign-off
--------

=====================================  ==========================================================
run                                    result
=====================================  ==========================================================
closing ``make signoff``               SIGNOFF FAIL, 27 checks pass; gatesim fails on
(clean clone of f2e92a0, build empty)  ``final/test=spi``, mutants open at 25 of 30
                                       (runs/signoff-09)
``signoff run --release``              not run
bench fix (commit 0669e76)             ``spi`` passes on the closing run's final netlist from
                                       every start (runs/gatesim-01)
mutant draw from commit 28aba39        26 of 30, 16 of 20 (runs/mutants-03)
CI (``.ci/run``, clean clone)          exit 0 in 45 min on three cores (runs/ci-10, commit
                                       3394894)
=====================================  ==========================================================

The closing run's layout is the same as that of the working build of
runs/droute-08: every flow database from placement to the final one has
the same bytes, and KLayout reports the two final GDS files equal. The
README's target table comes from the closing run.

What changed from release 1.0
-----------------------------

======================================  ==================================================================
change                                  reason
======================================  ==================================================================
the expander's fill queue holds eight   a dense line ending in three long jumps delayed the next header
ranges (RTL)                            10 to 13 cycles over its bound (reviews S-5 and E-6). The bench's
                                        ``dense_jumps`` and ``sparse_dense`` runs now pass with their bounds
the lane clock request from the         the path from ``line_staged`` to lane 3's clock gate missed by
staging registers is registered (RTL)   2.25 ns placed (review S-6)
six kept copies of the engine's drop    release 1.0's one open endpoint, ``drop_word`` to ``b2_ready`` in
decision and three of its FIFO head     lane 1 (-0.239 ns at the slow corner), ran through twelve fan-out
(RTL)                                   buffers on these registers. The copies are proved equal (review
                                        R17-1)
out_clk takes its routed latency        the output ports were the placed design's worst failures with ideal
before the tree (flow)                  clocks, which the chip does not have
the ungated branch head is a buf_16     the ungated branch's head was a weak cell after the tree
after the tree (flow)
checkers inside the design, the         review E-5 asked for a check of the engine's registered flags
engine flag proof (verification)        against their same-cycle formula, and R17-1 to R17-9 for the new
                                        registers and queues
mutant tests and proofs                 the draw over all modules fell to 25 of 30 on the new RTL. A longer
(verification, after the closing        ``window`` case catches mutant 30 at the pins, and two proofs and a
commit)                                 netlist check answer 3, 24 and a control survivor (runs/mutants-03)
the hand-off's Liberty models from      the release 1.0 models had no ``rx_data`` arcs and output arcs only
the func mode                           from ``tck`` (runs/handoff-03)
======================================  ==================================================================

Hand-off views
--------------

``make handoff`` writes the views of release 1.1's final database into
``build/handoff``, as for release 1.0: the GDS with seal ring and fill, the
final netlist and its power-aware version, the LEF abstract, Liberty
models at the slow, typical and fast corners with a ports report for each,
SPEF at the three extraction corners, the SDC of the func, shift, mbist and
tap modes, the pad list with its check, the scan chain list, and the scan
and MBIST simulation results on the final netlist, with a ``MANIFEST`` of
checksums. The Liberty models now come from the func mode, one session per
corner, with setup and hold arcs on ``rx_data`` and ``core_clk`` arcs on
the output port (runs/handoff-03). The integration notes describe each
view.

To rebuild them, clone the repository at commit f2e92a0 with an empty
``build/`` and run ``make signoff``. It builds every stage from synthesis to GDS (the ECO stage included), runs
the sign-off, the MBIST drop variant and the netlist checks, and ends with
``make handoff``. It took 7 h 40 min on this 15-core machine in
runs/signoff-09, and it exits with a failing status while a check fails. ``make droute``, ``make
final`` and ``make handoff`` rebuild the same views without the sign-off.

Open items
----------

=====================================  ==========================================================
item                                   state
=====================================  ==========================================================
gate-level ``spi`` run                 fails on the final netlist of f2e92a0; fixed in the bench
                                       at 0669e76 (runs/gatesim-01), which needs a closing run
mutant draw over all modules           25 of 30 at f2e92a0; 26 of 30 from 28aba39 on
``signoff run --release``              not run on release 1.1
line timing                            a dense line after 13 to 15 long jumps takes 1 to 2 cycles
                                       over its bound (``make fill-sweep``, in
                                       ``signoff/pending``, review R17-6)
hold margin                            met at +0.015 ns, below release 1.0's +0.038 ns
Liberty models                         no arc from ``out_clk`` to the output port and none for
                                       ``rx_data`` as outputs; the ports reports cover them
flow timing views                      the flow's two-corner sessions read the output ports at
                                       -1.45 ns, which the sign-off reads met (runs/ports-01)
=====================================  ==========================================================

Goldenrod-MMR release 1.0
=========================

Release 1.0 is the design at commit 8723e66. Its RTL is
frozen at commit 99549fc, and the flow, the ECO stage and the sign-off
configuration are those of 8723e66. The chip is not signed off. One setup
endpoint at the slow corner misses by 0.239 ns, and the release sign-off
fails on that item alone. Every other check and every netlist check passes.

Sign-off
--------

=====================================  ==========================================================
run                                    result
=====================================  ==========================================================
closing ``make signoff``               SIGNOFF OPEN, 28 checks pass, slack open on the setup row;
                                       netlist checks and hand-off pass (runs/signoff-08)
(clean clone of 8723e66, build empty)
``signoff run --release``              SIGNOFF FAIL, 29 checks pass, slack fails on the setup row
                                       (runs/release-01)
CI (``.ci/run``, clean clone)          exit 0 in 27 min (runs/ci-08)
=====================================  ==========================================================

The release run read the built files of runs/signoff-07. The final
database of that run and that of signoff-08 are the same file, and their
GDS files hold the same layout (runs/release-01). The README's target table
comes from signoff-08, and its figures equal those of signoff-07 and of the
release run.

Hand-off views
--------------

``make handoff`` writes every view of the final database into
``build/handoff``, with a ``MANIFEST`` that names the source and gives a
checksum of each file. The views are the GDS with seal ring and fill, the
final netlist and its power-aware version, the LEF abstract of the chip,
Liberty models at the slow, typical and fast corners, SPEF at the three
extraction corners, the SDC of the func, shift, mbist and tap modes, the
pad list with its check, the scan chain list, and the scan and MBIST
simulation results on the final netlist. The integration notes describe
each of them.

To rebuild them, clone the repository at commit 8723e66 with an empty ``build/``
and run ``make signoff``. It builds every stage from synthesis to GDS (the
ECO stage included), runs the sign-off, the MBIST drop variant and the
netlist checks, and ends with ``make handoff``. It took 6 h 48 min on this
15-core machine in runs/signoff-08, and it exits with status 0 on a verdict of
PASS or OPEN. ``make droute``, ``make final`` and ``make handoff``
rebuild the same views without the sign-off.

Open items
----------

=====================================  ==========================================================
item                                   state
=====================================  ==========================================================
setup at the slow corner               -0.239 ns on lane 1's engine, drop_word to b2_ready, in
                                       func, mbist and tap; typical +1.93 ns, fast +2.59 ns. The
                                       path carries 2.57 ns of fan-out buffers on drop_word and
                                       its select terms. Listed in ``signoff/pending`` with its
                                       attempts. A fan-out sink swap in the ECO stage stops the
                                       OpenROAD session (runs/eco-08), and the registered clock
                                       request (branch next/clock-request) is not placed
line timing, ``dense_jumps``           the header after a dense line ending in three long jumps
                                       comes 10 to 13 cycles over its bound (listed miss). The
                                       eight-entry fill queue on branch next/dense-jumps passes
                                       it, with the bench and coverage, and waits for the next
                                       RTL freeze
placed setup with ideal clocks         -1.55 ns against the -0.42 ns bar of the trial netlist
                                       (runs/groute-09)
Liberty models                         no arcs for the bidirectional ``rx_data`` pins, and the
                                       output port's arcs only from ``tck``; each corner's ports
                                       report covers those pins
=====================================  ==========================================================
