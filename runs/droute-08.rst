droute-08: the release 1.1 RTL routed, with the ECO stage
==========================================================

The frozen RTL of commit 3b73795 ran through ``make final`` in the working
checkout, with the flow of commit 4b77c71 (out_clk's routed latency before
the tree, the ungated branch head sized after the tree). Synthesis to the
tree ran as ``make cts`` and the later stages as ``make final``, on 4 threads
and 12 for detailed routing and the ECO stage. Before the later stages,
``make -t cts`` marked the earlier stages current after two comment-only
edits to the RTL, so their databases come from the same logic with other
line numbers in the source attributes. This is not a closing run: the build
was not empty, and nothing but the sign-off's timing checks ran on the
result.

Placement and the tree
----------------------

The trial bar is a worst slack of -0.42 ns in every group at the slow
corner, placed, with ideal clocks. The resize stage's report by unit
(``resize_paths.txt``):

======================================  ==============  ==============
group                                   release 1.0     3b73795
                                        (pass F)
======================================  ==============  ==============
output ports                            -1.546 ns       met
dispatcher lanes                        -0.245 ns       -0.252 ns
aligner                                 -0.236 ns       -0.216 ns
lane decoder                            met             -0.330 ns
engine                                  -0.108 ns       -0.204 ns
failing endpoints                       55              124
======================================  ==============  ==============

Every group is inside the bar. The ports now take out_clk's latency before
the tree. After the tree the flow reads -1.154 ns, all of it at the output
ports in its two-corner session (met at sign-off in release 1.0), and
inside the core only the lane 3 clock gate's enable misses (-0.604 ns, a
nor4_2 and a nand4_1 driving about 100 fF each at up to 1.9 ns of slew).
The branches arrive at 3.567 ns (ungated, now behind a buf_16 head) and
3.505 to 3.566 ns (lanes), the divided clock's registers at 3.484 ns.

Global and detailed routing
---------------------------

Global routing has no overflow (9.28 m of wire). The stage took 2 h 15 min
against 72 min in release 1.0, because its hold repair ran 40 minutes
(394 buffers to +0.120 ns) against 7. Its setup repair left 872 endpoints
under its 0.8 ns guard band. Detailed routing ended with 0 violations and 0
antenna violations after one antenna round, in about 47 minutes.

=========================================  ==============  ==============
figure (flow's extraction, two corners)    release 1.0     3b73795
                                           (droute-07)
=========================================  ==============  ==============
setup, slow, whole chip                    -2.447 ns       -1.474 ns
setup TNS, slow                            -82.8 ns        -30.8 ns
worst inside the core                      -2.447 ns       -1.208 ns
hold, fast / slow                          -0.122 / -0.185 +0.022 / +0.037
router violations                          0               0
=========================================  ==============  ==============

The worst paths inside the core at this stage::

  -1.208  rst_n -> lane 0 clock gate (nand4_1 at 2.45 ns of slew, 510 um)
  -1.153  lane 3 clock gate enable
  -0.677  lane 3 engine event_data[9]
  -0.593  lane 1 engine b1_ready (from fifo_count[0])
  -0.584  lane 3 engine b2_ready

The output ports read up to -1.474 ns here, as in every two-corner session
of this flow.

ECO stage
---------

The ECO stage (36 minutes on 12 threads) put buffers on 53 clock sinks far
from their leaf, made 2 of 5 hold delay cells on setup misses faster, and
buffered the weak drivers on long nets of setup misses (nand4_1, nor2_1
and nor4_2 cells among them, at up to 2.46 ns on nets of 380 to 570 um, the
kind that drove the lane clock gates' enables). It changed 243 cells, routed 540 nets with 0
violations and 0 antenna nets, and read -1.453 ns at the output ports in
its own session, with +0.014 ns inside the core (lane 1's b2_ready).

Sign-off timing
---------------

``signoff run signoff/goldenrod.toml -j 10 --only
lock,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,crossings``
on the final database, in 13 minutes::

  PASS  crossings    17 of 17
  PASS  parasitics   3 of 3
  PASS  electrical   37 of 37
  FAIL  slack        81 of 82 items passed
        fail pending/setup/*: nothing fails under the pending row goldenrod:slack:setup/*: remove the row
  PASS  corners      18 of 18
  PASS  exceptions   3 of 3
  PASS  constrained  33 of 33
  PASS  clocks       47 of 47
  PASS  sdc          44 of 44
  figures: period_ns=8.47 setup_slack_ns=0.014164 hold_slack_ns=0.014769

=====================================  =====================  ==========================
figure, sign-off timing                release 1.0            3b73795
                                       (signoff-08)
=====================================  =====================  ==========================
setup, slow, func/mbist/tap            -0.239 ns              +0.014 ns (lane 1
                                       (lane 1 drop_word to   window_valid[1] to
                                       b2_ready)              b2_ready)
setup, typical / fast                  +1.93 / +2.59 ns       +1.96 / +2.60 ns
hold, every mode and corner            +0.038 ns              +0.015 ns (fast, lane 0
                                                              raster_din to b_dout SCD)
output ports, slow                     met                    +0.097 ns (rx_stall)
recovery, removal                      met                    met, worst +0.267 ns
=====================================  =====================  ==========================

Setup and hold are met at every corner in every mode. The only failure is
the pending row of release 1.0's setup endpoint, which now has nothing
under it and is removed. The hold margin fell from +0.038 to +0.015 ns, on
a raster SRAM port register's scan input at the fast corner.

Not run
-------

DRC, LVS, power and drop, equivalence, gate-level simulation, the netlist
checks (xprop, MBIST, scan shift), check-routed and the hand-off were not
run on this layout, and no release sign-off was made. The flow ran in a
working checkout whose earlier stages were marked current by ``make -t``,
so this is not a closing run; that must be ``make signoff`` from a clean
clone of one commit.
