ci-10: CI on a clean clone (commit 3394894)
===========================================

``.ci/run`` on a fresh clone of main at commit 3394894, with an empty HOME
and a bare PATH, held to three cores beside the closing run's global route:
exit 0 after 2,690 s (44 min 50 s). It ran:

==============================  ===================================================================
step                            result
==============================  ===================================================================
RTL check                       passes
bench, coverage                 17 of 17, 3 of 3
mutants                         2 of 2: 26 of 30 over all modules, 16 of 20 in control logic
``make inside``                 12 of 12 runs pass with the engine, clock and lane checkers
``make engine-proof``           bounded run at depth 32 and k-induction both PASS
``make mutant-proofs``          header_last and token_ready: prove PASS, reach PASS, bad FAIL
synthesis, placement            passes; 8 scan chains of 1,406 to 1,412 flops
floorplan check                 passes
early sign-off check            lock 2 of 2, constrained 33 of 33, exceptions 3 of 3, sdc 44 of 44
``make scan-gate-sim``          SCAN PASS on the placed netlist, SCAN SHIFT FAIL (7 of 8 chains)
                                with lane 2's gate SCE tied to 0, so SCAN-GATE PASS
==============================  ===================================================================

The bench step's verdict is SIGNOFF PARTIAL with every check that it ran
passing. The next commit (99a2ee7) changes only the ``header_last`` proof,
which ``make mutant-proofs`` passed in the working checkout. At three cores
CI takes about 45 minutes; the mutants alone took 1,032 s.
