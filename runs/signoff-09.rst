signoff-09: the closing make signoff of release 1.1
===================================================

How it ran
----------

A fresh clone of main at commit f2e92a0, with ``build/`` a link to an empty
folder, ran ``make signoff`` once, started at 14:27 before any other work
of the day: synthesis, floorplan, scan, grid, placement, resize, the tree,
shift hold, global and detailed routing, the ECO stage, the final database
and its GDS, then ``signoff run signoff/goldenrod.toml -j 14 --record``,
the MBIST drop variant, ``make xprop mbist-sim`` and ``make scan-sim`` on
the final netlist, ``make check-routed`` and ``make -j3 handoff``. Nothing
else used its build folder. Until the final database was written the run
was held to cores 0 to 11, and CI, the mutant work and the previews below
ran on cores 12 to 14. From the sign-off on, the run had every core.

f2e92a0 holds release 1.1's RTL (3b73795), flow (4b77c71), hand-off scripts
(0117634), verification (69305aa) and sign-off configuration. The mutant
work of runs/mutants-03 landed after it (28aba39 to 99a2ee7) and changes
only tests, their make targets, records and the pending list, which the
flow does not read. This run's own mutant check therefore read the older
``window`` case and the older pending row.

=========================  ===========  =========================================
step                       ended        note
=========================  ===========  =========================================
synthesis                  14:31        started 14:27
placement, resize          14:45
tree, shift hold           15:02
global route               17:09        2 h 07 min
detailed route             18:00        51 min on 12 threads, 0 violations
ECO stage                  18:34        243 new or resized cells, 540 nets routed
final database, GDS        18:39
sign-off                   21:25        DRC last, after 9,902 s
MBIST variant to hand-off  22:07        27 files in the hand-off
=========================  ===========  =========================================

The same layout as droute-08
----------------------------

Every database of the flow that both builds hold, from placement to the
final database, has the same bytes as in the working build of droute-08
(placed, resized, tree, shift hold, global route and its guides, detailed
route, ECO and final), and so do the synthesized, placed and final
netlists and the scan chain list. The ECO stage's log lists the same edits
line for line: 53 clock sink buffers, 2 of 5 hold delay cells made faster,
47 weak drivers buffered, 3 slew buffers, one hold delay cell, 243 new or
resized cells and 540 nets routed with 0 violations and 0 antenna nets. The
final GDS files have the same size but not the same bytes, and KLayout's
``strmcmp`` reports them equal object by object (exit 0 in 26 s), while it
reports release 1.0's final GDS as different (exit 1). So the
worst setup and hold paths are those of droute-08, and the sign-off below
reads them again.

The flow's own two-corner timing reads -1.453 ns at ``out_plane[0]`` on
this database, as on every routed database, while the sign-off reads the
output ports met. runs/ports-01 traces the difference: with both corners
loaded, the slow corner's setup check takes out_clk's capture path (its
falling-edge register and 30 mA pad into 10 pF) with the fast corner's
delays, so out_clk arrives 4.56 ns early. With the slow corner alone the
flow's constraints and extraction give +3.319 ns, the sign-off's figure.
Both ``flow.sdc`` and ``func.sdc`` time the ports against out_clk with the
same 7.6 ns budget, and the 4.46 ns of out_clk latency in ``clocks.sdc``
applies only before the tree. The ECO stage spends four of its sizings on
output port paths (buf_8 to buf_16 on the paths of ``out_data[2]``, [7],
[11] and [12]) and none of its buffers.

Verdict
-------

::

  PASS  lock 2/2, design 14/14, bench 17/17, coverage 3/3, size 2/2,
        equiv 6/6, rtl 6/6, structure 7/7, crossings 17/17, placement 3/3,
        macros 15/15, grid 11/11, routing 5/5, antenna 1/1, power 5/5,
        ir 2/2, drc 3/3 (9,902 s), lvs 29/29 (4,263 s), corners 18/18,
        parasitics 3/3, slack 81/81, clocks 47/47, electrical 37/37,
        sdc 44/44, constrained 33/33, exceptions 3/3, goals 4/4
  OPEN  mutants      1 of 2 items passed, 904 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  FAIL  gatesim      23 of 24 items passed, 1377 s
        fail final/test=spi: fails from seed1, seed2, seed3, ones: BENCH FAIL 653275.0 ns:
        decode: 8 lines missing after 345576 ns
  N/A   frozen, rebuilt, levels, faults, record (15 figures written with --record)
  SIGNOFF FAIL goldenrod (not signed off): 27 passed; failed: gatesim; open: mutants

Setup and hold are met at every corner in every mode, with the figures of
droute-08: setup +0.014 ns at the slow corner (lane 1's engine,
``window_valid[1]`` to ``b2_ready``, in func, mbist and tap) and hold
+0.015 ns at the fast corner. The slack check has no pending row left, and
passes 81 of 81. DRC runs the kit's whole deck (863 rules) with density and
notes the 979 Pad.fR markers inside the kit's cells, where a bond pad meets
its I/O cell, as not counted, as in release 1.0.

