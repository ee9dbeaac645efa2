Goldenrod-MMR integration notes
===============================

Goldenrod-MMR is a flat chip of 3,242.6 um square in IHP SG13G2 with 75 pads
in a ring of the kit's I/O cells. Bands arrive on a 16-bit link on the west
side, decoded raster lines leave on a 16-bit output port on the east side with
its tags on the north side, and the register port, the TAP, the clock, the
resets and the test pins are on the south side. This page gives what the chip
integration, package, board and test teams need. The pins and registers
themselves are defined in the interface document, and the design in the
specification.

The figures below come from the closing run of commit 7bb980b
(runs/signoff-12): the final database of the frozen RTL (d0588a6) with
diodes at the SRAM pins, its sign-off, the MBIST drop variant, the netlist
simulations on its final netlist and the hand-off built from it. Older runs are named where a
figure comes from one.

Pads
----

Every pad has a 70 x 70 um bond pad on TopMetal2, centred 105 um in from the
die edge. Core supply pads (VDD, VSS) feed the 1.2 V core ring. I/O supply
pads (IOVDD, IOVSS) feed the pad ring, which is continuous around the die, so
the south side takes its I/O supply from the other sides.

=====  ======  ===  ===  =====  =====  =====
side   signal  VDD  VSS  IOVDD  IOVSS  total
=====  ======  ===  ===  =====  =====  =====
west   19      1    1    1      1      23
north  6       2    2    1      1      12
east   17      1    1    2      2      23
south  13      2    2    0      0      17
=====  ======  ===  ===  =====  =====  =====

That is 55 signal pads, 6 VDD, 6 VSS, 4 IOVDD and 4 IOVSS. The pad list
(``doc/padlist.csv``, and ``padlist.csv`` in the hand-off) gives every pad
with its port or supply, its cell, side, order along the side, bond pad
centre and supply domain. It is written from the final database by ``make
handoff``, which also checks it against the pin table of the interface
document and against the table above.

The pads follow each other along the sides as below. West and east are
counted from south to north, north and south from west to east.

=====  =====  ==========================================================================
side   pitch  pads in order
=====  =====  ==========================================================================
west   111    ``rx_data[0]`` to ``rx_data[7]``, VDD, VSS, ``rx_clk``, ``rx_valid``,
       um     ``rx_stall``, IOVDD, IOVSS, ``rx_data[8]`` to ``rx_data[15]``
north  176    VDD, VSS, ``out_valid``, ``out_header``, ``out_plane[0]``, ``out_plane[1]``,
       um     IOVDD, IOVSS, ``out_band_last``, ``out_stall``, VDD, VSS
east   111    ``out_data[0]`` to ``out_data[7]``, VDD, VSS, IOVDD, IOVSS, ``out_clk``,
       um     IOVDD, IOVSS, ``out_data[8]`` to ``out_data[15]``
south  149    ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, VDD, VSS, ``tck``,
       um     ``tms``, ``core_clk``, VDD, VSS, ``tdi``, ``tdo``, ``trst_n``, ``rst_n``,
              ``test_mode``, ``scan_en``
=====  =====  ==========================================================================

The input pads are ``sg13g2_IOPadIn``. The link data pads are bidirectional
``sg13g2_IOPadInOut16mA``, because ``rx_data[15:8]`` carry the scan outputs
and every link pad drives under EXTEST. ``rx_stall`` and ``out_clk`` use
``sg13g2_IOPadOut30mA``, ``tdo`` the tri-state ``sg13g2_IOPadTriOut16mA``,
and the other outputs ``sg13g2_IOPadOut16mA``.

Northeast corner
~~~~~~~~~~~~~~~~

The northeast square of the core, 506.4 um on a side (one fifth of the core),
is kept free for the family's process monitor and its ESD clamp, where the
package and the boards expect them. It runs from (2,380.8, 2,377.7) um to the
core's corner, as the floorplan log reports it. It is a placement blockage
and a routing blockage for Metal1 to Metal5, and only the TopMetal1 and
TopMetal2 power straps cross it. No north pad stands beside it: the north
pads end at a bond pad centre of x = 2,331 um, and that stretch of the north
edge stays free. On the east side ``out_data[12]`` to ``out_data[15]`` stand
beside the square.

Clocks
------

