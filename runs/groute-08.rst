groute-08: pass C2 at global route
==================================

Pass C2 (RTL 42f9572, chains from rx_clk heads, runs/place-06) through the
global-route stage with its repair, unchanged from groute-07: no unbuffered
wire over 600 um, slew and load with 25% margin, setup with 0.8 ns and hold
with 0.12 ns. The stage took 2 h 5 min on 4 threads. Global routing ends
with no overflow (Metal2 at 40% of its resource, Metal3 at 34%) and no
antenna violation.

Worst of each path group at the slow corner after repair (estimate)::

  -1.302 out_clk        out_header register -> out_header (flow's two-corner session)
  -1.106 core_clk       lane 1's engine drop_word -> b1_ready
  -0.119 asynchronous   datapath reset synchronizer -> out_data[12] reset
  +0.381 rx_clk         rx_stall register -> rx_stall
  +1.515 path delay     rx_data[0] -> boundary register (crossing bound)

The scan inputs no longer appear in the path-delay group. Each chain's
first flop is clocked by rx_clk, so in the function modes ``rx_data`` into
it is an rx_clk path and not a crossing, and the 9 delay cells left by the
shift-hold stage fit.

=====================================  ==========  ==========
figure (slow, estimate)                groute-07   groute-08
=====================================  ==========  ==========
setup WNS (ns)                         -1.330      -1.302
worst core_clk path (ns)               -1.330      -1.106
scan inputs against the bound (ns)     -1.120      met
setup TNS (ns)                         -120.7      -60.7
hold WNS, fast (ns)                    -0.266      +0.103
hold WNS, slow (ns)                    not read    +0.158
rx_stall (ns)                          +0.311      +0.381
overflow                               0           0
design area (um²)                      3,468,468   3,464,385
=====================================  ==========  ==========

The out_clk figure is the forwarded clock read with both corners loaded,
which mixes their latencies; sign-off reads it one corner at a time. The
worst core_clk path is now the engine's flag path again, the fanout trees
of place-06.
