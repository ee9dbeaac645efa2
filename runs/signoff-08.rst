signoff-08: the closing make signoff from a clean clone
=======================================================

How it ran
----------

A fresh clone of main at commit 8723e66, with ``build/`` a link to an empty
folder, ran ``make signoff`` once: synthesis, floorplan, scan, grid,
placement, resize, the tree, shift hold, global and detailed routing, the
ECO stage, the final database and its GDS, then ``signoff run
signoff/goldenrod.toml -j 14 --record``, the MBIST drop variant, ``make
xprop mbist-sim`` and ``make scan-sim`` on the final netlist, ``make
check-routed`` and ``make -j3 handoff``.

=========================  ===========  =========================================
step                       ended        note
=========================  ===========  =========================================
synthesis                  22:04        started 21:59
placement, resize          22:21
tree, shift hold           22:49
global route               00:01        72 min
detailed route             00:48        47 min on 12 threads
ECO stage                  01:21        32 min, the same lines as eco-07
final database, GDS        01:28
sign-off                   04:18        DRC last, after 9,871 s
MBIST variant to hand-off  04:47
=========================  ===========  =========================================

The routed database is that of signoff-07. The route stage reads the same
extracted figures (-2.447 ns, TNS -82.755 ns; hold -0.122 ns fast, -0.185
ns slow; the flow's own figures, whose output registers take the slow
latency in a two-corner session), and the final database has the same
SHA-256 as signoff-07's. KLayout's layout comparison reports the two final
GDS files equal (it reports pass F's earlier GDS as different).

Verdict
-------

::

  PASS  lock 2/2, design 14/14, placement 3/3, size 2/2, structure 7/7,
        bench 16/16, antenna 1/1, coverage 3/3, equiv 6/6, crossings 17/17,
        grid 11/11, macros 15/15, parasitics 3/3, electrical 37/37,
        corners 18/18, gatesim 22/22, mutants 2/2, exceptions 3/3,
        constrained 33/33, clocks 47/47, sdc 44/44, routing 5/5, power 5/5,
        ir 2/2, rtl 6/6, lvs 29/29 (4,824 s), drc 3/3 (9,871 s), goals 4/4
  OPEN  slack        78 of 81 items passed, 1152 s
        fail setup/func/slow_1p08V_125C: -0.23921 ns (at least 0),
        u_core.g_lane[1].u_lane.u_engine.drop_word$_DFF_PN0_/Q to
        u_core.g_lane[1].u_lane.u_engine.b2_ready$_DFF_PN0_/D; 1 of 23594
        endpoints miss (the same in mbist and tap)
  N/A   frozen, rebuilt, levels, faults, record (written with --record)
  SIGNOFF OPEN goldenrod (not signed off): 28 passed; open: slack

DRC notes the 979 Pad.fR markers where a bond pad meets its I/O cell,
inside the kit's cells, as not counted. The ``runs/signoff.csv`` that this
run wrote equals the committed one.

Figures
-------

=======================================  ==============================================
figure                                   closing run
=======================================  ==============================================
setup, slow corner, func/mbist/tap       -0.239 ns, 1 of 23,594 endpoints
setup, typical and fast corners, shift   met (typical +1.93 ns, fast +2.59 ns)
hold, every mode and corner              met, worst +0.038 ns
slew, load, fanout; clock pin slew       met; clock pin slew at most 89.5 ps (typical)
core_clk latency, slow corner            3.78 ns
DRC, LVS                                 0 violations; 29 of 29
power, dense halftone (typical)          172.4 mW
static drop                              0.65% on VDD (7.79 mV)
size check                               86,018 logic cells (limit 93,000)
coverage, mutants                        98.5% lines, 97.1% branches; 26 of 30, 15 of 20
throughput                               51,607 and 54,763 lines/s
die, cell area, wire                     10,514,455 um², 1,754,701 um², 6.65 m
=======================================  ==============================================

These are the figures of signoff-07 and release-01, so the README's table
stands as it was, now with this run's commit.

Netlist checks and hand-off
---------------------------

The run's own steps after the sign-off, on its final netlist and database::

  signoff run ... -D variant=-mbist ... --only power,ir
  PASS  power        5 of 5 items passed, 524 s
  PASS  ir           2 of 2 items passed
  figures: power_mw=118.18  (drop 0.56% on VDD, 6.75 mV)
  XPROP PASS: 8 control outputs known in 23090 samples over 23090 ns from reset, tdo known in 175 shift cycles
  MBIST-SIM PASS: clean run passes, faulty run reports macro 5 at address 347
  SCAN PASS: 8 chains shift exactly the delay expected from the list (1351 to 1357 cycles) with 8 lockup latches
  floorplan check passed        (the copy with a signal wire on TopMetal1 fails as it must)
  PADCHECK PASS: 75 pads, 55 signal pins as in doc/interface.rst, 20 supply pads as in doc/integration.rst
  ABSTRACT PASS: 3242.6 x 3242.6 um, 59 pins as in the database, 22322 obstruction shapes
  HANDOFF: 27 files in .../build/handoff      (8 min 54 s)

In the hand-off's MBIST results every macro reads fail 0 in the clean run,
and macro 5 (lane 2 change A) fails first at address 347 in the run with
the faulty model. The GDS in the hand-off has the SHA-256 that the
sign-off's DRC and LVS read. ``make signoff`` ended with status 0, since a
verdict of OPEN exits 0, after 408 min 14 s (21:59 to 04:47).

A second build on the same folder
---------------------------------

While the sign-off was still running, the MBIST variant and the netlist
simulations were also started from a second clone of 8723e66 whose
``build/`` pointed at this run's build, to have their results early
(all passed, the same lines as below). Its ``make check-routed`` found the
clone's sources newer than the build and rebuilt synthesis through the
tree from 04:00 until it was stopped at 04:19. By then every check of the
sign-off that reads the synthesized netlist had ended, and the routed,
ECO and final databases, the GDS, the final netlists and the scan chain
list were not touched (the chain list was rewritten with the same bytes).
The rebuilt synthesized netlist differs from the first only in the
folder names of its ``src`` attributes, and the sign-off's report.json
gives the hash of that rebuilt file. ``make -t`` then marked the later
stages current again, so that the run's own remaining steps did not
rebuild them. A repeat should run nothing else on the build folder.
