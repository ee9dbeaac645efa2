signoff-05: DRC, LVS, power and drop on pass C2's final layout
==============================================================

The GDS of pass C2 after the ECO stage (RTL 42f9572, flow of commit
7f225ac, the database of eco-05 with seal ring and the polygon fill of
fill.py) judged by the sign-off's decks, each check in a run of its own with
its own output folder, from a checkout of commit d5e6949 (the constraints do
not enter these checks)::

  signoff run signoff/goldenrod.toml --only drc --out .../so_drcC2e
  PASS  drc          3 of 3 items passed, 8532 s
  signoff run signoff/goldenrod.toml --only lvs --out .../so_lvsC2e
  PASS  lvs          29 of 29 items passed, 3587 s

=====================================  ==========================================
item                                   result
=====================================  ==========================================
gds/wires, gds/cells                   0 database shapes missing, 0 cells differ
deck (863 KLayout rules and density)   0 markers
not counted                            979 Pad.fR markers inside the kit's pads
                                       (bond pad against its I/O cell)
lvs                                    29 of 29 (opens, shorts, ports, devices)
=====================================  ==========================================

The deck ran the kit's main rules, the extra rules in six parts, the
front-end, well and back-end parts and the density rules, four parts at a
time on the default core count; the extra rules' first part alone took
about 2 h 40 min. Every lyrdb report but the back-end one is empty, and
the back-end one holds only the 979 pad markers.

This closes the DRC class of the first full pass (the polygon fill's
M2Fil.a1 and M2Fil.b markers): the fill of fill.py passes the kit's whole
deck with density on the chip's final GDS. LVS now also holds after the
ECO stage, whose 180 cells and 451 nets it had not judged (signoff-04).
Pass E (RTL 99549fc) uses the same fill and GDS scripts; its GDS was not
judged by either deck in this session.

Power and drop
--------------

``signoff run signoff/goldenrod.toml --only power,ir -j 4`` on the same
final database (523 s and 1,016 s), on the dense-halftone workload in the
func mode at the typical corner::

  PASS  power        5 of 5 items passed, 523 s
  PASS  ir           2 of 2 items passed, 1016 s

=====================================  ==========================================
figure                                 pass C2 (droute-04 in brackets)
=====================================  ==========================================
total power                            169.3 mW (190.7 mW)
clock network                          56.5 mW
pads                                   52.4 mW
static drop, VDD                       0.57%, 6.8 mV (0.60%)
static drop, VSS                       0.46%, 5.6 mV
=====================================  ==========================================

The activity comes from a run without cell delays, so glitch power is left
out, as the check notes. The MBIST workload was not run on this pass.

Timing with the current constraints
-----------------------------------

``signoff run signoff/goldenrod.toml --only timing -j 8`` on the same final
database with the constraints of commit aa49ab6, which add the tap mode's
false path from tck to out_clk (19 minutes). Exceptions pass 3 of 3, so the
sign-off counts the new clock-pair exception as matching real paths, as the
early check on the placed RTL 99549fc did (runs/ci-06)::

  fail output_setup/tap/slow_1p08V_125C: -2.1019 ns (at least 0), u_core.u_tap.bsr_extest$_DFFE_PN0P_/Q to rx_stall; 1 of 40 endpoints miss

The tap mode's output misses fell from 22 endpoints (-7.646 ns, out_data
under out_clk) to one: the update register into rx_stall's function budget,
which counts from rx_clk. A false path from tck through the rx_stall pad's
input pin to rx_clk was tried next; the early check failed it as matching
no path (``1 of 20 exceptions match no path in any mode``), so it was not
committed. Setup, slew, capacitance and clock slew read as in signoff-04.
