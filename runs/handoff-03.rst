handoff-03: Liberty arcs for the link and output port pins
==========================================================

Release 1.0's Liberty models had no arcs on ``rx_data`` and only EXTEST
arcs (from ``tck``) on the output port. We traced both to OpenSTA's
``write_timing_model``. It builds input arcs only for ports whose netlist
direction is input and output arcs only for outputs, so the inout
``rx_data`` were skipped whatever the case analysis or the func SDC set on
their output enable. It also attaches a clock-to-output arc to the pins of
the launching clock, and ``core_clk_div2`` is defined on
``u_core.u_divider.u_buf/X``, which is no port of the model. ``out_clk``
carries its own generated clock, so it got arcs from itself.

The fix is in ``flow/scripts/handoff_timing_model.tcl``. The model's session
sets the ``rx_data`` BTerms to INPUT right after ``read_db``, which gives
them setup and hold against ``rx_clk`` (and ``tck`` for the boundary
register) while the written pins stay ``inout``. A first try switched them
after the slack reports, on a built timing graph, and the session stopped
with signal 11 in ``DmpCeffDelayCalc::gateDelay``. After the function model the
script deletes ``out_clk`` and ``core_clk_div2``, recreates the divided
clock on both the buffer and the ``core_clk`` port, stops the port copy
with ``set_sense -stop_propagation``, writes a second model and copies the
output port's pin groups from it. The ports report now runs in a session of
its own, so the make rule runs two OpenROAD sessions per corner, each with
one corner loaded. ``flow/handoff.mk`` already used one session per corner
before this change, and ``handoff_sdc.tcl`` needed no change.

Commands
--------

The database, GDS, netlists and chain list of the closing run and the
release's three SPEF files were copied into ``/var/cache/goldenrod/h4``.
``make -n`` wanted to re-extract the SPEF, because the source record depends
on a forced target, so the copied SPEF files were touched and the record
was named old::

  H=/var/cache/goldenrod/h4; V="FLOW_BUILD=$H/flow HANDOFF_DIR=$H/handoff"
  make $V $H/handoff/source.txt
  make -t $V $H/handoff/spef/goldenrod_mmr_{nominal,slow,fast}.spef
  make -n -o $H/handoff/source.txt $V $H/handoff/lib/goldenrod_mmr_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib
  make -j3 -o $H/handoff/source.txt $V $H/handoff/lib/goldenrod_mmr_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib

The dry run listed only the six OpenROAD sessions and the moves. The build
with the final script took 2 min 56 s and gave the same models, byte for
byte, as the build before it. The three ports reports are byte-identical to
release 1.0's.
The model log of the fast corner::

  worst slack max 2.586
  worst slack min -0.003
  model: out_band_last from the output port model
  model: out_clk from the output port model

Arcs per pin group
------------------

Counted from the timing groups of each ``.lib`` (clock tree groups left
out). The before and after counts are the same at the slow, typical and
fast corners.

===================================  ====================  =====================================
pins                                 release 1.0           this run
===================================  ====================  =====================================
``rx_data`` (16)                     0                     64: ``rx_clk`` setup and hold, ``tck``
                                                           setup and hold on every pin
``rx_valid``                         4                     4, unchanged
``out_data``, ``out_valid``,         21: ``tck`` rising    42: ``core_clk`` rising and ``tck``
``out_header``, ``out_plane``,                             rising on every pin
``out_band_last`` (21)
``out_clk``                          2: from ``out_clk``   2: ``core_clk`` falling, ``tck`` rising
``rx_stall``                         2                     2, unchanged
``tdo``                              1: ``tck`` falling    1, unchanged
all timing groups                    59                    144
===================================  ====================  =====================================

Every other pin has the same timing groups as in release 1.0, in another
order at some pins, and the ``tck`` arcs of the output port are unchanged. Some figures from the new models, at 10 pF where a
table applies:

=================================================  ========  ========  ========
figure                                             slow      typical   fast
=================================================  ========  ========  ========
worst ``rx_data`` setup to ``rx_clk`` (ns)         2.957     1.885     1.283
worst ``rx_data`` hold to ``rx_clk`` (ns)          -0.550    -0.326    -0.204
``core_clk`` rising to the output port (ns)        8.955 to  5.488 to  3.716 to
                                                   9.978     6.167     4.199
data change after ``out_clk`` rises (ns)           4.64      4.37      4.21
=================================================  ========  ========  ========

The slow ``core_clk`` arc to ``out_data[3]`` (9.237 ns) equals the ports
report's arrival of 9.699 ns divided by the 1.05 derate, which the writer
sets aside. OpenSTA read all three models without a message, and so did
Yosys (``read_liberty -lib``). A wrapper netlist around the slow model,
timed in OpenSTA, showed the arcs in use: ``rx_data[12]`` with 1.953 ns
setup to ``rx_clk``, and ``out_data[3]`` 9.237 ns after ``core_clk``.

Open
----

- ``rx_data`` as outputs (EXTEST from ``tck``, scan out in shift) have no
  arcs, because the writer takes a pin as input or output only. Their worst
  paths stay in the ports report.
- No arc joins ``out_clk`` to the output port, and clock-to-output arcs hold
  the latest arrival only. The integration notes say how to read them.
- A ``set_case_analysis`` on the ``rx_data`` output enable was not run. The
  writer's source picks ports by netlist direction alone.
- The full ``make handoff`` (GDS, LEF, SPEF, SDC, pad list, simulations,
  MANIFEST) was not run, and no block above has timed against the models.
- The release notes' open item on the Liberty models and the runs table
  were left as they are.
