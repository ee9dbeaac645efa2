groute-09 and groute-10: passes E and F of the frozen RTL 99549fc at global route
===================================================================================

Pass E is RTL 99549fc with the flow of commit 66005a5: the raster SRAM read
buffers at global route, the tree legalized before its branch balance, and
the tap mode's false path from tck to out_clk. Pass F is the same
placement with the resize stage's long-wire repair of commit c0d7a9e, and
every later stage as in pass E. Both ran on 4 threads beside other jobs.

=========================================  ===============  ===============
figure (slow corner unless named)          pass E           pass F
=========================================  ===============  ===============
resize, worst slack (ideal clocks)         -2.028 ns        -1.546 ns
resize stage                               7 min            5.5 min
global route                               4.8 min          6.0 min
repair_design at global route              66 min, 1,500    38 min, 861
                                           buffers          buffers
worst slack after it                       -4.832 ns        -3.500 ns
setup repair                               33 min, -2.673   12.5 min,
                                                            -2.040
hold repair start (fast)                   -4.183 ns, 861   -2.732 ns, 820
                                           endpoints        endpoints
hold repair                                stopped after    8 min, 670
                                           56 min           buffers
stage total                                stopped at       68 min
                                           2 h 40 min
setup at the end                           not reached      -2.078 ns
hold at the end (fast / slow)              not reached      -0.313 / +0.147
overflow                                   0                0
=========================================  ===============  ===============

Pass E's global route stage was stopped in its hold repair, and pass F went
on to detailed routing.

Raster read buffers
-------------------

The new step put 93 (pass E) and 73 (pass F) buf_4 cells at the raster
SRAMs' B_DOUT pins whose registers stand over 100 um away, legalized within
27 um. Their extracted load is judged at the routed stages.

Two causes found
----------------

Lane clock gates. The setup check at each lane's clock gate
(sg13g2_slgcp_1, GATE pin) is the worst core_clk check from placement on:
-2.25 ns in lane 3 at pass E's shift-hold stage, against +0.52 ns at the
sign-off of pass C2. The gate's clock arrives about 1.4 ns after the pad and
the lane's registers about 4.0 ns, so a path from a lane register to GATE
has about 5.2 ns. The expander's staging registers (line_staged,
write_valid, raster_men), new in RTL 8081fc4, stand at the raster SRAM's
pins and reach GATE through an inverter, two nand4_1 into 123 and 139 fF
and a nor2_2::

  u_core.g_lane[3].u_lane.u_expander.line_staged$_DFF_PN0_/Q -> u_core.g_lane[3].u_clock_gate.u_cell/GATE   -2.250 ns (placement estimate)

A change that registers the staging terms' part of the clock request on
core_clk (every staging register is loaded only from state that requested
the clock the cycle before) passes the bench (16 of 16), coverage and
mutants (26 of 30, 14 of 20, one control mutant fewer) but is not placed
and not on main.

One clock net's estimate. Most of pass F's worst paths at the end of the
stage start on lane 3's leaf clknet_leaf_351 (line_held, line_count_queued,
line_staged), and the hold repair started at that leaf's line_staged
(scan input from lane 2's engine). On pass F's shift-hold database, the
leaf buffer's output arrives 0.17 ns after its parent on the placement's
estimate and 1.15 ns (fast) and 1.57 ns (slow) after it on the global
routes' estimate. Its parent net, clknet_6_40_0 of lane 3's gated clock,
runs about 270 um from x = 2,610 um to six leaf buffers at x = 2,342 to
2,441 um. The leaf's own net spans 35 um. Whether the routed wire keeps
that delay is judged by the detailed route's extraction (droute-07).

Not checked
-----------

Pass E was not routed, and pass F's global-route figures are the flow's
estimate with both corners loaded, not sign-off.
