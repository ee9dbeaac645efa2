ci-09: CI on a clean clone (commit 69305aa)
===========================================

``.ci/run`` on a fresh clone of main at commit 69305aa (the release 1.1 RTL,
its verification and the flow changes), with an empty HOME and a bare PATH,
beside the global route of the flow run of the same RTL: exit 0 after 1,765
s (29 min 25 s). It ran:

==============================  ===================================================================
step                            result
==============================  ===================================================================
RTL check                       passes
bench, coverage                 17 of 17, 3 of 3 (98.5% of lines, 97.2% of branches)
mutants                         open, as listed in ``signoff/pending``: 25 of 30 over all modules
                                (the bar is 26), 16 of 20 in control logic (the bar is 14)
``make inside``                 12 of 12 runs pass with the engine, clock and lane checkers
``make engine-proof``           bounded run at depth 32 and k-induction both PASS
synthesis, placement            passes; 8 scan chains of 1,406 to 1,412 flops (0.42% spread)
floorplan check                 passes, 13 SRAMs
early sign-off check            lock 2 of 2, constrained 33 of 33, exceptions 3 of 3, sdc 44 of 44
==============================  ===================================================================

The sign-off's verdict for the bench step is SIGNOFF PARTIAL with mutants
open, which exits 0 because the row is on the pending list.
