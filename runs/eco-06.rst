eco-06: the ECO stage on pass F's routed database
==================================================

``eco.tcl`` on droute-07 (pass F, RTL 99549fc), on 12 threads, in 28
minutes, followed by the final stage and the GDS with seal ring and fill
(5 minutes). The stage's own lines::

  eco repaired (extraction, changed nets on global routes): setup WNS (slow) -1.838 ns, TNS -28.946 ns; hold WNS (fast) -0.247 ns, TNS -4.946 ns
  eco: 180 new or resized cells
  eco: wires of 0 touched nets destroyed, 420 nets to route
  eco: router violations 0
  eco after: setup WNS (slow) -1.962 ns, TNS -33.139 ns; hold WNS (fast) -0.129 ns, TNS -2.781 ns
  eco after: slew violations 45, capacitance 41
  eco: antenna nets 0

==========================================  ===============  ===============
figure (flow's extraction, two corners)     droute-07        after the ECO
==========================================  ===============  ===============
setup, slow                                 -2.447 ns        -1.962 ns
setup TNS, slow                             -82.8 ns         -33.1 ns
hold, fast                                  -0.122 ns        -0.129 ns
router violations, antenna nets             0, 1 pin         0, 0
==========================================  ===============  ===============

The ECO took the setup miss down by 0.49 ns and its total by 60%, and the
new wires route clean. Fast-corner hold reads 7 ps worse in this two-corner
session, which the stage leaves out of its comparison (it reads up to
0.3 ns worse than sign-off on the output registers, eco-05).

Not checked
-----------

The sign-off timing of this final database was started at the end of the
session and is not recorded. DRC and LVS of its GDS, power, drop and the
netlist checks were not run.