=============  ========  =========================================================
clock          period    source
=============  ========  =========================================================
``core_clk``   8.47 ns   south pad, from the board (118 MHz)
``rx_clk``     10 ns     west pad, forwarded by the sender with the link data
                         (100 MHz), asynchronous to ``core_clk``
``tck``        100 ns    south pad, from the board or the tester (10 MHz),
                         asynchronous
``out_clk``    16.94 ns  east pad, made inside from ``core_clk`` and forwarded with
                         the output data (59 MHz)
=============  ========  =========================================================

``core_clk`` must run whenever the chip works, including MBIST, and
``rx_clk`` must run during a reset (see below). Outside a reset the sender
may stop ``rx_clk`` low between any two of its cycles, for any time. A link
word enters the FIFO on the rx_clk edge after the one that samples it, so
the last word before a stop waits there until the clock runs again. In scan
shift the tester drives ``core_clk`` and ``rx_clk`` in phase at 40 ns and
holds ``tck`` still.

Resets
------

Every reset is asserted asynchronously and released through a synchronizer
in each clock domain that it clears.

==============  ===========================================  ==================================
reset           minimum                                      clears
==============  ===========================================  ==================================
``rst_n`` low   100 ns, with ``core_clk`` and ``rx_clk``     everything except the TAP
                running
``trst_n`` low  100 ns                                       the TAP and the boundary
                                                             register's update stage
link reset      16 ``core_clk`` cycles, made by the chip     link, dispatcher, lanes, merger
                after an SPI write of ``RESET`` bit 0
lane reset      16 ``core_clk`` cycles, made by the chip     one lane with its queue
                after an SPI write of ``RESET`` bit n+1
==============  ===========================================  ==================================

At power-up the board holds ``trst_n`` and ``rst_n`` low until the supplies
and ``core_clk`` and ``rx_clk`` are stable, then for at least 100 ns more, and
releases them. After
``rst_n``, a link reset or MBIST, ``rx_stall`` stays high until software sets
``CTRL.LINK_EN``. The sender must have dropped its open bands by then, because
the first word that the chip accepts is the high half of a first-burst header.
A write to ``RESET`` takes effect within 4 ``core_clk`` cycles after the 24th
rising edge of ``spi_sck`` in its frame, and the cleared logic accepts work
from the second ``core_clk`` edge after the 16-cycle pulse.

Board timing
------------

