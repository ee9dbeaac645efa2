eco-09: the ECO stage on droute-09, judged without the output registers
======================================================================

droute-09's ECO stage rejected its repair twice, the second time because
the worst setup slack inside the core fell from -0.621 to -0.748 ns. A
timing session on the rejected database (``eco_spef/after``, both corners
loaded, as in the stage) showed what fell. Every remaining miss was an
output register's recovery from the datapath reset (``u_out.out_data[*]``
``RESET_B``), on core_clk_div2, and the repair had mended every other
endpoint, among them lane 3's engine path and the change SRAM collars'
``fail_addr``. The sign-off reads the same recovery on droute-09 at
+1.34 ns (``func``, slow corner). The two-corner session misreads the
divided clock there, as it does at the output ports.

``eco_core_wns`` now leaves out endpoints clocked by core_clk_div2 as well
as ports. The stage ran again on a copy of droute-09's routed database and
SPEF files (6 threads, cores 8 to 13, 30 minutes), then ``final.tcl``, and
the sign-off's timing checks ran on that final database from a worktree of
7b62237 whose ``build/`` held only the synthesized netlist and the final
database::

  eco repaired (extraction, changed nets on global routes): setup WNS (slow) inside the core 0.060 ns
  eco: 148 new or resized cells
  eco: router violations 0
  eco after: setup WNS (slow) inside the core 0.066 ns
  eco: antenna nets 0

  signoff run signoff/goldenrod.toml -j 6 --only lock,design,parasitics,slack,clocks,electrical
  PASS  parasitics   3 of 3
  PASS  electrical   37 of 37
  FAIL  slack        72 of 81
  PASS  clocks       47 of 47
  figures: period_ns=8.47 setup_slack_ns=0.065722 hold_slack_ns=-0.64595

=============================  ====================  ====================
sign-off figure                droute-09             droute-09 with ECO
=============================  ====================  ====================
setup, slow corner             -0.621 ns             +0.066 ns (lane 0
                                                     engine, b2_ready)
setup, typical / fast          +2.017 / +2.635 ns    +2.017 / +2.635 ns
hold                           -0.646 ns             -0.646 ns (unchanged)
clock pin slew                 466.7 ps on 14 pins   passes
pins over slew                 3                     0
=============================  ====================  ====================

The nine failing slack items are the one hold miss at ``u_out.out_valid``'s
scan input, in func, mbist and tap at the three corners. The stage's hold
repair cannot see it for the same reason, and the scan stitching now puts a
lockup latch ahead of the output registers instead. This database is the
release 1.2 RTL of e206be0 and is not a release layout: DRC, LVS and the
rest of the sign-off were not run on it.
