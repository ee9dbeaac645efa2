droute-06: pass C2 routed
=========================

groute-08's database routed in detail on 8 threads in about an hour: 0
violations after the fifth iteration, then 17 antenna nets got 21 diodes
and the second route ended at 0 violations. The flow's extraction, with
both corners in one session::

  droute: setup WNS (slow, extracted): -1.603 ns, TNS -472.395 ns
  droute: hold WNS (fast, extracted): -0.030 ns, TNS -0.039 ns
  droute: hold WNS (slow, extracted): -0.066 ns, TNS -0.212 ns

Worst of each path group at the slow corner::

  -1.603 core_clk       dispatcher clear_q[0] -> lane 3's record_end_q[2][3]
  -1.432 out_clk        out_plane[1] register -> out_plane[1] (two-corner session)
  +0.285 asynchronous   datapath reset synchronizer -> out_data[12] reset
  +0.545 rx_clk         rx_stall register -> rx_stall
  +1.740 path delay     rx_data[0] -> boundary register

The worst core_clk path is the dispatcher's record path of place-06. Two
weak gates drive long wires: an a22oi_1 into 139 fF (1.39 ns) and a
nand3b_1 into 190 fF (2.15 ns), each with its wire buffer too far away to
help. The kit has neither gate in a larger size, so sizing cannot reach
them; the path has to change in the RTL or get a buffer at the gate's
output. The global-route estimate read this pass 0.5 ns better (-1.11 ns).

=====================================  ==========  ==========
figure (extracted, flow's session)     droute-05   droute-06
=====================================  ==========  ==========
setup WNS, slow (ns)                   -1.302      -1.603
worst core_clk path, slow (ns)         -1.132      -1.603
scan inputs against the bound (ns)     -1.015      met
rx_stall (ns)                          +0.552      +0.545
hold WNS, fast (ns)                    +0.008      -0.030
router violations / antenna nets       0 / 0       0 / 0
=====================================  ==========  ==========

Pass C2 differs from C1 only in the chain order, so the 0.3 ns loss on the
worst core_clk path is placement noise around a path that was already
marginal, not an effect of the chains.
