Goldenrod-MMR release 1.0
=========================

Release 1.0 is the design at commit 8723e66. Its RTL is
frozen at commit 99549fc, and the flow, the ECO stage and the sign-off
configuration are those of 8723e66. The chip is not signed off. One setup
endpoint at the slow corner misses by 0.239 ns, and the release sign-off
fails on that item alone. Every other check and every netlist check passes.

Sign-off
--------

=====================================  ==========================================================
run                                    result
=====================================  ==========================================================
closing ``make signoff``               SIGNOFF OPEN, 28 checks pass, slack open on the setup row;
                                       netlist checks and hand-off pass (runs/signoff-08)
(clean clone of 8723e66, build empty)
``signoff run --release``              SIGNOFF FAIL, 29 checks pass, slack fails on the setup row
                                       (runs/release-01)
CI (``.ci/run``, clean clone)          exit 0 in 27 min (runs/ci-08)
=====================================  ==========================================================

The release run read the built files of runs/signoff-07. The final
database of that run and that of signoff-08 are the same file, and their
GDS files hold the same layout (runs/release-01). The README's target table
comes from signoff-08, and its figures equal those of signoff-07 and of the
release run.

Hand-off views
--------------

``make handoff`` writes every view of the final database into
``build/handoff``, with a ``MANIFEST`` that names the source and gives a
checksum of each file. The views are the GDS with seal ring and fill, the
final netlist and its power-aware version, the LEF abstract of the chip,
Liberty models at the slow, typical and fast corners, SPEF at the three
extraction corners, the SDC of the func, shift, mbist and tap modes, the
pad list with its check, the scan chain list, and the scan and MBIST
simulation results on the final netlist. The integration notes describe
each of them.

To rebuild them, clone the repository at commit 8723e66 with an empty ``build/``
and run ``make signoff``. It builds every stage from synthesis to GDS (the
ECO stage included), runs the sign-off, the MBIST drop variant and the
netlist checks, and ends with ``make handoff``. It took 6 h 48 min on this
15-core machine in runs/signoff-08, and it exits with status 0 on a verdict of
PASS or OPEN. ``make droute``, ``make final`` and ``make handoff``
rebuild the same views without the sign-off.

Open items
----------

=====================================  ==========================================================
item                                   state
=====================================  ==========================================================
setup at the slow corner               -0.239 ns on lane 1's engine, drop_word to b2_ready, in
                                       func, mbist and tap; typical +1.93 ns, fast +2.59 ns. The
                                       path carries 2.57 ns of fan-out buffers on drop_word and
                                       its select terms. Listed in ``signoff/pending`` with its
                                       attempts. A fan-out sink swap in the ECO stage stops the
                                       OpenROAD session (runs/eco-08), and the registered clock
                                       request (branch next/clock-request) is not placed
line timing, ``dense_jumps``           the header after a dense line ending in three long jumps
                                       comes 10 to 13 cycles over its bound (listed miss). The
                                       eight-entry fill queue on branch next/dense-jumps passes
                                       it, with the bench and coverage, and waits for the next
                                       RTL freeze
placed setup with ideal clocks         -1.55 ns against the -0.42 ns bar of the trial netlist
                                       (runs/groute-09)
Liberty models                         no arcs for the bidirectional ``rx_data`` pins, and the
                                       output port's arcs only from ``tck``; each corner's ports
                                       report covers those pins
=====================================  ==========================================================
