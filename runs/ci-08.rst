ci-08: CI on a clean clone (commit cdfcfe9)
===========================================

``.ci/run`` on a fresh clone of main at commit cdfcfe9 (the pending rows'
new text and the eco-08 record), with an empty HOME and a bare PATH, beside
the DRC of the closing run: exit 0 after 1,624 s (27 min 4 s). It ran the
RTL check, the bench with coverage and mutants (16 of 16, 3 of 3, 2 of 2),
the listed miss (``dense_jumps`` still fails as listed, at 304, 314 and 322
cycles), synthesis and placement, the floorplan check and the early
sign-off check (exceptions 3 of 3, constrained 33 of 33, sdc 44 of 44).
The lock was compared (2 of 2).
