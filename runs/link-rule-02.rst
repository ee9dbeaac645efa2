link-rule-02: with three lanes the sender counts the line being sent
=====================================================================

With ``LANES`` = 3 and plane C at 1 bit per change, the slowest plane ran at
39,686 lines/s on lines of 2,048 changes, against the 43,000 that the
requirements give for three lanes. With all four planes at 3 bits per change
it ran at 42,132. After the change below three lanes give 42,242 to 42,472
lines/s on these workloads, which is still a miss, and four lanes keep their
burst order and figures.

Cause
-----

We traced the band opens with the words queued in each lane (lanes 0, 1, 2).
From the run of plane C at 1 bit per change, 12 bands of 8 lines::

  rate open plane 3 lane 0 at 146298.8, queued 52 114 128
  rate open plane 0 lane 1 at 175994.6, queued 128 0 0
  rate open plane 1 lane 2 at 177172.0, queued 128 0 0

K had waited for a lane and opened in lane 0 behind 52 words of C, 0.8 of a
line and about 1,670 cycles of decoding. K's first line is coded against
white at 6 bits per change, 384 words or six bursts. Rule 2 counted whole
lines, so K's count did not move until the whole line was sent. The old
sender's order around K's open (C, M, Y, K, with ``(`` and ``)`` at a band's
first and last burst)::

  ... CMYMYMYC)MYK(MYKM)Y)KKKKKC(M(KCMKCMKCM ...

After M0 and Y0 closed, K took five bursts in a row. Lane 0 filled, the FIFO
head waited for room, and lanes 1 and 2 decoded the tails of M0 and Y0 and
stood empty when C1 and M1 opened. The FIFO head waited for queue room in 46% of the
cycles, and the lanes found no data in 5.0% of the cycles in which they held
a band.

When K opened, lane 0 was the only lane without an open band, so no lane
pick could have avoided it. A timing model of the queues and lanes in a
scratch folder, which came within 0.5% of the bench on three lanes, gave
39,833 lines/s with a pick of the free lane with the fewest queued words, so
we left the lane pick alone. A fourth queue region for new bands was not
tried, because the new band's bursts would still wait for its lane to finish
the tail once that region was full.

Change
------

With fewer than 4 lanes the sender also counts the line being sent, as the
share of its bits sent so far (interface, Link rules). A new band's first
line then advances its count burst by burst, and its bursts alternate with
the other planes'. The chip does not check rule 2, so the RTL is unchanged
and adds no cells. The reference model's sender (``chip.schedule``) follows
the rule, and the new model test ``test_first_line_shares_turns`` fails on
the old sender (``AssertionError: 4 not less than or equal to 2``) and passes
on the new one.

With four lanes the count stays in whole lines. Counting the share for every
lane count gave 50,917 lines/s on the sign-off's ``workload`` case (from
51,607) and 54,269 on four lanes with all planes at 3 bits per change (from
54,868). There all bands open together, and whole lines stagger their first
lines, which the link cannot carry at once.

Measurement
-----------

``tests/throughput/lane_rate.py`` writes the cases into the build folder from
the reference model, builds the bench with Verilator once for each lane count
from a copy of the RTL with ``LANES`` changed in the top, and binds a monitor
that prints each output line header and the band opens. Line A changes at
every pixel and line B at every pixel but the first. Planes at 3 bits per
change alternate A and B (VL1 and VR1), and plane C at 1 bit per change
repeats A (V0). A band's first line is coded in horizontal mode. Bursts carry
64 words and the output is never stalled. The count is the slowest plane
from its fourth line header to its last. The bench's own figure, from the
first link word to the last output word, is given as well.

::

  taskset -c 4-7 python3 tests/throughput/lane_rate.py --build build/lane_rate
  taskset -c 4-7 python3 tests/throughput/lane_rate.py --build build/lane_rate --reuse --bands 3 --band-lines 24

  lanes  workload  bench figure  slowest plane  head waits  lanes dry  result
      3  dense            42684          42472       33.8%       0.9%  pass
      3  cyan_v0          42461          42242       44.4%       1.5%  pass
      4  dense            54257          54868        8.8%       5.5%  pass
      4  cyan_v0          54253          54865       23.6%       5.5%  pass

Each bench build took 91 to 120 s and each run 30 to 60 s. The old rule's
figures come from the same script run before the model's change.

Slowest plane in lines/s, before and after:

===============================================  ========  ========  ========  ========
workload, lines of 2,048 changes                 3 lanes   3 lanes   4 lanes   4 lanes
                                                 before    after     before    after
===============================================  ========  ========  ========  ========
all planes at 3 bits per change, 12 bands of 8   42,132    42,472    54,868    54,868
plane C at 1 bit per change, 12 bands of 8       39,686    42,242    54,865    54,865
all planes at 3 bits per change, 3 bands of 24   42,431    42,339    same      56,802
plane C at 1 bit per change, 3 bands of 24       41,493    42,345    same      56,798
sign-off ``workload`` case (bench figure)        not run   not run   51,607    51,607
sign-off ``mixed`` case (bench figure)           not run   not run   54,763    54,763
===============================================  ========  ========  ========  ========

With four lanes the burst order is the same under both rules, so the four
lane figures cannot change. Bands of 24 lines with all planes at 3 bits per
change lose 92 lines/s.

The two three-lane figures before the change are 17 lines/s above those of
the issue that reported the fault (39,669 and 42,115). Its four-lane figures
(57,439 and 57,425, one line every 2,054 cycles) were not reproduced. Here
every band start costs four lanes about 810 cycles (2,864 to 2,868 cycles
between the headers around it instead of 2,054), because the four first
lines open together and need more than the link carries.

Three lanes that never idle give 43,087 lines/s on these lines. About half of
what is left is lost at band starts, where the lane that opened a band waits
up to about 720 cycles for its first line (2,774 to 2,780 cycles between the
headers around the start). The other half is the start and the end of the
stream. Over the middle 60% of the headers the press ran at 42,647 lines/s
with plane C at 1 bit per change and 42,990 with all planes at 3 bits per
change.

Cases
-----

The generator writes the same bytes for every committed case, because all
of them are sent for four lanes (``model/gen_cases.py --out`` into the build
folder, compared with tests/cases). ``model/test_model.py`` passes 25 tests.

Sign-off bench
--------------

::

  taskset -c 4-7 signoff run signoff/goldenrod.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/bench

  PASS  bench        17 of 17 items passed, 280 s
  PASS  coverage     3 of 3 items passed, 287 s
  PASS  mutants      2 of 2 items passed, 1132 s
  figures: bench_press_lines_per_s=51607 bench_mixed_press_lines_per_s=54763

Coverage is 98.6% of lines and 97.4% of branches, and the mutant draw
catches 26 of 30 and 16 of 20 in control logic, as in runs/mutants-04.
``python3 tests/inside/run_inside.py --build build/inside --jobs 4`` passes
its 12 runs (206 s).

Not run
-------

* The Murphi models were not run, because rumur is not installed. The link
  model lets any open band send next, so it covers the new order.
* No synthesis, layout or gate-level run was made, because the RTL did not
  change.
* Three lanes still have no run in the sign-off bench, and the three-lane
  miss stands in ``signoff/pending`` (``three-lanes``).
* The lane dry count of the monitor counts cycles in which a lane holds a band
  record, asks for a word and gets none. It is a guide and no check.
