Goldenrod-MMR after release 1.2
===============================

The GDS of release 1.2 broke the antenna rule on two BIST address nets into
raster SRAMs (A_BIST_ADDR[7] of lanes 3 and 1, 274 on Metal4 and 228 on
Metal2 against 200), which ``check_antennas`` passes because the SRAM
abstracts carry no metal from inside the macro. The design at commit
7bb980b has the same frozen RTL (d0588a6) and a new layout, and its
closing run gave SIGNOFF PASS (runs/signoff-12).

=====================================  ==========================================================
change                                 reason
=====================================  ==========================================================
a diode beside every SRAM input and    protects the SRAM nets whatever route they take; 3,816
at every gate that an SRAM output      and 672 diodes, placed after the repair at global route
drives (``macro_diodes.tcl``,          (runs/droute-11)
commits e4c4965 and 6f163dd)
a clock buffer beside each SRAM        four leaf nets to the raster SRAMs routed long once
clock port over 0.2 ns of slew (ECO    their diodes joined them (lane 1's B port: 0.96 ns of
stage, commit 7bb980b)                 slew, hold -0.323 ns at the fast corner)
``make antenna-strict`` in the         the kit's antenna deck counting a diode or driver only
closing run, ``make antenna-probes``   from the layer that joins it: 0 gates over the limit on
in CI                                  the new GDS (runs/signoff-12)
the ``errors`` case's bad codes of     a mode decoder that took only ten zeros and a one as a
six to ten zeros and a one, and the    bad code, and a lane clock that stopped in the cycle
``lines`` run's empty bands into idle  that its lane went idle, passed every test before
lanes; ``make named-mutants`` in CI    (runs/named-mutants-01)
=====================================  ==========================================================

=====================================  ================================  ================================
figure                                 release 1.2 (runs/signoff-11)     7bb980b (runs/signoff-12)
=====================================  ================================  ================================
setup, slow corner                     +0.001 ns                         +0.030 ns
hold, fast corner                      +0.006 ns                         +0.010 ns
clock pin slew, typical corner         93.8 ps                           84.2 ps
output ports                           +0.198 ns at rx_stall             +0.261 ns at rx_stall
DRC, LVS                               0 violations; 29 of 29            0 violations; 29 of 29
strict antenna check                   not run (two nets over, found     0 gates over 200
                                       outside the project)
power, drop on VDD and VSS             179.5 mW, 0.68% and 0.54%         179.7 mW, 0.68% and 0.54%
standard-cell and SRAM area            3,623,234 um²                     3,648,053 um²
``signoff run --release``              SIGNOFF PASS (runs/release-02)    not run
=====================================  ================================  ================================

The closing run's steps ran side by side in the working checkout at commit
7bb980b, on the build that ``make final`` wrote there for runs/droute-11
from an empty build folder, where ``make -q final`` exits 0. The hand-off
views are this layout's. The open items of release 1.2 below stand, with
the setup and hold margins above.

Goldenrod-MMR release 1.2
=========================

Release 1.2 is the design at commit 2dc801e. Its RTL is frozen at
commit d0588a6. Its flow is release 1.1's with three changes: the ECO stage
judges setup on the worst endpoint that is neither a port nor an output
register (commits 613278f and e214659), the scan stitching puts a lockup
latch ahead of the output registers (commit 68066a4), and the tree stage
allows eight rounds of branch balance buffers (commit ea7b287).
Its closing run and its release sign-off both gave SIGNOFF PASS. Four
targets that the sign-off command does not measure are missed (see Open
items).

Sign-off
--------

=====================================  ==========================================================
run                                    result
=====================================  ==========================================================
closing ``make signoff`` steps         SIGNOFF PASS, every check passes, DRC (8,067 s) and LVS
(clean clone of 2dc801e)               (4,630 s) included; the MBIST drop variant, the netlist
                                       checks, ``check-routed`` and the hand-off pass
                                       (runs/signoff-11)
``signoff run --release``              SIGNOFF PASS, 30 checks pass, the record included
                                       (runs/release-02)
CI (``.ci/run``, clean clone)          exit 0 in 44 min on four cores (ci-15 in runs/runs.csv,
                                       commit e17930d)
=====================================  ==========================================================

The closing run's build holds the stages that ``make final`` wrote for
runs/droute-10 at commit ea7b287. Nothing that the flow reads changed
between ea7b287 and 2dc801e, and in the clean clone ``make -q final``
found every stage up to date (runs/signoff-11).

What changes from release 1.1
-----------------------------

