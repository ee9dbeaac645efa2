droute-07: detailed route of pass F (RTL 99549fc), extracted
=============================================================

Pass F's global-route database (groute-10) routed by ``droute.tcl`` on 12
threads, then extracted by the flow's own extraction at both corners. The
stages after placement ran as plain scripts on a copy of pass E's placed
database, with the flow of commit c0d7a9e (the same scripts as make runs).
Detailed routing took 46 minutes on 12 threads (64 on 8 for pass C2).

==========================================  ===============  ===============
figure (flow's extraction, two corners)     pass C2          pass F
                                            (droute-06)      (droute-07)
==========================================  ===============  ===============
setup, slow                                 -1.603 ns        -2.447 ns
setup TNS, slow                             -472.4 ns        -82.8 ns
hold, fast                                  -0.030 ns        -0.122 ns
hold, slow                                  not read         -0.185 ns
router violations                           0                0
antenna pins                                0                1 (ratio 218.7
                                                             against 200)
==========================================  ===============  ===============

The worst paths::

  -2.447  core_clk  u_core.u_merge.line_pop[3] -> lane 3 expander line_count_queued[1]
  -2.148  core_clk  u_core.u_merge.line_pop[3] -> lane 3 expander line_count_queued[3]
  -1.948  out_clk   u_core.u_out.out_data[14] -> out_data[14]
  -1.936  core_clk  lane 3 expander line_count[0] -> line_count[7]

Total negative slack fell by a factor of almost six against pass C2, since
the dispatcher's 390 endpoints are gone. The worst slack is worse. It sits
on lane 3's expander registers behind the leaf clknet_leaf_351, whose
parent net read 1.1 to 1.6 ns late at global route (groute-09): the
merger's line_pop (core_clk, ungated) reaches them in a cycle whose capture
clock is late, and their own launches into lane 3's clock gate and event
entries are late too. The output port paths under out_clk read about 2 ns
worse in this two-corner session than at sign-off, as in pass C2 (met
there, signoff-04).

Not checked
-----------

The ECO stage ran after this route; its result, the final database, the
GDS and their sign-off are not recorded in this session.
