place-06: chains from rx_clk heads, and timing-driven placement tried
=====================================================================

Pass C2 is the RTL of commit 42f9572 through the flow of commit f01438d,
rebuilt from synthesis on an empty build folder. The only change from pass
C1 before global routing is the chain order: every chain now starts on an
rx_clk flop, then takes its core_clk flops after one lockup latch.

Chain heads
-----------

In pass C1 each chain started on a core_clk flop. The shift-hold stage put
5 to 9 delay cells ahead of each head, behind the 3.6 ns core_clk tree, and
in the function modes the same path (``rx_data`` into a core_clk flop's SCD)
is a crossing bounded by 8.47 ns from the rx_clk edge, which it missed by
1.12 ns (groute-07). Now the scan input stays in rx_clk. Three regions held
rx_clk flops of their own; the other five each took the one nearest their
pad from region 6 (the link FIFO's storage flops)::

  scan chains: lengths 1321 1322 1320 1321 1322 1321 1315 1321, spread 0.53%, lockup latches 8
  shift hold delay cells: 9
  after: shift hold WNS (slow) 0.064 ns, TNS 0.000 ns
  after: shift hold WNS (fast) 0.032 ns, TNS 0.000 ns

The heads need 0 to 2 delay cells (0.41 to 0.57 ns of hold), against 5 to
9 in pass C1. The floorplan check passed on the placed database (52.8%,
chains 0.53% apart).

=========================================  ==========  ==========
figure                                     pass C1     pass C2
=========================================  ==========  ==========
lockup latches                             3           8
shift-hold delay cells                     61          9
setup WNS after repair, slow, placed (ns)  -2.166      -2.166
engine worst, placed (ns)                  -1.974      -1.691
aligner worst, placed (ns)                 -0.841      -0.881
setup WNS after the tree, slow (ns)        -2.021      -1.909
hold after the tree, fast (ns)             +0.022      +0.035
=========================================  ==========  ==========

Timing-driven placement
-----------------------

The engine's worst placed path (drop_word to b2_ready, -1.69 ns) is 37
cells, 22 of them buffers in four fanout trees in a row: each control net
that the window shift decodes reaches 100 or more loads, and with the
kit's fanout limit of 8 each tree is three levels of sg13g2_buf_2 (about
1.1 ns). The dispatcher's worst (the merger's order_count into a lane's
record registers, -1.26 ns) hangs 157 and 170 fF on an a22oi_1 and a
nand3b_1 (1.9 and 2.75 ns), a wire across the die. We tried timing-driven
global placement on a copy of the pass (``-timing_driven``, 4 threads):

=============================================  =========================================
try                                            result
=============================================  =========================================
timing-driven from the start                   stops in its first repair, ``[CRITICAL RSZ-2008] buffering pin _306079_/Y: wire step options empty`` (an inv_1 driving 40 nand2_1)
as above, ``-keep_resize_below_overflow 0``    the same stop in the virtual repair
a second pass from the converged placement     runs (``Timing-driven: worst slack -1.57 ns``), but after repair the placed figures equal pass C2's: -2.166 ns, engine -1.691 ns, dispatcher -1.364 ns
=============================================  =========================================

So placement does not move these paths. Both are logic structure: the
engine's by fanout of decoded controls, the dispatcher's by the merger
feeding four lanes' record registers from one place. They go to the RTL.
The flow keeps plain global placement.