======================================  ==================================================================
change                                  reason
======================================  ==================================================================
the expander's fill queue holds         a dense line after 13 to 15 long jumps took 1 to 2 cycles over its
sixteen ranges (RTL)                    bound, and lines ending in 22 to 25 jumps of 64 pixels up to 4
                                        over, because the eight entries filled while the jumps took every
                                        port cycle (review R17-6, runs/rtl-fill-03)
the decoder flags an end token on six   data that ended inside a line after six or more zeros, or on an
or more zeros, and the engine reports   EOL, set the EOFB or length bit in place of the code bit
a code error inside a line (RTL)        (runs/rtl-code-error-01)
link rule 2 raises the count of a       with three lanes the plane that waited for a lane took every burst
plane that waited for a lane            once its band opened, and the press ran at about 29,000 lines/s.
(interface)                             The chip does not check the rule (runs/link-rule-01)
link rule 2 counts the share of the     with three lanes a band's first line took its bursts in a run and
line being sent when there are fewer    held the FIFO while the other lanes ran dry (39,686 lines/s with
than 4 lanes (interface)                plane C at 1 bit per change, now 42,242, with C and Y starting
                                        their bands on the 2,048-change line). The chip does not check
                                        the rule (runs/link-rule-02)
sparse bands in the ``errors`` case     a new mutant of the fill queue's last flag survived the bench
(verification)                          (runs/mutants-04)
a line's descriptor leaves before its   a line that ended in 15 to 24 jumps of 64 pixels left its header
fill words, and the fills take the      1 to 10 cycles past its changes plus 16, because each jump needs
raster port when the merger's reads     two port writes and the descriptor waited for the last fill word
come near them (RTL)                    (runs/rtl-fill-04)
a lockup latch ahead of the output      the chain link from the divider's register into ``out_valid``'s
registers' scan inputs (flow)           scan input missed hold by 0.646 ns in the function modes
                                        (runs/droute-09)
the ECO stage leaves the output         the two-corner session read their recovery at -0.748 ns where
registers out of its setup judgement    the sign-off gives +1.34 ns, and the stage rejected a repair that
(flow)                                  closed setup at sign-off (runs/eco-09)
======================================  ==================================================================

Hand-off views
--------------

``make handoff`` writes the same 27 views as for release 1.1 (see below and
the integration notes). To rebuild them, clone the repository at commit
2dc801e with an empty ``build/`` and run ``make signoff``. It
builds every stage from synthesis to GDS, the ECO stage included, which
took about 4 hours in runs/droute-10, then runs the sign-off (about 3
hours), the MBIST drop variant and the netlist checks, and ends with
``make handoff``.

Open items
----------

=====================================  ==========================================================
item                                   state
=====================================  ==========================================================
line timing after long jumps           lines that end in 24 jumps of 64 pixels leave their
                                       headers 264 cycles apart, 2 over changes plus 16, set by
                                       the port and the merger's turnaround (``make
                                       fill-sweep``, in ``signoff/pending``)
line timing against the requirement    lines with passes, long runs or VR3 chains over a dense
                                       reference line take more than changes plus 16 cycles, by
                                       up to 1,025 (in ``signoff/pending``)
three lanes                            37,722 lines/s at worst against 43,000 (in
                                       ``signoff/pending``)
setup after the resize stage           -0.485 ns with ideal clocks, outside the trial bar of
                                       -0.42 ns in three groups (in ``signoff/pending``)
setup margin                           +0.001 ns at the slow corner, so any change to the layout
                                       must close timing again
Liberty models                         no arc from ``out_clk`` to the output port. The ports
                                       reports give those paths
=====================================  ==========================================================

Goldenrod-MMR release 1.1
=========================

Release 1.1 is the design at commit bed8bc1. Its RTL is frozen at commit
3b73795, its flow and ECO stage are those of commit 4b77c71, its hand-off
scripts those of commit 0117634, and its bench carries the reset after the
``spi`` run's scan pulse (commit 0669e76). Its closing run gave
SIGNOFF PASS, with setup and hold met at every corner in every mode. The
release sign-off has not yet completed, and the project's own line timing
sweep still fails, so the chip is not signed off in full.

Sign-off
--------

=====================================  ==========================================================
run                                    result
=====================================  ==========================================================
closing ``make signoff``               SIGNOFF PASS, every check passes (runs/signoff-10)
(clean clone of bed8bc1, build empty)
``signoff run --release``              not completed. Its run beside the closing sign-off was
                                       ended by the kernel for lack of memory (runs/signoff-10)
CI (``.ci/run``, clean clone)          exit 0 in 45 min on three cores (runs/ci-10, commit
                                       3394894)
