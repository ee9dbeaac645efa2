ci-07: CI on a clean clone (commit ed45aac)
===========================================

``.ci/run`` on a fresh clone of main at commit ed45aac (the ECO edits, the
tap mode without the rx_stall and spi_miso function budgets, and the review
rows S-7 to S-9), with an empty HOME and a bare PATH, at nice 10 beside the
closing run's ECO stage: exit 0 after 1,882 s (31 min 23 s). It ran the RTL
check, the bench with coverage and mutants (16 of 16, 3 of 3, 2 of 2), the
listed miss (``dense_jumps`` still fails as listed), synthesis and
placement, the floorplan check and the early sign-off check (exceptions 3
of 3, constrained 33 of 33, sdc 44 of 44). The lock check reads N/A on a
machine without the shared lock folder.
