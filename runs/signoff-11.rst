signoff-11: the closing run of release 1.2 at 2dc801e
======================================================

How it ran
----------

A fresh clone of main at commit 2dc801e ran the steps of ``make signoff``.
Its ``build/`` linked to a copy of the build that ``make final`` wrote for
runs/droute-10 at commit ea7b287, with the files' times kept, and every file
of the clone was dated before them. Nothing that the flow reads changed
between ea7b287 and 2dc801e (``git diff --name-only`` lists the README, the
release notes, the specification and three files under ``runs/``), and
``make -q final`` in the clone exits 0, so no stage was built again. The
final database is the ECO stage's database byte for byte (SHA-256
903012a2a47e2dfd).

The run was started at 01:17 as ``make -n signoff`` by mistake. The recipe
names ``$(MAKE)``, so make ran its shell line anyway: the sign-off run is
the recipe's own command, and it went on. The sub-makes would have run dry,
so the recipe's shell was ended by its process number at about 01:53, with the
sign-off running on, and the remaining steps of the recipe ran one by one in
the same clone, with the recipe's own commands, from 01:54 beside the
sign-off. Nothing else used the build folder. The lane rate runs of
runs/link-rule-03 and CI (ci-15) ran beside on cores 11 to 14.

==========================================  ===========  ====================================
step                                        ended        result
==========================================  ===========  ====================================
``signoff run ... -j 14 --record``          03:32        SIGNOFF PASS, DRC last after 8,067 s
MBIST drop variant (power, ir)              02:11        PASS, 124.0 mW, 0.63% on VDD and
                                                         0.48% on VSS
``make xprop mbist-sim`` (final netlist)    02:19        XPROP PASS, MBIST-SIM PASS
``make scan-sim`` (final netlist)           02:24        SCAN PASS
``make check-routed``                       02:26        passes, and fails the copy with a
                                                         signal wire on TopMetal1
``make -j3 handoff``                        02:37        27 files, ABSTRACT PASS, PADCHECK
                                                         PASS
==========================================  ===========  ====================================

Verdict
-------

::

  PASS  lock 2/2, design 14/14, placement 3/3, size 2/2, structure 7/7,
        antenna 1/1, bench 17/17, coverage 3/3, equiv 6/6, grid 11/11,
        macros 15/15, crossings 17/17, mutants 2/2, parasitics 3/3,
        electrical 37/37, slack 81/81, corners 18/18, gatesim 24/24,
        exceptions 3/3, clocks 47/47, constrained 33/33, sdc 44/44,
        power 5/5, routing 5/5, ir 2/2, rtl 6/6, lvs 29/29 (4,630 s),
        drc 3/3 (8,067 s), goals 4/4
  N/A   frozen, rebuilt, levels, faults, record (15 figures written with --record)
  SIGNOFF PASS goldenrod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC ran the kit's whole deck (863 rules) with density and found 0
violations. It leaves out the 979 Pad.fR markers inside the kit's cells,
where a bond pad meets its I/O cell, as in every earlier closing run. LVS
compared 353,268 instances, 124,687 nets and 59 ports with 0 opens and 0
shorts. The mutant draw reads 26 of 30 over all modules and 16 of 20 in
control logic, with survivors 3, 9, 18 and 24 over all modules as in
runs/signoff-10.

Netlist checks and hand-off
---------------------------

::

  XPROP PASS: 8 control outputs known in 23090 samples over 23090 ns from reset, tdo known in 175 shift cycles
  MBIST PASS: 13 macros pass March C-, done read after 5195 core_clk cycles (limit 50000)
  MBIST-SIM PASS: clean run passes, faulty run reports macro 5 at address 347
  SCAN PASS: 8 chains shift exactly the delay expected from the list (1483 to 1488 cycles) with 11 lockup latches
  utilization 58.9% (cells 1886698 um2, macros 1736536 um2, core less keep-out 6154583 um2)
  floorplan check passed
  FAIL: signal net _000043_ is routed on TopMetal1      (the copy that must fail)
  ABSTRACT PASS: 3242.6 x 3242.6 um, 59 pins as in the database, 22585 obstruction shapes
  PADCHECK PASS: 75 pads, 55 signal pins as in doc/interface.rst, 20 supply pads as in doc/integration.rst
  HANDOFF: 27 files in .../close13/build/handoff

The MBIST drop variant::

  PASS  power        5 of 5 items passed, 548 s
  PASS  ir           2 of 2 items passed, 1018 s
  figures: power_mw=124.03 (drop 0.63% on VDD, 7.56 mV; 0.48% on VSS, 5.78 mV)

Figures
-------

The slack, clocks, electrical and power figures equal those of the
sign-off without DRC and LVS on the same build (runs/droute-10).

======================================  ============================================
figure                                  signoff-11
======================================  ============================================
setup, slow corner                      +0.000897 ns, ``u_mbist.hold_state`` to
                                        ``u_merge.send_number[9]`` (func, mbist, tap)
hold, fast corner                       +0.006085 ns, boundary register cells[45]
                                        to cells[44] (func and shift)
output ports                            +0.198 ns at ``rx_stall`` (slow, func and
                                        mbist)
clock pin slew, typical corner          93.8 ps at most (limit 150 ps)
power, dense halftone                   179.5 mW; drop 0.68% on VDD (8.19 mV),
                                        0.54% on VSS (6.46 mV)
power, MBIST workload                   124.0 mW; drop 0.63% on VDD (7.56 mV),
                                        0.48% on VSS (5.78 mV)
size check                              91,980 logic cells (limit 93,000)
coverage                                98.6% of lines, 97.4% of branches
throughput, bench                       51,607 and 54,763 lines/s
======================================  ============================================

``--record`` wrote ``runs/signoff.csv`` again. Against release 1.1's
record (runs/signoff-10) eight of its 15 figures changed: cell area
1.8867e+06 um² (from 1.81279e+06), setup slack 0.000897 ns (0.014164),
hold slack 0.006085 ns (0.014769), power 179.54 mW (175.482), 194,863
synthesized cells (188,716), 116,383 timed and 9,749 excepted endpoints
(111,289 and 9,623) and 7.28694e+06 um of wire (6.96906e+06).

What was not run
----------------

The stages were not built again from an empty build in this run. They are
those of runs/droute-10, which ``make final`` built from synthesis at
commit ea7b287 (about 4 hours), and ``make -q final`` holds them to the
committed flow. The project's own line timing sweep (``make fill-sweep``)
is not part of ``make signoff`` and was not run here; its figures are those
of runs/rtl-fill-04.
