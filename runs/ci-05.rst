ci-05: CI on a clean clone (commit 2ef41d3)
===========================================

``.ci/run`` on a fresh clone of main at commit 2ef41d3, with an empty HOME
and a bare PATH, on this machine while pass C2's sign-off runs had ended:
exit 0 after 1,459 s. It ran the RTL check, the bench with coverage and
mutants on RTL 8081fc4, the listed miss (``dense_jumps`` still fails as
listed), synthesis and placement of the new RTL, the floorplan check and
the early sign-off check (exceptions, constrained and sdc pass).

Two earlier tries on this session's commits failed and were fixed before
this one: the placement of RTL 8081fc4 put a cell under the keep-out's cut
rail (PSM-0069, fixed in floorplan.tcl), and the early check failed on a
tap-mode false path that it counted as matching no path (removed, see
signoff-04).
