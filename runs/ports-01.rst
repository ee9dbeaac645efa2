ports-01: the output ports in the flow's timing and in the sign-off's
=====================================================================

Every routed database of the flow reads the output port about -1.45 ns in
the flow's own timing, while the sign-off reads it met by more than 3 ns
(droute-08: +3.320 ns at ``out_plane[0]``; its worst port is ``rx_stall`` at
+0.097 ns). We timed ``out_plane[0]`` on the ECO stage's database of the
working build of 3b73795 (droute-08), with the ECO stage's own extraction,
in four OpenROAD sessions. The placement, resize, tree and shift hold
databases of that build have the same bytes as those of the closing run's
build.

=====================================  ==========  ==========  ==========  ==========
session                                 out_clk at  out_clk     required    slack
                                        its pin     latency     time
=====================================  ==========  ==========  ==========  ==========
flow, ``flow.sdc``, slow and fast       16.306 ns   3.60 ns     8.456 ns    -1.453 ns
loaded (as every flow stage)
``func.sdc``, slow and fast loaded      16.306 ns   3.60 ns     8.456 ns    -1.453 ns
``flow.sdc``, slow corner alone         20.869 ns   8.16 ns     13.228 ns   +3.319 ns
``flow.sdc``, fast corner alone         16.306 ns   3.60 ns     --          +4.290 ns
sign-off, func, slow (droute-08)        20.869 ns   8.16 ns     13.228 ns   +3.320 ns
=====================================  ==========  ==========  ==========  ==========

The data path is the same in every session with the slow corner: ``out_plane[0]`` leaves its
register at 3.94 ns and reaches the pin at 9.909 ns, 4.51 ns of it in the
16 mA pad into the 10 pF board load. The capture clock is out_clk, a
generated clock at the ``out_clk`` pin that rises at the falling edge of
``core_clk`` (12.705 ns) and reaches the pin through the divider's
falling-edge register, a mux and the 30 mA pad. Its arrival is the
difference.

With both corners loaded, the slow corner's setup check takes the early
(capture) clock path with the fast corner's delays. The ``core_clk`` pad's
falling input reads 0.469 ns against 0.955 ns, the out_clk register 0.204
ns against 0.538 ns, and the out_clk pad 1.737 ns against 3.929 ns. Those
are exactly the delays of the session with the fast corner alone. out_clk
then arrives 4.56 ns early, and the required time falls by the same amount
(13.228 to 8.456 ns, with the clock reconvergence credit of 0.209 ns gone
as well). With the slow corner alone the flow's SDC and extraction give
+3.319 ns, which is the sign-off's figure. So the -1.45 ns comes from the
two-corner session, not from the constraints. ``func.sdc`` and
``flow.sdc`` give the same path, since both read ``output.sdc`` with
``out_delay`` 7.6 ns against out_clk.

The 4.46 ns of out_clk latency in ``clocks.sdc`` applies only before the
tree, where the clocks are ideal. It is the routed chip's out_clk latency
at the slow corner beyond the output registers' own clock (8.37 ns at the
pin against 3.90 ns at the registers in signoff-08). From the tree on,
every stage and the sign-off read propagated clocks, so the latency comes
from the tree and the pads, and the 4.46 ns is not used.

The same mix makes the flow's setup view pessimistic wherever the capture
clock's own branch is longer than the launch's. This is why the flow reads
-1.208 ns inside the core at global route (droute-08), where the sign-off
reads +0.014 ns.

What the ECO stage spends on it
-------------------------------

The ECO stage works from the two-corner picture. Its ``repair_timing``
(sizing only) starts with 242 failing endpoints and reports
``out_plane[0]`` as the worst in every iteration, at -1.474 ns before and
-1.453 ns after. Comparing every instance's cell between the detailed
route's database and the ECO stage's shows that four of its changes lie on
output port paths: the wire buffers ``wire39160``, ``wire39167``,
``wire39190`` and ``wire39195`` on the paths of ``out_data[11]``,
``out_data[12]``, ``out_data[2]`` and ``out_data[7]`` went from buf_8 to
buf_16. Its weak-driver buffers take only outputs slower than 0.5 ns, and
no pin on a port path is that slow (0.34 ns at the output mux), so none
went there. The clock sink buffers and the hold cells are not on port
paths either. These four edits buy nothing that the sign-off needs, since
it reads those ports met by more than 3 ns. They are harmless, and the
flow stays as it is for release 1.1.

Not changed
-----------

The flow's sessions still load both corners. Timing each corner in a
session of its own would give the ECO stage and the route stages the
sign-off's picture, and would take the four port edits and the repair of
core endpoints that only the two-corner view fails away. That is a flow
change, which release 1.1 does not make.
