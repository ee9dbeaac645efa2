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
detailed route             22:59        0 violations, 0 antenna nets
ECO stage                  23:19        accepted: 195 cells, 394 nets routed
                                        with 0 violations, 19 minutes
final database, GDS        23:25
sign-off without DRC, LVS  00:05        two ``--only`` runs side by side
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
setup inside the core, flow's view         -0.792 ns after detailed route (lane 3's
                                           clock gate enable), +0.001 ns after the
                                           ECO stage
=========================================  ==============================================

Compared with droute-09, repair_design at global route buffered 701 long
wires against 540 and took 77 minutes against 51, and the core's worst
setup slack at global route is 0.40 ns worse (-1.154 against -0.757 ns).

The ECO stage buffered 40 weak drivers on setup misses and sized the rest::

  eco before: setup WNS (slow) inside the core -0.792 ns
  eco repaired (extraction, changed nets on global routes): setup WNS (slow) inside the core 0.054 ns
  eco after: setup WNS (slow) inside the core 0.001 ns
  eco after: setup WNS (slow) -1.304 ns, TNS -13.746 ns; hold WNS (fast) 0.006 ns, TNS 0.000 ns
  eco: antenna nets 0

The whole-chip figure of -1.304 ns is the output ports' in the two-corner
session, which the sign-off reads as met (runs/ports-01).

Sign-off without DRC and LVS
----------------------------

From the worktree of ea7b287, on this build, in two runs side by side::

  signoff run signoff/goldenrod.toml -j 8 --only lock,design,parasitics,slack,clocks,electrical,crossings --out build/signoff/timing
  PASS  crossings    17 of 17
  PASS  electrical   37 of 37
  PASS  parasitics   3 of 3
  PASS  slack        81 of 81
  PASS  clocks       47 of 47
  figures: period_ns=8.47 setup_slack_ns=0.000897 hold_slack_ns=0.006085

  signoff run signoff/goldenrod.toml -j 7 --only lock,design,bench,gatesim,size,equiv,rtl,structure,frozen,placement,macros,grid,routing,antenna,power,ir,corners,sdc,constrained,exceptions,rebuilt,levels,goals,faults --out build/signoff/rest
  PASS  lock 2/2, design 14/14, placement 3/3, size 2/2, structure 7/7,
        bench 17/17, equiv 6/6, antenna 1/1, grid 11/11, macros 15/15,
        power 5/5, corners 18/18, gatesim 24/24, ir 2/2, exceptions 3/3,
        constrained 33/33, sdc 44/44, routing 5/5, rtl 6/6, goals 4/4
  N/A   frozen, rebuilt, levels, faults
  figures: ... power_mw=179.54 ...

Every check that ran passes. The drop is 0.68% on VDD (8.19 mV) and 0.54%
on VSS (6.46 mV), and the dense-halftone workload takes 179.5 mW (178.3 mW
on droute-09). Coverage and mutants were not in these runs; they are the
RTL's (runs/rtl-fill-04).

=========================  ==========================  ============================
sign-off figure            droute-09 (RTL of e206be0)  droute-10 (frozen RTL)
=========================  ==========================  ============================
setup, slow corner         -0.621 ns                   +0.001 ns (``u_merge``
                                                       send_number[9], func, mbist
                                                       and tap)
setup, typical / fast      +2.017 / +2.635 ns          +1.976 / +2.608 ns
hold, worst corner         -0.646 ns (scan input of    +0.006 ns (fast, boundary
                           ``u_out.out_valid``)        register cells[44])
hold, slow / typical       -0.646 / -0.421 ns          +0.131 / +0.093 ns
clocks                     43 of 47                    47 of 47
electrical                 25 of 37                    37 of 37
crossings                  14 of 17                    17 of 17
=========================  ==========================  ============================

The slow corner's setup margin is under a picosecond. It passes, and a
later change to this database has no room.

What is open
------------

DRC and LVS were not run on this layout, nor the netlist checks (xprop,
MBIST and scan shift on the final netlist), ``check-routed``, the hand-off,
the MBIST drop variant and ``signoff run --release``. This is not a
closing run. The picture runs/droute-10.png is this build's final database
with its wires (``flow/scripts/picture.tcl``, ``FLOW_PICTURE_WIRES=1``,
3.8 um a pixel).