The mutant check reads the draw with the tests of f2e92a0, so mutant 30
survives there and the pending row of that commit holds it open. From
28aba39 on the draw reads 26 of 30 (runs/mutants-03, and again on 0669e76
in runs/gatesim-01).

The gatesim failure is a bench defect. The ``spi`` run's 1 us of
``scan_en``, added in 69305aa for the lane clock checker, shifts the chains
of the final netlist, and no reset followed, so the ``short`` case after it
never decoded. RTL and the synthesized netlist have no chains. Commit
0669e76 resets the chip after the pulse, and the sign-off's gate-level
bench rebuilt with that fix on this run's final netlist passes ``spi``
from every start (runs/gatesim-01). A closing run of 0669e76 has not been
made, so the check stays failed for release 1.1 as it stands.

Figures
-------

=======================================  ==============================================  ==============================================
figure                                   this run (f2e92a0)                              signoff-08 (release 1.0)
=======================================  ==============================================  ==============================================
setup, slow corner, func/mbist/tap       +0.014 ns                                       -0.239 ns, 1 of 23,594 endpoints
setup, typical and fast corners, shift   met (typical +1.96 ns, fast +2.60 ns)           met (typical +1.93 ns, fast +2.59 ns)
hold, every mode and corner              met, worst +0.015 ns                            met, worst +0.038 ns
timed endpoints, excepted                111,289, 9,623                                  107,313, 9,423
DRC, LVS                                 0 violations; 29 of 29                          0 violations; 29 of 29
power, dense halftone (typical)          175.5 mW                                        172.4 mW
static drop                              0.63% on VDD (7.59 mV), 0.51% on VSS            0.65% on VDD (7.79 mV), 0.51% on VSS
size check                               89,215 logic cells (limit 93,000)               86,018
synthesized cells, registers             188,716, 11,568                                 181,888, 11,128
placed cells, cell area                  119,691, 1,812,792 um²                          115,847, 1,754,701 um²
wire, vias                               6.97 m, 847,629                                 6.65 m, 816,643
coverage, mutants                        98.5% lines, 97.2% branches; 25 of 30, 16       98.5% lines, 97.1% branches; 26 of 30, 15
                                         of 20                                           of 20
throughput                               51,607 and 54,763 lines/s                       51,607 and 54,763 lines/s
die                                      10,514,455 um²                                  10,514,455 um²
=======================================  ==============================================  ==============================================

``runs/signoff.csv`` is the file that this run wrote with ``--record``.

Netlist checks and hand-off
---------------------------

The run's own steps after the sign-off, on its final netlist and database::

  signoff run ... -D variant=-mbist ... --only power,ir
  PASS  power        5 of 5 items passed, 492 s
  PASS  ir           2 of 2 items passed, 955 s
  figures: power_mw=120.41  (drop 0.56% on VDD, 6.72 mV; 0.43% on VSS, 5.21 mV)
  XPROP PASS: 8 control outputs known in 23090 samples over 23090 ns from reset, tdo known in 175 shift cycles
  MBIST PASS: 13 macros pass March C-, done read after 5195 core_clk cycles (limit 50000)
  MBIST-SIM PASS: clean run passes, faulty run reports macro 5 at address 347
  SCAN PASS: 8 chains shift exactly the delay expected from the list (1406 to 1412 cycles) with 8 lockup latches
  floorplan check passed        (the copy with a signal wire on TopMetal1 fails as it must)
  PADCHECK PASS: 75 pads, 55 signal pins as in doc/interface.rst, 20 supply pads as in doc/integration.rst
  ABSTRACT PASS: 3242.6 x 3242.6 um, 59 pins as in the database, 22816 obstruction shapes

The run's Liberty models give the figures in the integration notes at
every corner (at 10 pF, ``core_clk`` to the output port 8.60 to 9.47 ns
slow, 5.37 to 5.91 ns typical and 3.71 to 4.08 ns fast; ``out_data[3]``
changes 4.51 ns after ``out_clk`` rises at the slow corner; 134 timing
groups with a related pin, ``rx_data`` setup and hold on ``rx_clk``
included). They hold the same arcs as the models of the working build's
hand-off, in another order at some pins. ``make -j3 handoff`` ended with ``HANDOFF: 27 files`` and its
MANIFEST. ``make signoff`` ended at 22:07 after 459 min 52 s with exit
status 2, since the sign-off's verdict was FAIL and every later step ran.

Before the sign-off ended, the same power, IR, xprop, scan and MBIST steps
were also run on the working build's final database on three cores, to
prepare the documents. They gave the same lines as above.
