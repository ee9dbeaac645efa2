rtl-drop-01: kept copies of the engine's drop decision and FIFO head
=====================================================================

Release 1.0 missed setup on one endpoint at the slow corner, lane 1's engine
from ``drop_word`` to ``b2_ready`` (-0.239 ns in signoff-08). The path held
8.06 ns of logic against 7.85 ns, and 2.57 ns of it sat in twelve fan-out
buffers on ``drop_word`` and three select terms made from it: the FIFO pick
of ``last_even``, ``last_odd`` and ``before_last_odd``, ``load_low`` and the
place of the last even entry.

Change
------

The compare, select and add step stays in one cycle. ``drop_word`` becomes
six registers (``drop_copy``), each loaded with the same next state from its
own value and kept with ``(* keep *)`` on its process, one for each load
group: the FIFO pop, the window's 96 enables, each of the three picks, and
the place term with the fill that the flags read. With the drop decision off
the path, the FIFO head's select fan-out to 48 bits took its place (eight
buffers ahead of the b1 compare at the tree stage), so each pick also reads
the FIFO word through its own kept copy of the head (``pick_head``).

The synthesized netlist of commit 3b73795 holds all 48 of these flops (12 a
lane), so synthesis did not merge them. The size check reads 89,215 logic
cells (limit 93,000). ``make engine-proof`` proves that the copies equal
their originals (runs/rtl-engine-proof-01), and ``make inside`` checks it in
every bench run.

Placed paths
------------

Worst setup slack into each lane's ``b1_ready`` and ``b2_ready`` at the slow
corner, in the flow's own estimate on placement parasitics, with the flow
SDC (ideal clocks at the resize stage, propagated after the tree). The
script is ``engine_paths.tcl``, run on the databases of each build (kept
outside the repository).

============================  ==========  ==========  ==========  ==========
database                      lane 0      lane 1      lane 2      lane 3
============================  ==========  ==========  ==========  ==========
release 1.0, resize, b1/b2    -0.005 /    +0.136 /    +0.006 /    +0.051 /
                              +0.039      +0.039      -0.107      -0.003
release 1.0, tree, b1/b2      +0.070 /    +0.165 /    +0.100 /    +0.056 /
                              +0.107      +0.080      +0.106      +0.087
drop copies, tree, b1/b2      +0.075 /    +1.004 /    +0.801 /    +0.042 /
                              +0.185      +1.255      +0.759      +0.065
3b73795, resize, b1/b2        +0.165 /    +0.368 /    +0.773 /    +0.259 /
                              +0.260      +0.277      +0.550      +0.052
3b73795, tree, b1/b2          +0.124 /    +0.250 /    +0.579 /    +0.274 /
                              +0.191      +0.270      +0.365      +0.061
============================  ==========  ==========  ==========  ==========

Release 1.0's worst paths start at ``drop_word`` or ``window_valid``. With
the drop copies alone they start at ``fifo_head[1]`` (2.64 ns of buffers to
the first logic gate in lane 3), and at 3b73795 at ``window_valid`` and
``fifo_count``. The mean over the eight endpoints rose from +0.10 to +0.24 ns
at the tree stage, but the worst endpoint moved only from +0.056 to +0.061
ns. Lane 3's b2 path from ``window_valid[0]`` still passes 2.5 ns of fan-out
buffers on ``window_valid`` and ``load_low``, and its capture register's
leaf arrives 0.45 ns before the launch register's (0.15 ns of it returned
by reconvergence).

Release 1.0's tree-stage margin of +0.056 ns ended at -0.239 ns at sign-off,
so this change alone is not expected to close the endpoint. The routed and
signed-off figures of this RTL are in the flow run that follows it.

Next step, built to the tree only
---------------------------------

A scratch copy of the repository gave each drop copy its own kept copy of
``window_valid`` and ``fifo_count`` as well, so that every pick and the place
term read only registers of their own. Synthesis, placement and the tree ran
with the same scripts. It is not on main, and it was not routed.

============================  ==========  ==========  ==========  ==========
database                      lane 0      lane 1      lane 2      lane 3
============================  ==========  ==========  ==========  ==========
copies, resize, b1/b2         +0.783 /    +0.963 /    +0.172 /    +0.407 /
                              +0.715      +0.966      +0.164      +0.512
copies, tree, b1/b2           +0.765 /    +0.933 /    +0.390 /    +0.387 /
                              +0.656      +0.937      +0.382      +0.474
============================  ==========  ==========  ==========  ==========

The worst flag path then starts at the engine's ``state`` and ``a0``, 0.32
ns better at the tree than on 3b73795. Both builds miss the lane 3 clock
gate's enable at the tree stage (-0.604 ns on 3b73795, -1.007 ns here),
through a nor4_2 and a nand4_1 that drive about 100 fF each at up to 1.9 ns
of slew into the gate. The tree stage's timing repair left both cells as
they were, and on release 1.0 the ECO stage's weak-driver buffers met this
kind of path (runs/eco-07).
