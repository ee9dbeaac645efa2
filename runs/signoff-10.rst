signoff-10: the closing make signoff of release 1.1 at bed8bc1
==============================================================

How it ran
----------

A fresh clone of main at commit bed8bc1, with ``build/`` a link to an empty
folder, ran ``make signoff`` once, started at 22:47 on 25 December before
any other work of the session. bed8bc1 holds release 1.1's RTL (3b73795),
flow (4b77c71), hand-off scripts (0117634) and sign-off configuration,
which are those of runs/signoff-09 (f2e92a0), and adds the bench's reset
after the ``spi`` run's scan pulse (0669e76) and the mutant work of
runs/mutants-03. None of the flow's inputs changed between the two commits.

Until the final database was written the run was held to cores 0 to 11,
and nothing else used its build folder. The reading of signoff-09's logs
and the short bench builds for the next release (runs/reading-01, on branch
next/reading-1.2) ran on cores 12 to 14 in a folder of their own. From
the sign-off on, the run had every core, shared with the release run and
with the steps described under "Netlist checks beside the sign-off".

=========================  ===========  =========================================
step                       ended        note
=========================  ===========  =========================================
synthesis                  22:51        started 22:47
placement, resize          23:06
tree, shift hold           23:22
global route               01:36        2 h 13 min
detailed route             02:22        46 min, 0 violations
ECO stage                  02:53        the same edits as signoff-09, 0 violations
final database, GDS        03:01
sign-off                   05:58        SIGNOFF PASS, DRC last after 10,579 s
MBIST variant to hand-off  running      started 05:58, after the sign-off
=========================  ===========  =========================================

Two full sign-offs do not fit in this machine's 48 GB together. Each
``signoff run`` process held about 14.5 GB, and each started seven KLayout
and Magic jobs of 1 to 5 GB for DRC and LVS at about 03:44. At 03:47 the
kernel's out-of-memory killer ended the release run and the steps beside
the sign-off, whose ``oom_score_adj`` had been raised to 300 and 600
beforehand so that the closing run would be spared. The closing run's
processes were not touched, and its sign-off went on. The release run's
orphaned DRC and LVS jobs were then ended by their process numbers. The
release run has to run again on its own.

Verdict
-------

::

  PASS  lock 2/2, design 14/14, placement 3/3, size 2/2, structure 7/7,
        antenna 1/1, bench 17/17, equiv 6/6, coverage 3/3, grid 11/11,
        parasitics 3/3, electrical 37/37, slack 81/81, corners 18/18,
        mutants 2/2, gatesim 24/24, macros 15/15, power 5/5,
        crossings 17/17, exceptions 3/3, constrained 33/33, clocks 47/47,
        sdc 44/44, routing 5/5, ir 2/2, rtl 6/6, lvs 29/29 (5,015 s),
        drc 3/3 (10,579 s), goals 4/4
  N/A   frozen, rebuilt, levels, faults, record (15 figures written with --record)
  SIGNOFF PASS goldenrod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The two checks that failed in signoff-09 pass. gatesim passes 24 of 24,
the ``spi`` run on the final netlist included, with the bench's reset after
its scan pulse (0669e76). The mutant draw reads 26 of 30 over all modules
(86.7%, survivors 3, 9, 18 and 24) and 16 of 20 in control logic, with the
longer ``window`` case of runs/mutants-03. Every other check gives
signoff-09's figures, as the same layout should: setup +0.014 ns at the
slow corner (lane 1's engine, ``window_valid`` to ``b2_ready``, in func,
mbist and tap), hold +0.015 ns at the fast corner, 175.5 mW and 0.63% drop
on VDD, 89,215 logic cells, coverage 98.5% of lines and 97.2% of branches.
DRC runs the kit's whole deck (863 rules) with density, and leaves out the
979 Pad.fR markers inside the kit's cells, where a bond pad meets its I/O
cell, as in releases 1.0 and signoff-09.

``--record`` wrote ``runs/signoff.csv`` again, and the file has the same
15 figures, byte for byte, as the one that signoff-09 wrote. So the
committed file is this run's record as well.

The project's own line timing sweep (``make fill-sweep``) is not part of
``make signoff``. It ran on a copy of this commit for runs/reading-01
(branch next/reading-1.2) and fails there with the listed figures, 1,010
to 1,011 cycles against 1,009 after 13 to 15 long jumps, so it stays in
``signoff/pending``.

The same layout as signoff-09
-----------------------------

Every file that the flow writes has the same SHA-256 as in signoff-09's
build (``sha256sum``, the first 16 digits here). The synthesized netlist
carries the clone's folder in its ``src`` attributes, so it was compared
with that folder's name replaced.

