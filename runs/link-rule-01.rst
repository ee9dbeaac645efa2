link-rule-01: link rule 2 raises a waiting plane's count
=========================================================

With ``LANES`` = 3 the press ran at about 29,000 lines/s on dense halftone,
against the 43,000 that the requirements give for three lanes. The lanes
are not the limit. The sender's order under link rule 2 was.

Cause
-----

Rule 2 gave the next burst to the open band whose plane had sent the fewest
lines, counting the lines of the plane's earlier bands. With three lanes and
four planes one plane has no band open at any time. It falls a whole band
behind while the other three advance, and when a band closes, its next band
opens in the freed lane and takes every burst until it has caught up. Its
queue fills, the FIFO head waits for room, and the other two lanes run dry
until it is level again. The old sender's order on dense halftone with bands
of 8 lines shows it (C, M, Y open, then K alone)::

  C(M(Y(CMYCMYCMY ... CMYC)K(KKKKKKKKKKKKKKKKKKKKKKKM)Y)KKK)C(M(Y(CMY ...

Change
------

A plane with no open band now counts at least as many lines as the least
advanced of the other planes that still have bands to send, and its count
is raised to that number when its band opens (interface, Link rules). A
plane that waited for a lane therefore joins the turns at once. A plane that
is ahead keeps its count, because its lane may still hold the tail of its
previous band. The reference model's sender (``chip.schedule``) follows the
rule, and the specification's argument (Link and dispatcher) now covers three
lanes as well as four.

Three other counts were tried and dropped:

* Every new band starting level with the least advanced open band, as long
  as the plane is not ahead of it, left three lanes at 29,305 lines/s. On
  equal bands C, M and Y close together, so K opens with no band open and
  is again a whole band behind.
* Every new band starting level with the least advanced open band, ahead or
  not, reached 43,313 lines/s with three lanes but lowered the sign-off's
  ``mixed`` case with four lanes from 54,763 to 46,535 lines/s. We did not
  trace that run. The likely cause is a plane that reopens ahead of the
  others, is pulled back and fills its own lane's queue, which still holds
  the tail of its previous band.
* Counting lines per lane, with the lanes that the dispatcher would assign,
  reached 43,293 lines/s with three lanes and plane C at 1 bit per change
  (bands of 8 lines), but gave 40,318 on the sign-off's ``mixed`` case with
  four lanes, where it also stopped moving planes between lanes.

Measurement
-----------

The bench (``tb/goldenrod_tb.sv``, ``+test=workload``) was built with
Verilator from the files of ``design.json`` and the kit's SRAM models, once
as it stands and once with ``LANES`` set to 3 in a copy of the top, in a
scratch folder. The RTL was not changed. The cases were written by the
reference model into the scratch folder, never into tests/cases, with the
old and the new sender, from the generator's own line builders:

* dense halftone: four planes of screen lines (VR1 and VL1, with each band's
  first line in horizontal mode, 3.2 to 3.4 bits per change over the case),
  6 or 12 bands of 8 lines or 3 bands of 24 lines a plane
* plane C at 1 bit per change: C repeats one screen line (V0), and M, Y and K
  are screen lines, in the same bands

Bursts carry 64 words and the output is never stalled. The figure is the
bench's own, the slowest plane's lines over the time from the first link word
to the last output word. Each run took 2 to 10 s, and each bench build about
820 s. Two of the new sender's runs, for example::

  case dense8: 83700 link words, 192 lines, 24 bands
  FIGURE press_lines_per_s 43313
  workload: 1141964 ns simulated
  BENCH PASS

  case mixed24: 98514 link words, 288 lines, 12 bands
  FIGURE press_lines_per_s 42937
  workload: 1710564 ns simulated
  BENCH PASS

Press lines/s, before and after:

==============================================  =========  ========  =========  ========
workload                                        3 lanes    3 lanes   4 lanes    4 lanes
                                                old rule   new rule  old rule   new rule
==============================================  =========  ========  =========  ========
dense halftone, 6 bands of 8 lines              29,305     43,313    55,253     55,253
dense halftone, 3 bands of 24 lines             29,359     43,777    57,257     57,257
dense halftone, 12 bands of 8 lines             see below  43,537    55,765     55,765
C at 1 bit per change, 6 bands of 8 lines       29,193     41,369    55,155     55,155
C at 1 bit per change, 3 bands of 24 lines      29,252     42,937    56,938     56,938
C at 1 bit per change, 12 bands of 8 lines      see below  41,576    55,572     55,572
sign-off ``workload`` case                      not run    not run   51,607     51,607
sign-off ``mixed`` case                         not run    not run   54,763     54,763
==============================================  =========  ========  =========  ========

With four lanes the new rule gives the old burst order, byte for byte, on
every one of these cases. The cycle bound gives a lane 57,170 lines/s, so
three lanes that never idle would reach 42,877 on worst-case lines. The dense
lines here have about 2,000 changes and run a little faster. With plane C at
1 bit per change three lanes stay 2 to 5% below the dense figures.

The old rule's 29,305 on dense halftone with bands of 8 lines is within 1.2%
of the 28,982 lines/s measured before on a stream of the same kind. The old
rule on 12 bands of 8 lines ran past the bench's 3 ms watchdog
(``BENCH FAIL 3000000.0 ns: watchdog after 3000 us``), so those two cells have
no figure.

Cases
-----

``make cases`` regenerated tests/cases, and ``model/test_model.py`` passes
(23 tests). Two cases changed bytes:

* ``errors``: ``link.hex`` only. The burst order changes, and every band keeps
  its lane and its expected output (``expect.hex``, ``count.hex`` and
  ``bandstats.txt`` are unchanged).
* ``lane_change``: every file. Under the new order the old band sizes moved
  planes over only two lane pairs, and the generator stopped. Plane C's second
  band now opens with two heavy lines instead of one, and its last band ends
  in five light lines instead of four. The case has five lane changes over
  four lane pairs (0 to 1, 0 to 2, 0 to 3 and 1 to 0), 2,300 link words and
  76 lines.

``workload``, ``mixed`` and the other cases are unchanged. The sign-off bench
on the regenerated cases::

  taskset -c 8-11 signoff run signoff/goldenrod.toml --only lock,design,bench --out build/signoff/b31

  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        17 of 17 items passed, 96 s
  figures: bench_press_lines_per_s=51607 bench_mixed_press_lines_per_s=54763

The model test ``test_opened_band_joins_turns`` schedules three bands of
eight lines a plane on three lanes and fails when one plane gets more than
two bursts in a row while another band is open. It passes on the new sender
and fails on the old one (``AssertionError: 7 not less than or equal to 2``).

Not run
-------

* The checkers of ``make inside`` and the sign-off's coverage and mutants
  were not run. No layout or gate-level run was made, because the RTL did not
  change.
* The three-lane bench ran only ``+test=workload``. Three lanes have no run
  in the sign-off bench.
* The Murphi link model lets the sender send any open band, so it already
  covers the new order and was not run again.
* The testbench builds the bursts of its ``plane_list`` and lane pick runs by
  hand, in the old rule's order. The new sender orders those bands
  differently. The chip does not check rule 2, so both runs still test what
  they were written for.
