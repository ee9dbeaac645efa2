droute-09: release 1.2's first layout
=======================================

The flow built release 1.2's RTL (commit e206be0, sixteen fill queue
entries and the decoder's EOL flag) from synthesis to GDS with release
1.1's flow, in a copy of the tree whose ``rtl/``, ``flow/``, ``Makefile``
and ``design.json`` equal those of e206be0, on cores 0 to 11. The sign-off
then ran on the final database without DRC, from a clone of 613278f whose
``build/`` links to this build. This is not a closing run.

=========================  ===========  =========================================
step                       ended        note
=========================  ===========  =========================================
synthesis                  12:22        started 12:20
placement, resize          12:30
tree, shift hold           12:40
global route               14:32        1 h 52 min: repair_design to 3,067 s,
                                        setup to 5,006 s, hold to 6,578 s
detailed route             15:20        48 min on 12 threads, 0 violations, 19
                                        antenna nets repaired in one round
ECO stage                  15:47        rejected, droute.odb passes through
final database, GDS        15:50
ECO stage again            16:13        613278f's rule, rejected again
sign-off without DRC       16:34        LVS in a run of its own to 17:18
=========================  ===========  =========================================

Figures before the sign-off
---------------------------

=========================================  ==============================================
figure                                     droute-09
=========================================  ==============================================
size check                                 91,658 logic cells (89,215 in release 1.1),
                                           194,210 cells in all, 12,172 registers
utilization at placement                   54.9% (CI's floorplan check, 9427581)
setup, slow, after resize                  -0.170 ns (dispatcher lanes, header_plane to
                                           record_end_q), 35 endpoints
global route                               0 overflow; Metal2 43.1%, Metal3 36.6%
setup inside the core, flow's view         -0.757 ns at global route (lane 0 aligner
                                           position to decoder stage_status), -0.621 ns
                                           after detailed route and extraction
hold, fast, flow's view                    -0.031 ns at global route, +0.016 ns after
                                           detailed route
scan chains                                8 chains of 1,480 to 1,487 flip-flops, 8
                                           lockup latches
=========================================  ==============================================

The ECO stage rejected its repair
---------------------------------

The ECO stage changed 148 cells and routed 316 nets with 0 violations and
0 antenna nets, and then rejected the result::

  eco after: setup WNS (slow) -1.823 ns, TNS -29.957 ns; hold WNS (fast) 0.040 ns, TNS 0.000 ns
  eco: rejected (setup_wns -1.821 -> -1.823), kept as eco_rejected.odb; droute.odb passes through

The 2 ps were at ``out_data[15]``, an output port, which the two-corner
session reads up to 1.5 ns worse than the sign-off does (runs/ports-01).
Commit 613278f makes the stage compare the worst slack on endpoints that
are not ports. Run again with that rule, the same repair read -0.748 ns
inside the core against -0.621 ns before, and was rejected again, rightly::

  eco before: setup WNS (slow) inside the core -0.621 ns
  eco repaired (extraction, changed nets on global routes): setup WNS (slow) inside the core -0.935 ns
  eco after: setup WNS (slow) inside the core -0.748 ns
  eco: rejected (core_wns -0.621 -> -0.748), kept as eco_rejected.odb; droute.odb passes through

The final database is therefore the detailed route's. A later ``make
check-routed`` then started the ECO stage a third time, because the
passed-through copy carried droute.odb's time stamp truncated to the
second. It was stopped before it wrote anything, and commit fceaef3 stamps
the copy with its own time.

Sign-off without DRC
--------------------

``signoff run signoff/goldenrod.toml -j 12 --only lock,design,bench,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults``
took 19 minutes, and ``--only lock,lvs`` ran beside it::

  PASS  lock 2/2, design 14/14, size 2/2, placement 3/3, structure 7/7,
        bench 17/17, antenna 1/1, equiv 6/6, grid 11/11, parasitics 3/3,
        corners 18/18, macros 15/15, power 5/5, gatesim 24/24,
        constrained 33/33, exceptions 3/3, sdc 44/44, ir 2/2, routing 5/5,
        rtl 6/6, goals 4/4
  FAIL  crossings 14/17, electrical 25/37, slack 69/81, clocks 43/47
  N/A   frozen, rebuilt, levels, faults
  SIGNOFF FAIL goldenrod (not signed off): 21 passed; failed: crossings, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults; not run: coverage, mutants, drc, lvs, record
  PASS  lvs 29/29 (3,819 s, in its own run)

