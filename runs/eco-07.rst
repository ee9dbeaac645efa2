eco-07: ECO edits for the misses that sign-off read on pass F
=============================================================

The ECO stage of the closing commit, run on a copy of pass F's routed
database (droute-07) on 12 threads, as ``make eco`` runs it, then the final
stage. The closing run's own ``make droute`` gave the same database: its
log reads the same extracted figures (-2.447 ns, TNS -82.755 ns; hold
-0.122 ns fast, -0.185 ns slow) and its SPEF differs from pass F's only in
the date line. The stage repeats at a fixed thread count, so this is the
ECO stage that the closing run takes.

What the stage now does, each edit against a miss of signoff-06
-----------------------------------------------------------------

=============================  ===================================================
edit (eco_edits.tcl)           cause and figure in signoff-06
=============================  ===================================================
eco_clock_sink_buffers 150     registers hung straight on level-5 and level-6
                               tree buffers 150 to 265 um away, and boundary
                               register cells up to 1.3 mm from their tck
                               buffer: clock pin slew 245.8 ps at the typical
                               corner against 150 ps. A buf_4 beside each far
                               register (30 buffers). Made before any timing,
                               since the timer stopped on a clock net changed
                               under it (an assertion in RequiredVisitor).
eco_trim_hold_cells 0.1 0.05   delay cells from the global-route hold repair on
                               paths that now miss setup (line_pop[3] to lane
                               3's line_count_queued, eleven cells, -0.263 ns).
                               Each cell on a path under 0.1 ns of setup slack
                               becomes the fastest of buf_1, dlygate4sd1_1 and
                               dlygate4sd2_1 that keeps hold at both corners
                               over 0.05 ns (132 found, 27 made faster, 43 kept)
eco_buffer_weak_drivers        x1 and x2 gates driving long nets on setup
                               misses (a nand4_1 at 0.88 ns of slew into lane
                               3's clock gate, an o21ai_1 at 1.1 ns in lane 1's
                               engine): a buf_4 beside the driver takes the net
                               where the slew is over 0.5 ns and the pins span
                               150 um or more (29 buffers)
eco_size_drivers               slew and load at the slow corner: a larger drive
                               of the same function, or, where the kit has
                               none, a buf_8 beside the driver (the a22oi_1
                               driving 1.4 mm at 3.46 ns)
eco_buffer_slew slow, fast     a buf_4 beside lane 3's raster SRAM A_DIN[14]
                               and [15] (0.58 ns against 0.38 ns, fast)
eco_hold_delay 0.1 0.1         hold at the slow corner under 0.1 ns after the
                               resizer's repair: a delay cell beside the
                               endpoint, the smallest that brings hold over the
                               margin and keeps 0.1 ns of setup (27 cells; lane
                               0's b_dout[22] scan input, -0.085 ns at
                               sign-off, read +0.059 ns here)
=============================  ===================================================

The new cells are made through the database (odb), since insert_buffer
stops this OpenROAD in the legalizer; the timer follows those edits, and
the database drops the wires of every net whose pins change, so the
incremental route takes them with the resizer's nets.

The stage's lines::

  eco: clock sink buffers 30
  eco before: setup WNS (slow) -2.447 ns, TNS -82.755 ns; hold WNS (fast) -0.122 ns, TNS -1.411 ns
  eco: hold delay cells on setup misses: 132 found, 27 made faster, 43 kept
  eco: weak drivers buffered 29 of 77 slow outputs on setup misses
  eco: slew and load pass 1, 1 drivers, 1 sized up
  eco: slew at slow, 2 buffers
  eco: hold delay cells 27, endpoints left 0
  eco repaired (extraction, changed nets on global routes): setup WNS (slow) -1.838 ns, TNS -28.724 ns; hold WNS (fast) -0.247 ns, TNS -4.946 ns
  eco: 295 new or resized cells
  eco: wires of 25 touched nets destroyed, 642 nets to route
  eco: router violations 0
  eco: unrouted nets 0 before, 0 after
  eco after: setup WNS (slow) -1.955 ns, TNS -32.092 ns; hold WNS (fast) -0.127 ns, TNS -2.739 ns
  eco: antenna nets 0
  eco: 48 minutes

The stage took 48 minutes beside the closing run's detailed route (30
minutes alone, in a first version without the tck buffers and with a
0.02 ns hold margin). Its own WNS is still the output registers', whose
divided clock takes the slow corner's latency in the flow's two-corner
session (signoff-06). Its worst core_clk path is lane 1's engine,
drop_word to b2_ready, at -0.239 ns.

Sign-off timing
---------------

The final database of this stage (final.tcl, no GDS), judged by the
sign-off's timing groups from a worktree holding the closing commit's
constraints::

  signoff run signoff/goldenrod.toml --only timing -j 14 --out .../so_timE2
  PASS  parasitics   3 of 3 items passed, 633 s
  FAIL  electrical   37 of 39 items passed, 635 s   (only the three stale pending rows)
  FAIL  slack        78 of 82 items passed, 639 s
  PASS  corners      18 of 18 items passed, 640 s
  PASS  exceptions   3 of 3 items passed, 861 s
  PASS  constrained  33 of 33 items passed, 862 s
  FAIL  clocks       47 of 48 items passed, 862 s   (only the stale pending row)
  PASS  sdc          44 of 44 items passed, 862 s

=============================  ==================  ==================  ==================
item                           eco-06              first try           eco-07
=============================  ==================  ==================  ==================
setup, slow, func/mbist/tap    -0.266 ns, 4        -0.223 ns, 1        -0.239 ns, 1
hold, every mode and corner    -0.085 ns (slow)    -0.085 ns (slow)    +0.038 ns
output ports, tap mode         -2.648 ns, 2        met                 met
slew                           4 + 2 pins          0                   0
capacitance                    0                   0                   0
clock pin slew, typical        245.8 ps, 5 pins    205.1 ps, 3 pins    met
=============================  ==================  ==================  ==================

The first try (the same stage without the tck tree in the clock sink
buffers and with a 0.02 ns hold margin at the slow corner) left the three
boundary register cells on clknet_4_1_1_core_tck, 600 to 1,290 um from
their buffer, at 205 ps, and the scan input of lane 0's b_dout[22], which
the stage read at +0.059 ns before its route and sign-off at -0.085 ns.

One miss is left: setup at the slow corner, -0.239 ns on lane 1's engine,
drop_word to b2_ready (typical +1.9 ns, fast +2.6 ns). The path is the
engine's own logic, about 30 cells behind a fanout tree of drop_word; no
driver on it is weak enough for the buffer edit, and sizing does not close
it. The clock is not the cause. The capture clock reads 0.335 ns earlier
than the launch clock only through the 5% derate on the shared tree, the
reconvergence credit gives 0.306 ns of that back, and the two leaf branches
differ by 0.03 ns. Of the 8.06 ns from the clock pin to D, 2.57 ns sit in
twelve fan-out buffers on drop_word and three select terms derived from it
(sign-off setup report of runs/signoff-07).