The constraints give every interface its board budget. The inputs are timed
with a 0.3 ns edge at the pin, and the outputs that drive in function with a
10 pF board load. ``rx_data`` and ``tdo`` drive only into test equipment
(scan shift, EXTEST, the TAP's Shift states) and are timed with 5 pF.

==================  =================  ===============================================================
pins                reference          budget at the chip's pins
==================  =================  ===============================================================
``rx_valid``,       ``rx_clk`` rising  valid from 4.5 ns after the edge until the next edge (input
``rx_data``                            delay 4.5 ns, hold 0 ns)
``rx_stall``        ``rx_clk`` rising  leaves a register and must reach the sender 3.0 ns before its
                                       next ``rx_clk`` edge; the sender stops within 8 cycles
``out_data``,       ``out_clk``        output delay 7.6 ns, hold 0 ns, 10 pF; the data change
``out_valid``,      rising             4.24 ns after each ``out_clk`` rising edge, so the receiver
``out_header``,                        has about 12.7 ns of setup
``out_plane``,
``out_band_last``
``out_stall``       asynchronous       two-flop synchronizer; at most 4 more words after it rises,
                                       sending resumes within 6 ``out_clk`` cycles after it falls
``spi_sck``,        asynchronous       sampled by ``core_clk``; SCK at most 10 MHz with every phase
``spi_cs_n``,                          at least 50 ns; ``spi_cs_n`` falls 100 ns before the first
``spi_mosi``                           rising edge and stays high 100 ns between frames
``spi_miso``        ``spi_sck``        valid 4 ``core_clk`` cycles after the falling edge of SCK
                    falling
``tms``, ``tdi``    ``tck`` rising     input delay 50 ns (half the period), hold 0 ns
``tdo``             ``tck`` falling    output delay 50 ns (half the period), 5 pF
``rst_n``,          asynchronous       no timing to any clock
``trst_n``
``test_mode``,      static             held for the whole of a mode
``scan_en``
==================  =================  ===============================================================

The link budget counts from ``rx_clk`` at the chip's pins, so the sender's
clock-to-output and the board's skew between ``rx_clk`` and its data must
fit in 4.5 ns together. On the output side the 7.6 ns budget leaves the
chip 5.1 ns for the skew between the data and ``out_clk``, and 4.2 ns for
hold, so the board needs no close matching of the output traces.
``out_clk`` comes from a register on the falling edge of ``core_clk``.

``rx_stall`` meets its budget at every corner in the function modes, so
the sender sees it at least 3.0 ns before its edge (runs/signoff-12). In
the tap mode the tester samples ``rx_stall`` and ``spi_miso`` on TCK, like
the other EXTEST outputs.

Power and IR drop
-----------------

The static drop is held to 2% per rail at 1.25 times the peak workload,
which is 1.6% at the peak itself. The figures come from the sign-off
command's power and IR checks.

======================================  ==========  ==========  ==========  ====================
workload                                power       drop VDD    drop VSS    run
======================================  ==========  ==========  ==========  ====================
dense halftone on all lanes, output     179.7 mW    0.68%       0.54%       runs/signoff-12
streaming (the peak)                                (8.16 mV)   (6.43 mV)
MBIST, all 13 SRAMs every cycle         124.2 mW    0.63%       0.48%       runs/signoff-12
                                                    (7.53 mV)   (5.80 mV)
======================================  ==========  ==========  ==========  ====================

The chip is flat, so the whole 1.6% is its own. A package or board that
adds drop ahead of the pads must take its share from the margin between
0.68% and 1.6%.

Scan test
---------

The scan test shifts eight chains through the link pads. Chain n enters on
``rx_data[n]`` and leaves on ``rx_data[n+8]``.

1. Hold ``trst_n`` low, so that the TAP stays out of EXTEST, which would drive
   the scan inputs too. Hold ``rst_n`` high and ``tck`` still.
2. Set ``test_mode`` and ``scan_en`` to 1. In test mode every reset
   synchronizer passes ``rst_n`` through, the SPI resets and the MBIST hold
   are blocked, and the output registers shift on ``core_clk``.
3. Drive ``core_clk`` and ``rx_clk`` in phase at 40 ns (25 MHz), change the
   scan inputs after each rising edge and strobe the scan outputs just before
   the next one. Every scan pin has half the period (20 ns) in the shift
   constraints.

The chains come from the flow's chain list (``scan_chains.txt`` in the
hand-off). Every chain starts on an rx_clk flop and passes into core_clk
through a lockup latch. A chain that holds output registers ends in them
and reaches them through a second lockup latch, because they take
core_clk_div2 in the function modes. ``make scan-sim`` on the final netlist
of the closing run measured (runs/signoff-12):

=====  ============  ==========  =============  ===========  ============
chain  scan in       flops       lockup latch   falling      shift delay
=====  ============  ==========  =============  ===========  ============
0      rx_data[0]    1,488       2              0            1,488
1      rx_data[1]    1,488       1              0            1,488
2      rx_data[2]    1,486       1              0            1,486
3      rx_data[3]    1,487       1              0            1,487
4      rx_data[4]    1,488       2              0            1,488
5      rx_data[5]    1,488       2              1            1,487
6      rx_data[6]    1,487       1              0            1,487
7      rx_data[7]    1,483       1              0            1,483
=====  ============  ==========  =============  ===========  ============

Chain 5 holds the falling-edge register that makes ``out_clk``, so it shifts
in one cycle less than its length. The simulation shifts 1,680 cycles of
0011 0101 followed by a random tail into every chain, drives the scan inputs
10 ns after each rising edge and finds every chain's pattern at exactly its
expected delay. No capture patterns (ATPG) have been made.

Hold in shift is met at every corner in the sign-off timing of the shift
mode (runs/signoff-12), with the scan inputs changed at any time
after the rising edge within their budget.

MBIST
-----

March C- runs on all 13 SRAMs at once, on ``core_clk`` at 118 MHz, and is
started and read through the TAP. The IDCODE is 0x16D4D001, and the
instruction register is 4 bits long.