======================  ===================================  ===========================================
figure                  droute-09                            release 1.1 (signoff-10)
======================  ===================================  ===========================================
setup, slow corner      -0.621 ns, 35 of 25,685 endpoints    +0.014 ns
                        (func, mbist, tap)
setup, typical / fast   +2.017 / +2.635 ns                   +1.96 / +2.60 ns
hold, every corner      -0.646 / -0.421 / -0.298 ns (slow,   +0.015 ns
                        typical, fast), 1 endpoint
hold, shift             +0.002 ns (fast)                     met
power, dense halftone   178.3 mW                             175.5 mW
drop                    0.66% on VDD, 0.53% on VSS           0.63% and 0.51%
clock pin slew, typ.    466.7 ps on 14 of 12,180 pins        99.1 ps
cells placed, area      122,899 cells, 1,872,346 um²         119,691 (placed), 1,812,792 um²
======================  ===================================  ===========================================

The four failures:

* slack, setup: ``u_core.g_lane[3].u_lane.u_engine.pick_head[5]`` to
  ``b2_ready``, -0.621 ns. Three weak drivers on long nets take 2.6 ns of
  the path: the flop's own Q into 129 fF (0.81 ns), an o21ai_1 into 103 fF
  (0.85 ns) and a nand4_1 into 58 fF (0.92 ns).
* slack, hold: ``u_core.u_divider.phase`` to the scan input (SCD) of
  ``u_core.u_out.out_valid``, -0.646 ns at the slow corner, in func, mbist
  and tap. The chain now runs from the divider's register on core_clk into
  an output register on core_clk_div2, whose capture edge arrives later. The
  flow's two-corner sessions give a divided clock the slow latency at both
  corners and did not see it.
* clocks and electrical: 14 register clock pins of lane 2's raster read
  register (``b_dout``) at 466.7 ps at the typical corner, two cells at
  3.33 ns of slew at the slow corner (``_293211_``, ``_293209_``), and lane
  3's raster SRAM pin ``A_DIN[13]`` at 0.64 ns (typical, limit 0.476 ns) and
  0.52 ns (fast, limit 0.38 ns). The rejected ECO held the repairs of the
  far clock sinks and of ``A_DIN[13]``.
* crossings: ``u_core.u_link_fifo.rd_binary[4]`` into the read pointer's
  synchronizer, unlisted. Synthesis kept the binary pointer's top bit for
  the Gray pointer's, which are equal. Commit a882b04 lists it beside
  ``wr_binary[4]``, and ``--only lock,crossings`` from a clone of a882b04 on
  this build passes 17 of 17.

Netlist checks on the final netlist
-----------------------------------

From the clone of 613278f on this build::

  XPROP PASS: 8 control outputs known in 23090 samples over 23090 ns from reset, tdo known in 175 shift cycles
  MBIST PASS: 13 macros pass March C-, done read after 5195 core_clk cycles (limit 50000)
  MBIST PASS: only the faulty macro 5 (lane 2 change A) fails, first failing address 347 as injected, done read after 5195 core_clk cycles
  SCAN PASS: 8 chains shift exactly the delay expected from the list (1480 to 1487 cycles) with 8 lockup latches
  floorplan check passed

``make -j2 handoff`` wrote its 27 files, and its abstract and pad list
checks pass::

  ABSTRACT PASS: 3242.6 x 3242.6 um, 59 pins as in the database, 23045 obstruction shapes
  PADCHECK PASS: 75 pads, 55 signal pins as in doc/interface.rst, 20 supply pads as in doc/integration.rst

These views are of a layout that is not signed off. The MBIST drop variant
was not run.

What is open
------------

The layout is not signed off. DRC was not run on it, since the kit's deck
takes about three hours, and the release run neither. Setup, hold, clock
slew and pin slew need an ECO that repairs the weak drivers and the far
clock sinks without the loss that the stage's setup repair brought inside
the core, and a hold repair of the one scan input. Those come before the
closing ``make signoff`` of release 1.2. The picture runs/droute-09.png is
this build's final database with its wires (``flow/scripts/picture.tcl``,
``FLOW_PICTURE_WIRES=1``, 3.8 um a pixel).
