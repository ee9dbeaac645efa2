eco-05: the ECO stage on the chip (pass C2)
===========================================

The ECO stage of eco-04 (route stage's SPEF read, no extraction before the
route) on droute-06's database, 8 threads, 23 minutes. It is the first ECO
on the chip whose route converged::

  eco before: setup WNS (slow) -1.603 ns, TNS -472.395 ns; hold WNS (fast) -0.030 ns, TNS -0.039 ns
  eco before: slew violations 58, capacitance 44
  eco: no larger cell for _176658_ (sg13g2_nand3b_1)
  eco: 180 new or resized cells
  eco: wires of 0 touched nets destroyed, 451 nets to route
  eco: router violations 0
  eco: unrouted nets 0 before, 0 after
  eco after: setup WNS (slow) -1.585 ns, TNS -452.219 ns; hold WNS (fast) 0.027 ns, TNS 0.000 ns
  eco after: slew violations 43, capacitance 43
  eco: antenna nets 0

=====================================  ==========  ==========
figure (extracted, flow's session)     droute-06   eco-05
=====================================  ==========  ==========
setup WNS / TNS, slow (ns)             -1.603 / -472.4   -1.585 / -452.2
hold WNS, fast (ns)                    -0.030      +0.027
slew / capacitance violations          58 / 44     43 / 43
router violations / antenna nets       0 / 0       0 / 0
=====================================  ==========  ==========

The stage fixed hold and some slew, which is what sizing and delay cells
can do. The setup miss is the dispatcher's weak gates of droute-06, which
the kit has in no larger size, so the stage could not move it. The result
passed the stage's comparison and went on as eco.odb to the final
database. The kit's DRC deck was not run on this layout.