=====================================  ==========================================================

The closing run built the layout of runs/signoff-09 (commit f2e92a0) again.
Every flow database from placement to the final one has the same bytes, the
ECO stage's log lists the same edits, and KLayout reports the two final GDS
files equal. Nothing that the flow reads changed between the two commits.
The README's target table comes from the closing run.

Targets
-------

Release 1.1's column comes from its closing run (runs/signoff-10, commit
bed8bc1) unless it names another run, and release 1.0's from its closing
run (runs/signoff-08, commit 8723e66).

.. list-table::
   :header-rows: 1
   :widths: 20 18 31 31

   * - target
     - required
     - release 1.1
     - release 1.0
   * - press throughput, dense halftone, four planes
     - at least 50,000 lines/s
     - 51,607 lines/s
     - 51,607 lines/s
   * - press throughput, plane C at 1 bit per change and M, Y, K at 3
     - at least 50,000 lines/s
     - 54,763 lines/s
     - 54,763 lines/s
   * - setup in every mode, signed off
     - met at the slow, typical and fast corners
     - met at every corner in every mode, worst +0.014 ns at the slow corner (lane 1's engine, window_valid to b2_ready)
     - -0.239 ns at the slow corner in func, mbist and tap on 1 of 23,594 endpoints; met at the typical and fast corners and in shift
   * - hold in every mode, signed off
     - met
     - met at every corner, worst +0.015 ns
     - met at every corner, worst +0.038 ns
   * - setup at the slow corner, placed, ideal clocks
     - worst slack no worse than -0.42 ns (5% of the period)
     - -0.330 ns (lane decoder), every group within the bar (droute-08; the closing run's placement has the same bytes)
     - -1.55 ns (pass F); not met (runs/groute-09)
   * - recovery, removal, clock gating checks
     - met
     - met
     - met
   * - output ports, every mode
     - met
     - met, worst +0.097 ns at rx_stall
     - met
   * - slew, capacitance, fanout
     - within Liberty's and the SDC's limits
     - met (37 of 37)
     - met (37 of 37)
   * - clock pin slew at the typical corner
     - at most 150 ps
     - met (clocks 47 of 47)
     - met
   * - global route
     - no overflow
     - 0
     - 0 (runs/groute-10)
   * - detailed route
     - no violation
     - 0 violations and 0 antenna nets, also after the ECO stage's route of 540 nets
     - 0 violations and 0 antenna nets, also after the ECO stage's route of 642 nets
   * - DRC
     - clean
     - clean: the kit's whole deck with density, in 10,579 s (979 Pad.fR markers where bond pads meet their I/O cells, inside the kit's cells, not counted)
     - clean: the kit's whole deck with density, in 9,871 s (979 Pad.fR markers where bond pads meet their I/O cells, inside the kit's cells, not counted)
   * - LVS
     - clean
     - 29 of 29
     - 29 of 29
   * - die
     - 10,500,000 to 10,530,000 um² (the frozen outline)
     - 3,242.6 um square, 10,514,455 um²
     - the same
   * - scan chains
     - 8, lengths within 1%
     - 8 chains of 1,406 to 1,412 flip-flops (0.42%), each from an rx_clk head, 8 lockup latches; every chain shifts its expected delay on the final netlist (``make scan-sim``)
     - 8 chains of 1,351 to 1,357 flip-flops (0.44%)
   * - MBIST through the TAP on the netlist
     - March C- on 13 SRAMs within 50,000 cycles
     - 5,195 cycles on the final netlist, every macro passes; a stuck bit is reported at its macro (5) and address (347)
     - 5,195 cycles, every macro passes; a stuck bit is reported at its macro and address
   * - no unknown control output after reset
     - none
     - passes on the final netlist
     - passes on the final netlist
   * - gate-level bench on the synthesized and final netlists
     - every run passes from three random starts and from all ones
     - 24 of 24
     - 22 of 22
   * - static IR drop per rail at the peak
     - at most 1.6%
     - 0.63% on VDD (7.59 mV) and 0.51% on VSS (6.15 mV); 0.56% and 0.43% on the MBIST workload
     - 0.65% on VDD and 0.51% on VSS; 0.56% and 0.42% on the MBIST workload
   * - power on the dense-halftone workload
     - reported
     - 175.5 mW (MBIST workload 120.4 mW)
     - 172.4 mW (MBIST workload 118.2 mW)
   * - cells
     - planned 31,000; size check at most 93,000 logic cells
     - 89,215 logic cells
     - 86,018 logic cells
   * - mutants caught by the bench
     - 85% of 30, 70% of 20 in control logic
     - 26 of 30, 16 of 20
     - 26 of 30, 15 of 20
   * - coverage
     - 90% of lines and branches
     - 98.5% of lines, 97.2% of branches
     - 98.5% of lines, 97.1% of branches
   * - crossings
     - every crossing listed with its scheme
     - 17 of 17
     - 17 of 17
   * - hand-off views
     - every view from the final database
     - 27 files; the abstract and pad list checks pass, and the Liberty models, LEF, SDC and netlists equal those of signoff-09 (runs/signoff-10)
     - every view built in 8 min 54 s; the abstract and pad list checks pass
   * - release sign-off
     - SIGNOFF PASS under ``--release``
     - not completed: its run beside the closing sign-off was ended for lack of memory (runs/signoff-10)
     - SIGNOFF FAIL on the open setup row alone, 29 checks pass (runs/release-01)
   * - line timing
     - at most changes plus 16 cycles on every line
     - not met on lines with passes, or with long runs or VR3 chains over a dense reference line. The worst is an all-white line under a line of 2,048 changes, whose bound is 1,041 cycles against 16, or 1,025 over (the ``lines`` case's bandstats, band C2 line 1, in ``signoff/pending``). Dense halftone coded in vertical mode meets it (992 changes in 999 cycles, rtl-lane-check-01). Against the design's bound of tokens plus 16 plus extra reference reads, the bench gives dense_jumps 274, 284 and 288 cycles against 294, 301 and 311, the E-6 case 2,000 against 2,029 (rtl-fill-02); 1 to 2 cycles over after 13 to 15 long jumps (``make fill-sweep``, in ``signoff/pending``, rtl-lane-check-01)
     - not met on the same lines; 10 to 13 cycles over after a dense line ending in long jumps

What changed from release 1.0
-----------------------------

======================================  ==================================================================
change                                  reason
======================================  ==================================================================
the expander's fill queue holds eight   a dense line ending in three long jumps delayed the next header
ranges (RTL)                            10 to 13 cycles over its bound (reviews S-5 and E-6). The bench's
                                        ``dense_jumps`` and ``sparse_dense`` runs now pass with their bounds
the lane clock request from the         the path from ``line_staged`` to lane 3's clock gate missed by
staging registers is registered (RTL)   2.25 ns placed (review S-6)
six kept copies of the engine's drop    release 1.0's one open endpoint, ``drop_word`` to ``b2_ready`` in
decision and three of its FIFO head     lane 1 (-0.239 ns at the slow corner), ran through twelve fan-out
(RTL)                                   buffers on these registers. The copies are proved equal (review
                                        R17). Setup now closes at +0.014 ns
out_clk takes its routed latency        the output ports were the placed design's worst failures with ideal
before the tree (flow)                  clocks, which the chip does not have
the ungated branch head is a buf_16     the ungated branch's head was a weak cell after the tree
after the tree (flow)
checkers inside the design and the      review E-5 asked for a check of the engine's registered flags
engine flag proof (verification)        against their same-cycle formula, and R17 for the new registers
                                        and queues
mutant tests and proofs                 the draw over all modules fell to 25 of 30 on the new RTL. A longer
(verification)                          ``window`` case catches mutant 30 at the pins, and two proofs and a
                                        netlist check answer 3, 24 and a control survivor (runs/mutants-03)
the bench resets the chip after the     the pulse shifted the final netlist's chains, so the gate-level
``spi`` run's 1 us of ``scan_en``       ``spi`` run lost the chip's state and failed (runs/gatesim-01)
(verification)
the hand-off's Liberty models from      the release 1.0 models had no ``rx_data`` arcs and output arcs only
the func mode                           from ``tck`` (runs/handoff-03)
======================================  ==================================================================

Hand-off views
--------------

``make handoff`` writes the views of release 1.1's final database into
``build/handoff``, with a ``MANIFEST`` that names the source and gives a
checksum of each file:

- the GDS with seal ring and fill, the final netlist and its power-aware
  version, and the LEF abstract with its check
- Liberty models at the slow, typical and fast corners from the func mode,
  one session per corner, with a ports report for each
- SPEF at the three extraction corners and the SDC of the func, shift,
  mbist and tap modes
- the pad list with its check, the scan chain list, and the scan and MBIST
  simulation results on the final netlist

The integration notes describe each view. To rebuild them, clone the
repository at commit bed8bc1 with an empty ``build/`` and run ``make
signoff``. It builds every stage from synthesis to GDS (the ECO stage
included), runs the sign-off, the MBIST drop variant and the netlist
checks, and ends with ``make handoff``. In runs/signoff-10 the flow took 4 h
14 min and the sign-off 2 h 57 min on this 15-core machine. ``make droute``,
``make final`` and ``make handoff`` rebuild the same views without the
sign-off.

Open items
----------

=====================================  ==========================================================
item                                   state
=====================================  ==========================================================
``signoff run --release``              not completed on release 1.1 (runs/signoff-10)
line timing                            a dense line after 13 to 15 long jumps takes 1 to 2 cycles
                                       over its bound (``make fill-sweep``, review R17-6). Release
                                       1.2's sixteen-entry fill queue mends it
setup and hold margins                 met at +0.014 ns (slow corner) and +0.015 ns (fast
                                       corner), against release 1.0's +0.038 ns of hold
Liberty models                         no arc from ``out_clk`` to the output port and none for
                                       ``rx_data`` as outputs. The ports reports cover them
flow timing views                      the flow's two-corner sessions read the output ports at
                                       -1.45 ns, which the sign-off reads met (runs/ports-01)
=====================================  ==========================================================

Goldenrod-MMR release 1.0
=========================

Release 1.0 is the design at commit 8723e66. Its RTL is
frozen at commit 99549fc, and the flow, the ECO stage and the sign-off
configuration are those of 8723e66. The chip is not signed off. One setup
endpoint at the slow corner misses by 0.239 ns, and the release sign-off
fails on that item alone. Every other check and every netlist check passes.

Sign-off
--------

=====================================  ==========================================================
run                                    result
=====================================  ==========================================================
closing ``make signoff``               SIGNOFF OPEN, 28 checks pass, slack open on the setup row;
                                       netlist checks and hand-off pass (runs/signoff-08)
(clean clone of 8723e66, build empty)
``signoff run --release``              SIGNOFF FAIL, 29 checks pass, slack fails on the setup row
                                       (runs/release-01)
CI (``.ci/run``, clean clone)          exit 0 in 27 min (runs/ci-08)
=====================================  ==========================================================

The release run read the built files of runs/signoff-07. The final
database of that run and that of signoff-08 are the same file, and their
GDS files hold the same layout (runs/release-01). The README's target table
comes from signoff-08, and its figures equal those of signoff-07 and of the
release run.

Hand-off views
--------------

``make handoff`` writes every view of the final database into
``build/handoff``, with a ``MANIFEST`` that names the source and gives a
checksum of each file. The views are the GDS with seal ring and fill, the
final netlist and its power-aware version, the LEF abstract of the chip,
Liberty models at the slow, typical and fast corners, SPEF at the three
extraction corners, the SDC of the func, shift, mbist and tap modes, the
pad list with its check, the scan chain list, and the scan and MBIST
simulation results on the final netlist. The integration notes describe
each of them.

To rebuild them, clone the repository at commit 8723e66 with an empty ``build/``
and run ``make signoff``. It builds every stage from synthesis to GDS (the
ECO stage included), runs the sign-off, the MBIST drop variant and the
netlist checks, and ends with ``make handoff``. It took 6 h 48 min on this
15-core machine in runs/signoff-08, and it exits with status 0 on a verdict of
PASS or OPEN. ``make droute``, ``make final`` and ``make handoff``
rebuild the same views without the sign-off.

Open items
----------

=====================================  ==========================================================
item                                   state
=====================================  ==========================================================
setup at the slow corner               -0.239 ns on lane 1's engine, drop_word to b2_ready, in
                                       func, mbist and tap; typical +1.93 ns, fast +2.59 ns. The
                                       path carries 2.57 ns of fan-out buffers on drop_word and
                                       its select terms. Listed in ``signoff/pending`` with its
                                       attempts. A fan-out sink swap in the ECO stage stops the
                                       OpenROAD session (runs/eco-08), and the registered clock
                                       request (branch next/clock-request) is not placed
line timing, ``dense_jumps``           the header after a dense line ending in three long jumps
                                       comes 10 to 13 cycles over its bound (listed miss). The
                                       eight-entry fill queue on branch next/dense-jumps passes
                                       it, with the bench and coverage, and waits for the next
                                       RTL freeze
placed setup with ideal clocks         -1.55 ns against the -0.42 ns bar of the trial netlist
                                       (runs/groute-09)
Liberty models                         no arcs for the bidirectional ``rx_data`` pins, and the
                                       output port's arcs only from ``tck``; each corner's ports
                                       report covers those pins
=====================================  ==========================================================
