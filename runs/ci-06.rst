ci-06: CI on a clean clone (commit a0e6014)
===========================================

``.ci/run`` on a fresh clone of main at commit a0e6014 (RTL frozen at
99549fc, with the bench case of review D-1), with an empty HOME and a bare
PATH, while pass E's flow and a DRC and an LVS run of pass C2 shared the
machine: exit 0 after 1,540 s. It ran the RTL check, the bench with
coverage and mutants (16 of 16, 3 of 3, 2 of 2), the listed miss
(``dense_jumps`` still fails as listed), synthesis and placement of the new
RTL, the floorplan check and the early sign-off check (exceptions 3 of 3
with the tap mode's new false path from tck to out_clk, constrained 33 of
33, sdc 44 of 44).
