signoff-07: the closing make signoff
====================================

How it ran
----------

1. A fresh clone of main at commit 8ffdef4, with ``build/`` a link to an
   empty folder, and ``make droute``: synthesis, floorplan, scan, grid,
   placement, resize, the tree, shift hold, global and detailed routing,
   in 2 h 48 min (14:20 to 17:08; global route 63 minutes, detailed route
   67 minutes on 12 threads beside the ECO test runs of eco-07). Its
   routed database is pass F's: the route stage's log reads the same
   extracted figures as droute-07 (-2.447 ns, TNS -82.755 ns; hold -0.122
   ns fast, -0.185 ns slow), and its SPEF differs only in the date line.
2. The clone moved to commit ac313fc. The changes since 8ffdef4 are the
   ECO stage (``eco.tcl``, ``eco_edits.tcl``), ``link.sdc`` and ``spi.sdc``
   (the tap mode only: the flow's constraints take ``extest_timed`` 0, and
   ``write_sdc`` of the flow's SDC at both commits gives the same file),
   the Makefile (``--record``), ``signoff/pending`` and records. ``make -t
   droute`` and a touch of the route stage's SPEF marked the stages up to
   the routed database as current, since their inputs are the same.
3. ``make signoff`` from there: the ECO stage (32 minutes, the same lines
   as eco-07), the final database and the GDS with seal ring and fill (6
   minutes), then ``signoff run signoff/goldenrod.toml -j 14 --record``,
   the MBIST drop variant, ``make xprop mbist-sim`` and ``make scan-sim``
   on the final netlist, ``make check-routed`` and ``make -j3 handoff``.

So the closing run is not one ``make signoff`` from a clean checkout at one
commit: the stages up to detailed routing ran at 8ffdef4 and the rest at
ac313fc.

Verdict
-------

``signoff run signoff/goldenrod.toml -j 14 --record`` on the final
database and GDS (the last check ended after 9,359 s, DRC)::

  PASS  design 14/14, size 2/2, placement 3/3, structure 7/7, bench 16/16,
        antenna 1/1, grid 11/11, equiv 6/6, coverage 3/3, macros 15/15,
        parasitics 3/3, electrical 37/37, corners 18/18, gatesim 22/22,
        exceptions 3/3, clocks 47/47, constrained 33/33, sdc 44/44,
        power 5/5, mutants 2/2, routing 5/5, ir 2/2, rtl 6/6, lvs 29/29,
        drc 3/3 (9,359 s), goals 4/4
  FAIL  crossings    15 of 16 items passed, 409 s
        fail unlisted/tap: 2 crossings with no [[crossing]] entry: u_core.u_link.rx_stall (rx_clk) to rx_stall (tck), u_core.u_spi.spi_miso (core_clk) to spi_miso (tck)
  OPEN  slack        78 of 81 items passed, 774 s
        fail setup/func/slow_1p08V_125C: -0.23921 ns (at least 0), u_core.g_lane[1].u_lane.u_engine.drop_word$_DFF_PN0_/Q to u_core.g_lane[1].u_lane.u_engine.b2_ready$_DFF_PN0_/D; 1 of 23594 endpoints miss
        (the same in mbist and tap)
  N/A   lock (no shared lock folder on this machine), frozen, rebuilt, levels, faults
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL goldenrod (not signed off): 26 passed; failed: crossings; open: slack

DRC notes the 979 Pad.fR markers where a bond pad meets its I/O cell,
inside the kit's cells, as not counted. The committed runs/signoff.csv is
the one that this run wrote.

Figures
-------

=======================================  ==============================================
figure                                   closing run
=======================================  ==============================================
setup, slow corner, func/mbist/tap       -0.239 ns, 1 of 23,594 endpoints
setup, typical and fast corners, shift   met
hold, every mode and corner              met, worst +0.038 ns
slew, load, fanout; clock pin slew       met; clock pin slew at most 89.5 ps (typical)
core_clk latency, slow corner            3.78 ns
DRC, LVS                                 0 violations; 29 of 29
power, dense halftone (typical)          172.4 mW (clock 58.6 mW, pads 52.4 mW)
static drop                              0.65% on VDD (7.79 mV), 0.51% on VSS (6.08 mV)
size check                               86,018 logic cells (limit 93,000)
coverage, mutants                        98.5% lines, 97.1% branches; 26 of 30, 15 of 20
throughput                               51,607 and 54,763 lines/s
die, cell area, wire                     10,514,455 um², 1,754,701 um², 6.65 m
=======================================  ==============================================

Netlist checks and hand-off
---------------------------

The MBIST drop variant, the netlist simulations and the hand-off were also
run from a worktree pointed at this run's build while its DRC went on, with
the same inputs (runs/handoff-02)::

  signoff run ... -D variant=-mbist ... --only power,ir
  PASS  power        5 of 5 items passed, 491 s
  PASS  ir           2 of 2 items passed, 843 s
  figures: power_mw=118.18  (drop 0.56% on VDD, 6.75 mV; 0.42% on VSS, 5.09 mV)
  XPROP PASS: 8 control outputs known in 23090 samples over 23090 ns from reset, tdo known in 175 shift cycles
  MBIST PASS: 13 macros pass March C-, done read after 5195 core_clk cycles (limit 50000)
  MBIST PASS: only the faulty macro 5 (lane 2 change A) fails, first failing address 347 as injected, done read after 5195 core_clk cycles
  SCAN PASS: 8 chains shift exactly the delay expected from the list (1351 to 1357 cycles) with 8 lockup latches
  HANDOFF: 27 files in .../build/handoff   (8 min 41 s)

``make signoff`` itself then ran the same steps on its own build, with the
same lines: the MBIST variant (power 118.18 mW), ``XPROP PASS``,
``MBIST-SIM PASS: clean run passes, faulty run reports macro 5 at address
347``, ``SCAN PASS: 8 chains shift exactly the delay expected from the list
(1351 to 1357 cycles) with 8 lockup latches``, ``make check-routed``
(``floorplan check passed`` on the final database; the copy with a signal
wire on TopMetal1 fails as it must) and ``HANDOFF: 27 files``. The target
ended with status 1 because the sign-off run failed, after 234 min 49 s
from the ECO stage on (17:30 to 21:25).

Open
----

- Setup at the slow corner, -0.239 ns on one endpoint (lane 1's engine,
  drop_word to b2_ready), in ``signoff/pending`` with its attempts.
- The crossings check failed on two tap-mode crossings that the tap
  constraints of ac313fc created (the function registers of rx_stall and
  spi_miso into pins that the tap mode now times on TCK alone). Commit
  6bdb587 lists them with their reason; ``signoff run --only crossings`` on
  this run's final database then passes 17 of 17. The whole run has not
  been repeated with that configuration.
- ``signoff run --release`` was not run.
