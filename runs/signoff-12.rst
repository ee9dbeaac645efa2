signoff-12: closing run of the layout with SRAM diodes
======================================================

The steps of ``make signoff`` ran side by side in the working checkout at
commit 7bb980b, on the build that ``make final`` wrote there from an empty
build folder for runs/droute-11 (``make -q final`` exits 0). The sign-off
ran with ``-j 14 --record``, and beside it the strict antenna check, then
the MBIST drop variant, ``make xprop mbist-sim``, ``make scan-sim``,
``make check-routed`` and ``make -j3 handoff`` one after another. The run
started at 23:35 and the sign-off ended at 01:21.

=====================================  ==========================================================
step                                   result
=====================================  ==========================================================
sign-off, ``-j 14 --record``           SIGNOFF PASS, 29 checks pass; DRC 0 violations (6,387 s),
                                       LVS 29 of 29 (3,577 s: 355,505 instances, 124,704 nets,
                                       59 ports)
``make antenna-strict``                ANTENNA-STRICT PASS: 0 gates over 220, 0 from 200 to 220,
                                       0 items of other rules, 47 min
MBIST drop variant, power and IR       PASS: 124.2 mW, 0.63% on VDD (7.53 mV) and 0.48% on VSS
                                       (5.80 mV)
``make xprop mbist-sim``               XPROP PASS; MBIST-SIM PASS, 5,195 cycles, the stuck bit
                                       found at macro 5, address 347
``make scan-sim``                      SCAN PASS: 8 chains of 1,483 to 1,488, 11 lockup latches
``make check-routed``                  passes, and fails on its copy with a signal wire on
                                       TopMetal1
``make -j3 handoff``                   27 files, ABSTRACT PASS, PADCHECK PASS
=====================================  ==========================================================

The sign-off's figures::

  setup/func/slow_1p08V_125C : 0.029927 ns (at least 0), u_core.u_mbist.hold_state$_DFF_PN0_/Q to u_core.u_merge.send_number[9]$_DFFE_PP_/D
  hold/func/fast_1p32V_m40C : 0.009681 ns (at least 0), u_core.u_boundary.cells[45]$_DFFE_PP_/Q to u_core.u_boundary.cells[44]$_DFFE_PP_/D
  output_setup/func/slow_1p08V_125C : 0.2611 ns (at least 0), u_core.u_link.rx_stall$_DFF_PN1_/Q to rx_stall
  slew/func/typ_1p20V_25C : 84.241 ps (at most 150), u_core.u_link.data_q[7]$_DFF_P_/CLK; 0 of 12191 pins over
  drop/VDD : 0.67975 % (at most 1.6), 8.16 mV
  drop/VSS : 0.53625 % (at most 1.6), 6.43 mV
  figures: ... power_mw=179.67 setup_slack_ns=0.029927 hold_slack_ns=0.009681 ...

Bench 17 of 17, gatesim 24 of 24, mutants 26 of 30 and 16 of 20 (the same
four survivors as before), coverage 98.6% of lines and 97.4% of branches,
crossings 17 of 17, electrical 37 of 37, clocks 47 of 47. ``--record``
rewrote four figures of ``runs/signoff.csv``: setup and hold slack, power,
cell area and wire length.

The strict antenna check's deck is the kit's ``antenna.drc`` with the three
edits that ``tests/antenna/antenna_strict.py`` makes, run on 4 threads over
the final GDS. On release 1.2's GDS the same edits found two nets over the
limit outside the project; that GDS was not built again here, so the check
was not run on it.

What was not run
----------------

``signoff run --release`` was not run on this build. The run was not one
``make signoff`` invocation from a clean clone: its steps ran beside each
other in the working checkout, whose later commits change only documents
and run records.
