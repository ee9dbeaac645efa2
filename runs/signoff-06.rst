signoff-06: sign-off timing of pass F's final database
======================================================

The final database of pass F (RTL 99549fc; droute-07 and the ECO stage of
eco-06), judged by the sign-off's timing groups alone, from a worktree of
commit 8ffdef4 whose build/flow pointed at pass F's build::

  signoff run signoff/goldenrod.toml --only timing -j 14 --out .../so_timF
  PASS  parasitics   3 of 3 items passed, 617 s
  FAIL  electrical   25 of 38 items passed, 618 s
  FAIL  slack        69 of 81 items passed, 623 s
  PASS  corners      18 of 18 items passed, 624 s
  PASS  exceptions   3 of 3 items passed, 822 s
  PASS  constrained  33 of 33 items passed, 823 s
  OPEN  clocks       43 of 47 items passed, 823 s
  PASS  sdc          44 of 44 items passed, 824 s

=================================  ==============================================
item                               pass F final (the slow corner unless named)
=================================  ==============================================
setup, func, mbist and tap         -0.266 ns, 4 of 23,594 endpoints (typical
                                   +1.93 ns, fast +2.59 ns; shift +8.65 ns)
hold, every mode                   -0.085 ns slow, -0.017 ns typical, +0.019 ns
                                   fast; one endpoint
output ports, tap mode             -2.648 ns, 2 of 40 endpoints
slew                               4 pins at the slow corner, 2 at the typical
                                   and fast corners
capacitance                        0 pins (the pending row has nothing under it)
clock pin slew, typical            245.8 ps on 5 of 11,136 pins
=================================  ==============================================

Against pass C2 (signoff-04) the setup miss fell from -1.585 ns on 409
endpoints to -0.266 ns on 4, and the capacitance misses at lane 3's raster
SRAM outputs are gone with the buffers at the read-data pins.

The flow's own extraction in the ECO stage read -1.962 ns on the same
database (eco-06). Its core_clk paths read as the sign-off's (-0.266 and
-0.263 ns on the same two endpoints); the gap lies in the output registers
(out_clk and core_clk_div2), whose divided clock takes the slow corner's
latency in the flow's two-corner session, as the ECO stage's comparison
already notes.

The misses, each read from the reports
--------------------------------------

- Setup, -0.266 ns: lane 3's reset synchronizer into lane 3's clock gate
  enable. The gate sits near the root of the core tree and its clock
  arrives 2.95 ns before the launching register's; on the way a nand4_1
  drives 46 fF at 0.88 ns of slew (0.80 ns).
- Setup, -0.263 ns: merge line_pop[3] into lane 3's expander
  line_count_queued[1]. The path carries eleven hold delay cells
  (dlygate4sd3_1), about 7 ns at the slow corner, put in at global route
  where lane 3's clock read up to 1.6 ns late (groute-09). Routed, the
  capture clock is only 0.52 ns later than the launch, and the fast-corner
  hold slack through the first of those cells is +0.82 ns.
- Setup, -0.244 and -0.070 ns: lane 1's engine (drop_word to b2_ready,
  a0[10] to event_valid), long logic with an o21ai_1 driving 72 fF over
  330 um (0.94 ns).
- Hold, -0.085 ns: lane 0's raster_addr[5] straight into the scan input of
  b_dout[22], with 0.93 ns of clock skew at the slow corner; the resizer's
  hold repair leaves it.
- Slew: an a22oi_1 driving 1.4 mm of wire at 3.46 ns (slow), and lane 3's
  raster SRAM A_DIN[14] and [15] at 0.58 and 0.44 ns against 0.38 ns
  (fast).
- Clock slew: registers hung straight on level-6 buffers 230 to 265 um away
  (clknet_6_44_0 drives lane 2's b_dout[13] and u_merge.data_buffer[0][30]).
- Tap-mode outputs: the TAP's update register bsr_extest through the EXTEST
  multiplexer into rx_stall's rx_clk budget (-2.648 ns) and spi_miso's
  core_clk crossing bound (-0.093 ns). In the tap mode the tester samples
  both pins on TCK, and function launches into them are already false.

What followed
-------------

The ECO stage gained edits for each of the data-path classes above
(runs/eco-07), and the tap mode drops the two function budgets that only
these paths reached. With link.sdc and spi.sdc changed so, on this same
database:

  signoff run signoff/goldenrod.toml --early build/flow/placed.odb
  PASS  exceptions   3 of 3 items passed, 98 s
  PASS  constrained  33 of 33 items passed, 98 s
  PASS  sdc          44 of 44 items passed, 98 s

and the tap mode's output setup (run with only link.sdc changed) left only
spi_miso at -0.093 ns, which the spi.sdc change then addresses. A first try,
a false path from tck through the rx_stall port to rx_clk, removed the path
in OpenSTA but failed the early check (the exception matches no path in any
mode), and was dropped.