========================================  ================  ========
file                                      SHA-256           written
========================================  ================  ========
synth.v (folder name replaced)            6570113f240b66e8  22:51:43
placed.odb                                dd894e8cc0afa1d9  22:58:33
scan_chains.txt                           bb2c919b08736d2e  22:58:24
resized.odb                               82fc94ef3634fa2f  23:06:13
cts.odb                                   217392e572d3b90d  23:19:04
shift_hold.odb                            30d31bf4f5025bee  23:22:56
groute.odb                                5d18b865b1e5a6c2  01:36:02
droute.odb                                91f124dcbe616bed  02:22:28
eco.odb, final/goldenrod_mmr.odb          ada910d55f987a6d  02:53:57
final/goldenrod_mmr.v                     e6f168a4d16e14b5  02:56:58
final/goldenrod_mmr_pg.v                  501f248c136c635a  02:57:01
final/goldenrod_mmr.def                   e7c8351769757583  02:56:56
final/goldenrod_mmr.gds                   5407511487eaac57  03:01:49
========================================  ================  ========

The floorplan, scan, grid and tree-only databases and the placed netlist
are equal as well. The ECO stage's log is the same line for line once its
times are left out: 243 new or resized cells and 540 nets routed with 0
violations and 0 antenna nets. Only the GDS differs in its bytes. It has
the same size and the same 21,795,388 records, but the write times of its
565 cells differ, and so does the order of some shapes and cell references
from record 4,277,842 on. KLayout's ``strmcmp`` reports the two files equal
object by object (exit 0 in 50 s), as it did for signoff-09 against
droute-08.

The global route stage took 6 minutes longer than in signoff-09, in its
setup and hold repairs (done at 5,328 s and 7,819 s, against 5,071 s and
7,436 s), and wrote the same database. runs/reading-01 splits that stage's
time.

``flow/scripts/picture.tcl`` on this build's placed database at 3.0 um a
pixel, and with the routed wires (``FLOW_PICTURE_WIRES=1``) on its final
database at 3.8 um a pixel, gives runs/placed.png and runs/routed.png byte
for byte, so the committed pictures are those of this build.

Netlist checks beside the sign-off
----------------------------------

The steps of ``make signoff`` that do not read the sign-off's report also
ran beside it from 03:02 (and again from 03:53 for those that the
out-of-memory kill stopped), from a second clone of bed8bc1 whose ``build/``
links to this build, in folders of their own
(``build/signoff/goldenrod-mbist-beside``, ``build/netsim-beside`` and
``build/handoff-beside``): the MBIST drop variant, ``make xprop mbist-sim``
and ``make scan-sim`` on the final netlist, and ``make -j3 handoff``. Their
results stand if the session ends before ``make signoff`` reaches its own
copies of these steps, which run again after the sign-off.

They all pass, on this build's final netlist and database::

  signoff run ... -D variant=-mbist ... --only power,ir --out build/signoff/goldenrod-mbist-beside
  PASS  power        5 of 5 items passed, 1658 s
  PASS  ir           2 of 2 items passed, 2286 s
  figures: power_mw=120.41  (drop 0.56% on VDD, 6.72 mV; 0.43% on VSS, 5.21 mV)
  XPROP PASS: 8 control outputs known in 23090 samples over 23090 ns from reset, tdo known in 175 shift cycles
  MBIST PASS: 13 macros pass March C-, done read after 5195 core_clk cycles (limit 50000)
  MBIST-SIM PASS: clean run passes, faulty run reports macro 5 at address 347
  SCAN PASS: 8 chains shift exactly the delay expected from the list (1406 to 1412 cycles) with 8 lockup latches
  ABSTRACT PASS: 3242.6 x 3242.6 um, 59 pins as in the database, 22816 obstruction shapes
  PADCHECK PASS: 75 pads, 55 signal pins as in doc/interface.rst, 20 supply pads as in doc/integration.rst
  HANDOFF: 27 files in .../close4build/handoff-beside

The hand-off ran with ``make -j1`` to save memory and ended at 04:23. Its
MANIFEST gives the same SHA-256 as signoff-09's hand-off for 20 of the 27
files: both netlists, the chain list, the LEF abstract, the three Liberty
models and their ports reports, the four SDC files, the pad list and its
check, and the scan and MBIST run logs and chain results. The other seven
differ only where they name a time or a folder: the GDS (as above), the
three SPEF files (their ``*DATE`` line alone), the source record, and the
two make logs of the simulations, which name the clone's folder.
