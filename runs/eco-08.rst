eco-08: sink swaps up the fan-out trees (not measured)
======================================================

The last setup miss of the closing database (lane 1's engine, drop_word to
b2_ready, -0.239 ns at the slow corner) spends 2.57 ns in twelve fan-out
buffers on drop_word and three select terms derived from it. We tried a new
edit ahead of the others in the ECO stage, ``eco_swap_fanout_sinks``. Where
a setup path runs through a fan-out buffer, the path's sink behind it and
the sink with the most slack on the buffer's input net change places, so
every net keeps its fanout.

The trial ran on a copy of the closing run's routed database, at 4 and then
2 threads. In every run the OpenROAD session stopped with signal 11 while
the edit walked the paths, before the first swap was made::

  eco before: setup WNS (slow) -2.447 ns, TNS -82.755 ns; hold WNS (fast) -0.122 ns, TNS -1.411 ns
  eco before: slew violations 45, capacitance 41
  Signal 11 received

A traced copy of the same walk at 2 threads ended instead with a Tcl error
(``invalid command name "NULL"``) on the output registers' paths. Guards for
ports, hierarchical pins, registers and output-port endpoints did not stop
the crash. The edit is therefore not measured. It stands on branch
next/eco-sink-swap (commit ddb0ae6) and is not in the ECO stage of main.
