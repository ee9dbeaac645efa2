droute-11: SRAM diodes on the frozen RTL
========================================

The antenna rule was broken in the GDS of release 1.2 on two BIST address
nets into raster SRAMs, which ``check_antennas`` does not see because the
SRAM abstracts carry no metal from inside the macro (A_BIST_ADDR[7] of lane
3 at 274 on Metal4 and of lane 1 at 228 on Metal2, against 200). The flow
now puts an sg13g2_antennanp beside every SRAM input and at every gate that
an SRAM output drives (``flow/scripts/macro_diodes.tcl``). This run built
the frozen RTL (d0588a6) from an empty build with ``make final`` on cores
0 to 11, with the flow's own thread counts. Synthesis to the shift-hold
stage gave release 1.2's figures again: -0.485 ns after the resize stage
and shift hold of +0.157 and +0.050 ns.

First start: diodes ahead of the repair
---------------------------------------

At commit e4c4965 the diodes went in before the first global route. The
route itself was clean (0 overflow, 9,765,964 um against 9,689,227), and
3,816 input diodes and 672 at the gates behind the outputs moved no cell
more than 65.5 um. The repair on the global routes then missed by far::

  after repair_design: setup WNS (slow) -5.571 ns
  final |  0 |  875 |  507 | 0 | 336 | +0.3% | -4.807 | ... | u_core.g_lane\[3\].u_lane.u_raster_ram.u_macro/A_DIN[10]
  setup WNS (slow): -4.812 ns, TNS -57.953 ns
  hold WNS (fast): -0.543 ns, TNS -4.712 ns

The worst path ends at lane 3's raster SRAM. Its data comes from the
expander's registers in the channel east of the inner stack, while the
SRAM's pins face west::

  2    0.998    0.074    0.148    4.879 ^ wire41449/X (sg13g2_buf_16)
               9.191    3.632    8.511 ^ u_core.g_lane[3].u_lane.u_raster_ram.u_macro/A_DIN[10]

The diode, legalized 41 um west of the pin, took the net over the 600 um
wire limit. repair_design put its buffer on the straight line between the
driver and the pin, across the SRAM, and the legalizer moved it to the
channel side (x = 2617 um, with the SRAM from 2463 to 2600 um). The buffer
then drove the whole global route round the inner stack, about 1 pF. The
fast corner's hold misses were at lane 1's raster SRAM (B_BIST_ADDR[2],
with a library hold time of 1.011 ns), and the stage's hold repair left
them. The run was stopped in detailed routing.

Commit 6f163dd puts the diodes in after the repair and its incremental
route, and before the guides are written, with another incremental route
of the changed nets. The repair then sees release 1.2's netlist.

Second start
------------

From commit 6f163dd the stage's repair ran on release 1.2's netlist, with
the first global route again at 0 overflow and 9,689,227 um, and -1.810 ns
of setup after repair_design. The diodes then went in, the same 3,816 and 672, with
no cell moved more than 60.3 um. Its own estimate still missed hold at
lane 1's raster SRAM::

  setup WNS (slow): -1.268 ns, TNS -46.787 ns
  hold WNS (fast): -0.588 ns, TNS -6.594 ns

  13    0.459    0.034    0.072    1.351 ^ clkbuf_3_7_0_clock_ungated_net39652_regs/X (sg13g2_buf_16)
                 0.965    0.383    1.734 ^ u_core.g_lane[1].u_lane.u_raster_ram.u_macro/B_BIST_CLK
                          0.926    2.604   library hold time

That leaf net clocks the B ports of lanes 1, 2 and 3 from the inner
stack's west side, and lane 1's pins face the channel from its east edge.
With the diodes beside every one of those pins it routed 2,719 um, and the
extraction after detailed routing (0 violations) kept the slow edges:

=================================  =====================
SRAM clock pins                    slew, slow, extracted
=================================  =====================
lane 1 raster, B port              0.960 ns
lane 1 raster, A port              0.415 ns
lane 2 raster, B port              0.373 ns
lane 3 raster, B port              0.263 ns
the other nine SRAMs               0.110 to 0.163 ns
=================================  =====================

The route stage read -0.323 ns of hold at the fast corner, again at lane
1's B port. The ECO stage then ran twice. Its first start, with the
stage of commit 6f163dd, was stopped while it routed, since that stage
cannot mend a clock edge. Commit 7bb980b adds ``eco_macro_clock_buffers``, which puts a
buf_16 beside each SRAM clock port over 0.2 ns of slew, driving its pins
and the diodes within 60 um of them::

  eco: SRAM clock, eco_buf_53 on clknet_2_3_1_u_core.g_lane\[1\].u_clock_gate.gated_clk drives 2 pins of u_core.g_lane[1].u_lane.u_raster_ram.u_macro and 2 diodes
  eco: SRAM clock, eco_buf_54 on clknet_3_7_0_clock_ungated_net39652_regs drives 2 pins of u_core.g_lane[1].u_lane.u_raster_ram.u_macro and 2 diodes
  eco: SRAM clock, eco_buf_55 on clknet_3_7_0_clock_ungated_net39652_regs drives 2 pins of u_core.g_lane[2].u_lane.u_raster_ram.u_macro and 0 diodes
  eco: SRAM clock, eco_buf_56 on clknet_3_7_0_clock_ungated_net39652_regs drives 2 pins of u_core.g_lane[3].u_lane.u_raster_ram.u_macro and 2 diodes
  eco before: setup WNS (slow) inside the core -0.883 ns
  eco after: setup WNS (slow) inside the core 0.030 ns
  eco after: setup WNS (slow) -1.325 ns, TNS -14.172 ns; hold WNS (fast) 0.010 ns, TNS 0.000 ns
  eco: antenna nets 0

The stage changed 231 cells (52 clock sink buffers, 49 weak drivers, 4
slew buffers at lane 3's A_BIST_DIN, and the sizing), routed 450 nets with
0 violations and took 17 minutes. The whole-chip figure is the output
ports' in the two-corner session, as on droute-10. Lane 2's diodes stay on
the long net, 70 um from their pins.

======================================  ==========================  ==========================
figure                                  droute-10                   droute-11
======================================  ==========================  ==========================
diodes at SRAM pins                     none                        3,816 inputs, 672 loads
global route                            0 overflow, 9,689,227 um    the same before the diodes
setup inside the core after the ECO     +0.001 ns                   +0.030 ns
hold, fast, after the ECO               +0.006 ns                   +0.010 ns
cells changed by the ECO                195                         231
======================================  ==========================  ==========================

The picture runs/droute-11.png is the final database with its wires
(``flow/scripts/picture.tcl``, ``FLOW_PICTURE_WIRES=1``, 3.8 um a pixel).
The closing run on this build is runs/signoff-12.
