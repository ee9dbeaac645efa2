droute-10: release 1.2's layout of the frozen RTL
=================================================

The flow built the frozen release 1.2 RTL (commit d0588a6, the descriptor
released before its fill words) with the flow of commit ea7b287, in a
worktree of that commit, with ``make final`` on cores 0 to 14 (the flow's
own thread counts: 4, and 12 for detailed routing and the ECO stage). Two
flow changes since droute-09 take part: the lockup latch ahead of the
output registers' scan inputs (commit 68066a4) and the ECO stage's setup
judgement without the output registers (commit e214659, runs/eco-09).

The first start, at commit 68066a4, stopped in the tree stage. The
40-register branch of lane 3's cloned clock gate started 1.6 ns ahead of
the latest branch, and four rounds of balance buffers left it at
3.413 ns against 3.752 ns, outside the stage's 0.3 ns check. Commit
ea7b287 allows eight rounds, and the run went on from the tree stage,
where the branch came to 3.861 ns after legalizing.

=========================  ===========  =========================================
step                       ended        note
=========================  ===========  =========================================
synthesis                  19:34        started 19:30
placement, resize          19:47        scan: 8 chains of 1,483 to 1,488 flops
                                        (0.34%), 11 lockup latches
tree, shift hold           20:24        second start at 20:10
global route               22:37        2 h 12 min: repair_design to 4,637 s,
                                        setup to 5,300 s, hold to 7,694 s
=========================  ===========  =========================================

Figures
-------

=========================================  ==============================================
figure                                     droute-10
=========================================  ==============================================
size check                                 91,980 logic cells (91,658 on droute-09),
                                           12,180 registers (``signoff run --only
                                           lock,size`` on this build)
setup, slow, after resize                  -0.485 ns (lane 1's decoder, state to
                                           stage_status), 97 endpoints
shift hold after the shift-hold stage      +0.157 ns (slow), +0.050 ns (fast)
global route                               0 overflow; Metal2 43.7%, Metal3 37.1%;
                                           9,689,227 um
repair at global route                     1,208 buffers on 737 nets (701 long
                                           wires), 464 buffers and 820 cells sized
                                           by setup repair, 5 hold buffers
setup inside the core, flow's view         -1.154 ns at global route (lane 0's
                                           decoder, stage_status)
hold, fast, flow's view                    +0.035 ns at global route
=========================================  ==============================================

Compared with droute-09, repair_design at global route buffered 701 long
wires against 540 and took 77 minutes against 51, and the core's worst
setup slack at global route is 0.40 ns worse (-1.154 against -0.757 ns).

What is open
------------

Detailed routing started at 22:37 and was still running when this record
was written. The ECO stage, the final database, the GDS and every sign-off
check on this layout have not been run. The layout picture in the README is
still release 1.1's.
