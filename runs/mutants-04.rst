mutants-04: the mutant draw on the release 1.2 RTL
===================================================

The RTL of commit e206be0 (sixteen fill queue entries, and the code error
for zeros that end the data inside a line) moves the sign-off's mutant
draw. Over all modules the draw is unchanged, 26 of 30 caught, with the
survivors 3, 9, 18 and 24 of runs/mutants-03. The control draw fell from
16 of 20 to 15 of 20, since a new site joined it::

  survivor 95 (control): rtl/raster_expander.sv:359: 'fill_push && fill_tail == FILL_BITS'(entry)' stuck at 1 as the condition of 'if (fill_push && fill_tail == FILL_BITS'(entry)) begin', in the logic of u_core.g_lane[2].u_lane.u_expander.fill_last

The mutant makes one entry of lane 2's fill queue take the last flag of
whatever event waits at the expander's head, on every cycle. A descriptor
whose line entry sits in that entry then carries the waiting event's bit 8
as its last flag. It shows only if such a descriptor leaves while an event
with the other value of bit 8 waits. On the bench's cases no descriptor in
lane 2 ever did. We counted this with a print in the lane checker (not
committed), per lane and queue entry, of the descriptors whose waiting
event's bit 8 differed from their last flag: 0 in every entry of lane 2 in
all twelve runs, and 1 or 2 in three entries in the ``mixed`` runs of
other lanes. A copy of the RTL in which every entry takes the head's bit 8
fails ten of the twelve runs, so only the one-entry form survives.

Better test
-----------

The ``errors`` case (runs of ``+test=errors``) gains one good band per
plane, C7, M7, Y7 and K7, of 34 sparse lines that change at pixels 1,000,
1,001, 2,046 and 2,047, or at 2,046 and 2,047 alone, in turn. Each line
leaves 62 or 63 fill words, and four planes of such lines keep the output
port busy, so each lane's next line waits for a slot while the line before
it still writes its fills. Its first change has pixel bit 8 set. A line
takes two or three queue entries in turn, so the line entries visit all
sixteen. The good bands' other lines now start at an even pixel in words 2
to 15 instead of word 2 (``fill_tail_lines``), so some of them open with
bit 8 set too. With the print, every entry of every lane now has 2 or 3
descriptors that leave with the other bit 8 waiting.

Results
-------

========================================  ===================  ===================
check                                     before (e206be0)     after
========================================  ===================  ===================
bench                                     17 of 17             17 of 17
mutants, all                              26 of 30             26 of 30
mutants, control                          15 of 20 (95 lives)  16 of 20 (95 caught
                                                               by ``errors``)
coverage, lines / branches                98.6% / 97.4%        98.6% / 97.4%
press lines/s, workload and mixed         51,607 and 54,763    51,607 and 54,763
========================================  ===================  ===================

The control survivors are 92, 93, 103 and 105, the sites of runs/mutants-03's
92, 93, 99 and 101 under new numbers. ``make inside`` passes its twelve
runs on the new case. The ``errors`` case has 4,382 link words, 22,962
expected words and 178 lines, and ``BAND_ERROR`` stays 0x0cbf.