1. Release ``trst_n`` (or clock five TCK cycles with ``tms`` high), with
   ``rst_n`` released and ``core_clk`` running.
2. Load the instruction MBIST_CTRL (0011), shift a 1 into its data register
   and pass Update-DR. This starts the run. The chip raises ``rx_stall``,
   finishes the output line that it is sending and then holds ``out_valid``
   low.
3. Load MBIST_STATUS (0100) and read its 134 bits through Capture-DR and
   Shift-DR, least significant bit first, until bit 0 (``done``) is 1. A run
   takes about 5,200 ``core_clk`` cycles, 44 us at 118 MHz.
4. Read the result from the same 134 bits: bits 14:2 are the fail flags of
   macros 0 to 12, and bits 23:15, 32:24 and so on up to 131:123 the first
   failing address of each macro from macro 0.
5. Restart the data path with a link reset (``RESET`` bit 0 over SPI) or
   ``rst_n``. Until then it stays held with ``rx_stall`` high and ``STATUS``
   bit 2 set, because the SRAM contents are lost.

=======  ==================================  ==========
macro    SRAM                                words
=======  ==================================  ==========
0        link queue                          512
1 to 8   changing elements, lane 0 A, lane   512
         0 B, lane 1 A and so on
9 to 12  raster lines of lanes 0 to 3        256
=======  ==================================  ==========

A 256-word macro's first failing address has a 0 in bit 8. ``make
mbist-sim`` on the closing run's final netlist read ``done`` after 5,195
``core_clk`` cycles with every macro passing, and with macro 5 stuck at 1 in
bit 37 of address 347 it reported macro 5 alone, at address 347.

Hand-off
--------

``make handoff`` takes the final database as it stands in the flow's build
folder and writes the views into ``build/handoff``. It does not rebuild the
database. Its ``MANIFEST`` names the source folder and gives a checksum of
every file.

==============================  ===============================================================
file                            contents
==============================  ===============================================================
``goldenrod_mmr.gds``           layout with seal ring and fill, the one that DRC and LVS judge
``goldenrod_mmr.v``             final netlist, the one that equivalence and the netlist
                                simulations judge
