signoff-04: sign-off timing and LVS of pass C2
==============================================

Pass C2 (RTL 42f9572, flow of commit 7f225ac) judged in parts, each with
its own output folder: the timing group on the routed database before the
ECO stage (C2d, droute-06 written out as the final database) and after it
(eco-05), and LVS on C2d's GDS. DRC, the power and drop checks, gatesim,
equivalence and the logic checks were not run on this pass.

==============================  ===========  ===========  ===========
check                           C2d, SDC 1   C2, SDC 2    C2, SDC 3
==============================  ===========  ===========  ===========
corners, parasitics             pass         pass         pass
sdc, constrained                pass         pass         pass
exceptions                      pass         fail (1)     fail (1)
slack                           open         fail         fail (2)
clocks                          fail         fail         fail
electrical                      open         open         open
lvs (C2d's GDS)                 29 of 29     not run      not run
==============================  ===========  ===========  ===========

SDC 1 is the constraints of commit 7f225ac, SDC 2 adds the tap mode's
false path from function clocks into the EXTEST pins' TCK budget, and SDC 3
makes function launches into the EXTEST pins false in the tap mode and
adds the false path from tck into their function budgets; the committed
constraints are SDC 3 without that last false path. The third run took 17 minutes on 8 threads, LVS 3,782 s on 2.
(1) the tck false path is counted as matching no path, see below. (2) only
because the hold and output rows of signoff/pending now have nothing under
them, which the check reports as a fault of the list; the rows are removed.

Worst figures
-------------

=====================================  ===========  ===========  ===========
figure                                 C2d, SDC 1   C2, SDC 2    C2, SDC 3
=====================================  ===========  ===========  ===========
setup, func/mbist, slow (ns)           -1.603       -1.585       -1.585
setup, typical / fast (ns)             not read     +2.17 / +2.82  +2.17 / +2.82
endpoints missing setup, slow          422          409          409
hold, worst of all modes (ns)          -0.066       +0.031       +0.031
tap mode output ports (ns)             -47.78       -7.646       met
slew / capacitance pins, slow          17 / 3       2 / 2        2 / 2
clock pin slew, typical (ps)           248          248          248
=====================================  ===========  ===========  ===========

The setup miss is the dispatcher's path of droute-06::

  -1.585 ns u_core.u_dispatch.clear_q[0]$_DFF_PN0_/Q to
  u_core.u_dispatch.g_lane[3].u_lane.record_end_q[2][3]$_DFFE_PP_/D; 409 of 23031 endpoints miss

The ECO stage fixed hold in every mode at every corner (worst +0.031 ns at
the fast corner) and took slew misses from 17 pins to 2.

Tap mode outputs
----------------

In the tap mode the EXTEST pins carry a TCK budget beside their function
budgets, and the crossing bound of 8.47 ns also held the two mixes: a
function register into the TCK budget (spi_miso -47.78 ns) and the update
register into a function budget (bsr_extest into out_data[13] under
out_clk, -7.646 ns)::

  slack output_setup/tap/slow_1p08V_125C fail | -47.781 ns, u_core.u_spi.spi_miso$_DFFE_PN0P_/Q to spi_miso
  slack output_setup/tap/slow_1p08V_125C fail | -7.646 ns, u_core.u_tap.bsr_extest$_DFFE_PN0P_/Q to out_data[13]

Neither mix is real, because the tester samples these pins on TCK only
under EXTEST, and the function budgets are judged in func and mbist. With
both false in the tap mode, every output path of that mode is met. The
exceptions check counts 23 endpoints under the first false path and 0
under the second (``-from tck -to`` the function clocks ``-through`` the
pins), though the -7.646 ns path disappears with it, and the early check
that CI runs fails on an exception that matches no path. So the committed
constraints keep only the first false path, and the update register's
-7.646 ns under out_clk's budget in the tap mode stands in signoff/pending
until a form of that exception is found that the check counts.

Clock slew
----------

Five clock pins of lane 1's raster SRAM read registers see 248 ps at the
typical corner, against 150 ps. droute-04 met this limit, so it is this
placement's leaf along the macro's pin edge.

LVS
---

LVS on C2d's GDS (fill of runs/fill-01) passes, 29 of 29. The ECO stage
changed 180 cells and 451 nets after it, and the GDS of the ECO's database
was built but not checked by LVS or DRC.

Netlist checks
--------------

The project's own netlist checks on pass C2's final netlist (after the ECO
stage), run from the pass's checkout with ``make xprop mbist-sim
NETLIST=build/flow/final/goldenrod_mmr.v`` and ``make scan-sim`` with the
same netlist and the pass's chain list (7 minutes)::

  XPROP PASS: 8 control outputs known in 23090 samples over 23090 ns from reset, tdo known in 175 shift cycles
  MBIST PASS: 13 macros pass March C-, done read after 5195 core_clk cycles (limit 50000)
  MBIST PASS: only the faulty macro 5 (lane 2 change A) fails, first failing address 347 as injected, done read after 5195 core_clk cycles
  SCAN SHIFT PASS: 8 chains shift 1514 cycles at 40 ns
  SCAN PASS: 8 chains shift exactly the delay expected from the list (1315 to 1322 cycles) with 8 lockup latches
