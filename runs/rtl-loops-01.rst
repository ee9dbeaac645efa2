rtl-loops-01: the expander's apply decision and the aligner's window loop
==========================================================================

Two loops inside every lane held the worst core_clk paths after pass C1
(RTL 42f9572). droute-05 (extracted), groute-07 (estimate) and resize-06
(placed) read::

  -1.132 core_clk      lane 3's expander fill_valid[0] -> line_entry[34]
  -1.330 core_clk      lane 3's expander head_valid -> raster_din[27]
  u_core.g_lane[n].u_lane.u_decoder.u_aligner  53 endpoints  worst -0.841 ns  window[18] -> window[18]

In the expander, one decision (``apply``) drove the word being built, the
event FIFO, the fill queue, the SRAM port registers and the descriptor FIFO's
write enables in the same cycle, and the last two sit far apart, at the
SRAM's pins and at the merger's side. In the aligner, the next window was
picked by the decoder's one-hot code length, and the pick for "no code" was
a NOR of that late vector, followed by the header and restart multiplexers.

Changes
-------

Expander. The word to be written now passes a staging register
(``write_valid``, ``write_addr``, ``write_data``) before the port registers,
which load in every cycle. A descriptor or marker passes a staging register
before it enters the descriptor FIFO, and ``line_held`` counts it for the
room check. The fill queue became a two-entry ring, so a push no longer
waits for the pop. The same-word and next-word flags are compared for both
possible next heads and picked late. A word now reaches the SRAM and a
descriptor reaches the merger one cycle later. The specification's Lanes and
Cycle bound sections say so, and the expander's rate is unchanged.

Aligner and decoder. The decoder hands the aligner ``consume_none``, made
from its go flags and the leading zeros of the window, so the pick for no
code no longer waits for the code's length. That only holds if every
matching code fits, so the decoder now takes a code when the window holds 16
bits or more, or when the same code fitted in the cycle before
(``fits_ready``). A header or restart adds its value as one more term of the
window's and the thermometer's pick instead of a multiplexer after it. The
bit count is kept plus 31 (``merge_shift``), which is the shifters' amount,
so the adder in front of them is gone. No latency is added. With fewer than
16 bits a code takes two cycles, which a complete band whose words arrive in
time never meets (Lanes section).

Unit timing
-----------

Each module alone, and the decoder with its aligner for the loop, with Yosys
(``read_slang``, ``synth -top``, ``dfflibmap`` and ``abc -D 8470`` with the
slow Liberty) and OpenSTA (8.47 ns ideal clock, I/O at half the period), made by
``build/unit/measure.sh before_rtl after_rtl`` on copies of the three files.
A second variant lets ABC buffer to the Liberty's fanout of 8 and then runs
OpenROAD's ``repair_design`` without placement. The table gives slack in ns
and the cells on the path in brackets. The script's own lines for the
expander::

  raster_expander final_before_plain slack 0.556 cells_on_path 11 start same_word end fill_slot[3] design_cells 2123
  raster_expander final_after_plain slack 3.047 cells_on_path 10 start same_word end fill_from[8] design_cells 2073

=====================================  ===============  ===============  ===============  ===============
path (slow corner, ideal clock)        as synthesized                    with fanout repair
-------------------------------------  --------------------------------  --------------------------------
                                       before           after            before           after
=====================================  ===============  ===============  ===============  ===============
expander, worst register to register   0.556 (11)       3.047 (10)       5.113 (14)       4.374 (16)
expander, into line_entry              3.265 (11)       5.358 (6)        5.383 (16)       6.344 (7)
expander, into raster_din              4.096 (9)        8.038 (3)        5.388 (13)       8.038 (3)
aligner alone, worst                   1.081 (25)       -0.276 (21)      3.167 (26)       3.054 (29)
decoder and aligner, worst             -1.804 (9)       -1.784 (13)      2.713 (23)       2.756 (20)
window -> window                       1.110 (17)       3.226 (19)       4.072 (22)       4.733 (20)
window -> window_have                  0.997 (19)       3.129 (23)       4.087 (22)       4.683 (20)
expander cells, ties aside             2,123            2,073            2,281            2,189
expander area (um²)                    42,847           47,528           44,152           48,426
decoder and aligner cells              8,883            8,613            9,637            9,252
=====================================  ===============  ===============  ===============  ===============

The loop paths gain 0.6 to 2.1 ns and the expander's paths to line_entry
and raster_din become flop to flop or nearly so. The module-level worst
figures without repair are ruled by unbuffered nets and moved to other
structures: reset_done and take_header (fanout 140) in the decoder both
times, and ``merge`` (fanout 77) into the ripple increment of read_word in
the aligner alone, where the code length is a port and the loop is not seen.
With repair, the expander's worst is its own fill-queue loop (fill_head to
fill_from, 4.37 ns), the price of the ring's head multiplexer. The expander
grows by 70 flops, about 4,700 um² a lane as synthesized.

Function checks
---------------

``signoff run signoff/goldenrod.toml --only lock,design,bench,coverage,mutants
-j 4``, about 15 minutes each time.

==============================  ==============  ==============
figure                          before          after
==============================  ==============  ==============
bench items                     16 / 16         16 / 16
coverage, lines / branches      98.4 / 97.0 %   98.5 / 97.1 %
mutants, all                    26 / 30         26 / 30
mutants, control                15 / 20         15 / 20
bench_press_lines_per_s         51,607          51,607
bench_mixed_press_lines_per_s   54,763          54,763
==============================  ==============  ==============

The first version of the decoder change gave up on every code below 16 bits
and stopped the bench (``16 lines of Y before its last word, expected 19``),
so ``fits_ready`` was added. The first full run caught only 13 of 20
control mutants, because the fill ring's flags survived a push and a pop in
the same cycle with one entry (``'!fill_pop' stuck at 1`` and ``'!fill_push' stuck at 1``,
lane 2). The good bands of the ``errors`` case now end every line in long
fill ranges and open the next line with a jump, and both mutants, put into
lane 2 alone by hand, fail that run.

Not checked
-----------

The design was not synthesized whole or placed, so the placed and routed
slack, the size check (86,609 logic cells before) and the outline rule are
not measured for this RTL. The freeze needs declaring again with its commit.

The same kind of line, put first into the ``lines`` case, fails the header
spacing check on the old RTL and the new alike (``plane 0 line 101: 310
cycles after the previous header, bound 290, limit 298``). Its 268 dense
changes end in three long jumps, and the fill queue's two entries then keep
the expander writing fills while the next line waits, so the expander, not
the engine, sets the line time. The Cycle bound section's max(changes, 64)
for the expander does not hold for such lines. That case was left out.