``goldenrod_mmr_pg.v``          the same netlist with supply pins
``goldenrod_mmr.lef``           abstract of the chip: die, bond pad pins, obstructions
``lib/*.lib``                   timing model at the slow, typical and fast corners
``lib/*_ports.rpt``             worst path at every port, at each corner
``spef/*.spef``                 extracted wires at the nominal, slow and fast corners
``sdc/*.sdc``                   constraints of the func, shift, mbist and tap modes
``padlist.csv``                 pad list, with ``padcheck.log``
``scan_chains.txt``             the flow's chain list
``test/``                       scan and MBIST simulation results on the final netlist
==============================  ===============================================================

The abstract is written by OpenROAD (``write_abstract_lef``) and read back
against the database, which must give the same size and the same pins. Its
obstructions are the merged shapes on each layer.

Each mode's SDC is read on the final database and written back by OpenSTA
as one file without sources, loops or variables. The reasons for the
exceptions stay in the mode's own files in ``flow/constraints``.

Timing model
~~~~~~~~~~~~

The Liberty models are written by OpenSTA (``write_timing_model``) from the
func mode. Each corner's model comes from an OpenROAD session with that
corner's Liberty, its SPEF and the func constraints and nothing else loaded,
because a session with several corners gives the fast model the slow
corner's delays. The slow corner takes the SPEF at 1.12 times the nominal
capacitance, the typical corner the nominal SPEF and the fast corner 0.88
times. The SRAMs are characterized at -55 C for the fast corner, where the
cells and pads are at -40 C. The func constraints give the inputs a 0.3 ns
edge and no driving cell, so no board driver is counted into the arcs. The
models carry these arcs at every corner:

=====================================  ===================  ==============================================
pins                                   arcs                 related pin and edge
=====================================  ===================  ==============================================
``rx_data``, ``rx_valid``              setup and hold       ``rx_clk`` rising, and ``tck`` rising for the
                                                            boundary register's capture
``rx_stall``                           clock to output      ``rx_clk`` rising, ``tck`` rising (EXTEST)
``out_data``, ``out_valid``,           clock to output      ``core_clk`` rising, ``tck`` rising (EXTEST)
``out_header``, ``out_plane``,
``out_band_last``
``out_clk``                            clock to output      ``core_clk`` falling, ``tck`` rising (EXTEST)
``spi_miso``                           clock to output      ``core_clk`` rising, ``tck`` rising (EXTEST)
``out_stall``, ``spi_sck``,            setup                ``core_clk`` rising, ``tck`` rising
``spi_cs_n``, ``spi_mosi``
``rst_n``                              setup                ``core_clk``, ``rx_clk`` and ``tck`` rising
``tms``, ``tdi``                       setup and hold       ``tck`` rising
``trst_n``                             setup                ``tck`` rising and falling
``tdo``                                clock to output      ``tck`` falling
``core_clk``, ``rx_clk``, ``tck``      clock tree latency   minimum and maximum
``test_mode``, ``scan_en``             none                 held by case analysis in every mode
=====================================  ===================  ==============================================

The model writer sets the port budgets, the board loads and the 5% derate
aside, so the arcs are not derated, and each clock-to-output arc is a table
over the pad's load (1 to 15 pF, 2 to 30 pF for ``out_clk``). A
clock-to-output arc holds the latest arrival of its corner only, so hold at
an output must be judged with the fast model. The model writer applies no
path exception to these arcs, so the ``tck`` arcs of the function outputs
(the EXTEST paths, false in func) stay in the model.

The output registers run on ``core_clk_div2`` and take every second rising
edge of ``core_clk``. Their arcs count from that edge, and the level above
must time them as a two-cycle path or against ``out_clk``. For example, at
the slow corner with 10 pF, ``out_data[3]`` changes 8.90 ns after its
``core_clk`` rising edge, and ``out_clk`` rises 8.62 ns after the falling
edge half a period earlier, so the data change 4.51 ns after ``out_clk``
rises (4.30 ns typical, 4.22 ns fast).

Two steps in ``flow/scripts/handoff_timing_model.tcl`` get these arcs past
the model writer's limits. The writer takes only pure inputs and outputs and
skips inout ports, so the model's session turns the ``rx_data`` pins into
inputs before the timing graph is built. The database is never written, and
the pins stay ``inout`` in the model. The writer also ties every arc to the
launching clock's own pins, and ``core_clk_div2`` is defined on an internal
buffer. The script therefore writes a second model in the same session, with
the divided clock also named on the ``core_clk`` port and stopped there, and
with ``out_clk`` as a plain output of its falling edge register. The output
port's pins are taken from that model.

Some arcs cannot be shown:

- ``rx_data`` as outputs. They drive under EXTEST from ``tck`` registers,
  and ``rx_data[15:8]`` drive as scan outputs in shift. A pin is either an
  input or an output to the model writer, and the link budget is the input.
- ``out_clk`` to the output port. No register of the output port is
  clocked from ``out_clk``, so the writer finds no path between the two,
  and the relation follows from the two ``core_clk`` arcs as in the example
  above.

``lib/*_ports.rpt`` gives the worst path at every port in the func mode,
``rx_data`` in both directions included. It is written in a session of its
own, with the pins as they are on the chip.

Open items
----------

The closing run of commit 7bb980b (runs/signoff-12) passes every check of
the sign-off command, DRC and LVS included, and the xprop, scan and MBIST
netlist simulations and the strict antenna check pass on its final layout.
The hand-off views of this document are that layout's. The release
sign-off (``signoff run --release``) was not run on it, and passed on
release 1.2's build (runs/release-02). These items are open.

===========================  ====================================================================
item                         figure
===========================  ====================================================================
line timing, long jumps      lines that end in 24 jumps of 64 pixels leave their headers 264
                             cycles apart, 2 over changes plus 16, since the output port and
                             the merger's turnaround pace them (``make fill-sweep``,
                             ``signoff/pending``)
line timing against the      lines with passes, long runs or VR3 chains over a dense reference
requirement                  line take more than changes plus 16 cycles, by up to 1,025
                             (``signoff/pending``)
three lanes                  37,722 lines/s at worst against 43,000 (``signoff/pending``)
setup and hold margins       met with +0.030 ns at the slow corner and +0.010 ns at the fast
                             corner
Liberty models               no arc from ``out_clk`` to the output port. The ports reports
                             give those paths
===========================  ====================================================================
