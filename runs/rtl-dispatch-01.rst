rtl-dispatch-01: the dispatcher's lane pick moves to the copy cycle
=====================================================================

The sign-off of pass C2 (signoff-04) missed setup by 1.585 ns at the slow
corner, and 390 of its 409 failing endpoints started at the dispatcher's
registered lane clears (``clear_q``) and ended in the lane records, the band
table or the burst registers::

  323  clear_q -> u_dispatch.g_lane[n].u_lane (record_end_q, record_closed_q, record_pad_q)
   24  clear_q -> plane_band
   43  clear_q -> plane_lane, previous_lane, words_left, lane_open, plane_open, ...

In the decision cycle the clears made ``lane_free``, which fed the priority
pick, the multiplexer for the plane's previous lane, ``records_full`` of the
picked lane and then ``go``, which enables every lane's four records. The
worst path ran through an a22oi_1 into 139 fF and a nand3b_1 into 190 fF,
4.9 ns of the 9 ns path. The placement of RTL 8081fc4 read -7.95 ns on the
same path before repair.

Change
------

The pick is now made in the copy cycle (DECODE) from the table and the
clears of that cycle and registered (``chosen_lane``). The decision (DECIDE)
takes it only if it is still free; otherwise the header goes back to DECODE
and is picked again, as it did when no lane was free. The first version
(b24cbe2) checked ``lane_free[chosen_lane]`` in DECIDE. A review of the
change against the specification alone (rows D-1 and D-2) showed that a
header could then take lane 0 by the pick's default when no lane was free in
DECODE and lane 0's reset ended at the DECIDE edge, and that the clears were
still read by ``go``. The pick now carries ``chosen_free``, made in DECODE
from ``lane_free`` and ``lane_clear`` (which is ``clear_q`` one cycle later),
so ``go`` reads no clear at all (99549fc).

The dispatcher pipeline model picks in decode with the same flag, and a held
first burst picks again. Both models pass and all 8 faults are rejected
(``make model``). Two new covers are hit: a pick whose lane went into reset
after decode (16,796 times) and a pick made again after a reset ended
(13,616 times). The bench's ``resets`` run gained the case of review D-1,
which fails on b24cbe2 (``Y2 took lane 0, expected lane 2, which held Y1``)
and passes now.

Placement
---------

Resize stage (placed, ideal clocks, slow corner), from the flow's own path
summary. Pass C2 is RTL 42f9572, pass E is 99549fc, which also holds the
expander and aligner changes of runs/rtl-loops-01.

=====================================  ===============  ===============
group (worst, endpoints)               pass C2          pass E
=====================================  ===============  ===============
failing endpoints                      480              44
dispatcher lane records                -1.381 (324)     met
dispatcher table                       -0.506 (51)      met
lane engine                            -1.691 (20)      -0.967 (9)
aligner                                -0.881 (54)      -0.243 (13)
output ports (ideal clocks)            -2.166 (21)      -2.028 (22)
=====================================  ===============  ===============

The output ports hang on the forwarded clock's latency, which the tree
stage sets. In the unrepaired placement the path from ``clear_q`` into the
records now has +0.30 ns, and the worst path into them starts at
``header_plane`` (the plane's ``plane_full`` flag), -3.37 ns before repair.

Function checks
---------------

``signoff run signoff/goldenrod.toml --only lock,design,bench,coverage,mutants
-j 4`` on the RTL of 99549fc with the bench of 0530873: bench 16 of 16,
coverage 98.5% of lines and 97.1% of branches, mutants 26 of 30 and 15 of
20 in control logic, bench_press_lines_per_s 51,607 and
bench_mixed_press_lines_per_s 54,763, as before the change.

Not checked
-----------

The routed and signed-off timing of the change is in the records of pass E.
