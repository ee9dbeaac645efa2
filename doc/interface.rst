Goldenrod-MMR interface
=======================

This page gives what is seen at the chip's pins and registers. It is written
so that a testbench can be built from it alone. Internal structure is in the
specification.

Clocks and resets
-----------------

=========  =========  ==============================================================
clock      frequency  source
=========  =========  ==============================================================
core_clk   118 MHz    pad; clocks every unit except the link capture and the TAP
rx_clk     100 MHz    pad; forwarded by the sender with ``rx_data``, asynchronous
tck        10 MHz     pad; JTAG, asynchronous
out_clk    59 MHz     core_clk divided by two, forwarded with the output data
=========  =========  ==============================================================

Every reset is asserted asynchronously and released through a synchronizer in
each clock domain that it clears.

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 30

   * - reset
     - minimum
     - clears
     - ports meanwhile and after
   * - ``rst_n`` low
     - 100 ns, with core_clk and rx_clk running
     - link receiver, FIFO, dispatcher, lanes, merger, SPI registers, MBIST
       sequencer and collars, output port. The TAP is not cleared.
     - ``rx_stall`` high, ``out_valid`` low, ``out_clk`` low, and running again
       within 3 core_clk cycles after release. Link resets, lane resets and
       MBIST do not stop ``out_clk``. After release ``rx_stall`` stays high
       until ``CTRL.LINK_EN`` is set
   * - ``trst_n`` low
     - 100 ns
     - TAP controller (Test-Logic-Reset, IDCODE selected) and the boundary
       register's update stage
     - ``tdo`` high impedance, and ``rx_data`` released except for the scan
       outputs in test mode
   * - link reset (``RESET`` bit 0)
     - 16 core_clk cycles, made by the chip
     - link receiver, FIFO, dispatcher, every lane, merger, ``CTRL.LINK_EN``,
       the MBIST hold
     - ``rx_stall`` high and ``out_valid`` low, and after release ``rx_stall``
       stays high until ``CTRL.LINK_EN`` is set; a line in progress is cut
       short
   * - lane reset n (``RESET`` bit n+1)
     - 16 core_clk cycles, made by the chip
     - lane n, its queue and band records; every band held by lane n, open or
       closed, is finished and the rest of its open band is dropped
     - other lanes run on; a line of lane n already being sent is completed,
       later ones are dropped

The two SPI resets are pulses of exactly 16 core_clk cycles started by a write
to ``RESET``. The cleared logic leaves reset on the second core_clk edge after
the pulse ends, and accepts work from that cycle on. A link reset does not
clear ``LINK_ERROR``, ``BAND_ERROR`` or the two counters. Only ``rst_n`` and
RW1C writes clear the error registers.

In test mode (``test_mode`` = 1) ``rst_n`` reaches every flip-flop directly, and
the SPI resets and the MBIST hold have no effect.

Pins
----

===================  =====  =====  ========  ==============================================================
pin                  dir    side   clock     function
===================  =====  =====  ========  ==============================================================
``rx_clk``           in     west   --        link clock
``rx_valid``         in     west   rx_clk    ``rx_data`` holds a link word
``rx_data[7:0]``     inout  west   rx_clk    link data; scan inputs 0 to 7 in test mode (driven only by EXTEST)
``rx_data[15:8]``    inout  west   rx_clk    link data; scan outputs 0 to 7 in test mode (driven then and by EXTEST)
``rx_stall``         out    west   rx_clk    the sender must pause
``out_clk``          out    east   --        forwarded output clock, core_clk / 2
``out_data[15:0]``   out    east   out_clk   header word or 16 pixels
``out_valid``        out    north  out_clk   a word is sent
``out_header``       out    north  out_clk   the word is a line header
``out_plane[1:0]``   out    north  out_clk   plane of the line (0 C, 1 M, 2 Y, 3 K)
``out_band_last``    out    north  out_clk   the line is the last of its band
``out_stall``        in     north  async     the receiver asks for a pause
``core_clk``         in     south  --        core clock
``rst_n``            in     south  async     chip reset, active low
``trst_n``           in     south  async     TAP reset, active low
``tck``              in     south  --        JTAG clock
``tms``, ``tdi``     in     south  tck       JTAG, sampled on the rising edge
``tdo``              out    south  tck       JTAG, changes on the falling edge, high impedance outside Shift states
``spi_sck``          in     south  async     SPI clock, at most 10 MHz
``spi_cs_n``         in     south  async     SPI select, active low
``spi_mosi``         in     south  async     SPI data in
``spi_miso``         out    south  core_clk  SPI data out
``test_mode``        in     south  static    scan and test mode; 0 in function
``scan_en``          in     south  static    scan shift enable; 0 in function
===================  =====  =====  ========  ==============================================================

Input link
----------

The sender drives ``rx_valid`` and ``rx_data`` from the rising edge of ``rx_clk``
and the chip samples them on the next rising edge (4.5 ns input delay). A word is
transferred in every cycle with ``rx_valid`` high. Two link words make a 32-bit
word, the first one being bits 31:16.

Every transfer is a burst: one header word followed by 1 to 64 payload words,
all 32 bits wide, so a burst is always an even number of link words.

Burst header
~~~~~~~~~~~~

=======  ==========  ============================================================
bits     field       value
=======  ==========  ============================================================
31:28    marker      4'hA
27:26    plane       0 C, 1 M, 2 Y, 3 K
25       first       first burst of a band
24       last        last burst of a band
23:22    reserved    0
21:16    band        band number, 0 to 63, wraps
15:14    pad         pad bytes in the last payload word; 0 unless ``last``
13:7     reserved    0
6:0      length      payload words, 1 to 64
=======  ==========  ============================================================

Band stream
~~~~~~~~~~~

The payload of a band's bursts, in order, is its band stream: a 4-byte length
header giving the number N of MMR bytes that follow (most significant byte
first), then the N bytes of the band coded by ITU-T T.6 with a width of 2,048
pixels, then ``pad`` bytes to the end of the last 32-bit word. Bits go most
significant first, so byte 0 is bits 31:24 of the first payload word. The MMR
data ends with EOFB (two EOL codes, 000000000001 000000000001), followed only by
zero bits up to the byte boundary. The first line is coded against an all-white
reference line. A band holds 0 to 1,024 lines. Pixel value 1 is black.

Link rules
~~~~~~~~~~

1. A band is open from its first burst to its last. At most one band per plane
   and at most ``LANES`` bands are open at a time.
2. The sender sends bursts of its open bands in turn. The next burst goes to the
   open band whose plane is furthest behind in raster lines, and ties go round
   robin by plane, starting after the plane of the previous burst. A plane's
   lines count the lines of its earlier bands and those lines of its open band
   whose last bit has been sent. With fewer than 4 lanes the line being sent
   also counts, as the share of its bits sent so far (a first line of 12,288
   bits counts 0.5 once 6,144 of its bits have been sent). A plane
   with no open band competes with its next band while fewer than ``LANES``
   bands are open, and counts at least as many lines as the least advanced of
   the other planes that still have bands to send. When its band opens, its
   count is raised to that number.
3. After ``rx_stall`` rises the sender stops within 8 rx_clk cycles. It may
   resume in the cycle after ``rx_stall`` falls, in the middle of a burst.
4. After any reset the sender has no open band, and the first word that the chip
   accepts is the high half of a first-burst header.

The chip checks every header. A header that breaks rules sets a bit of
``LINK_ERROR`` for each rule that it breaks. The dispatcher then stops, ``rx_stall`` stays high, and only a
link reset or ``rst_n`` restarts the link. An odd burst (an extra link word)
shifts the next header by half a word, which the marker and reserved bits
almost always catch. This check is not exhaustive, because the extra word
may by chance form a legal header with its neighbour.

``rx_stall``
~~~~~~~~~~~~

``rx_stall`` leaves a register on rx_clk. It is high while a reset is active,
while ``CTRL.LINK_EN`` is 0, after a link error, during MBIST and the hold after
it, and whenever the link FIFO (16 words of 32 bits) holds 10 words or more as
seen from rx_clk. It rises in the second rx_clk cycle after the word that
filled the FIFO to 10 words was sampled, so 12 link words of room remain for
the 8-cycle reaction of rule 3 and the pointer synchronizer. A word that
arrives while the FIFO is full is lost and sets ``LINK_ERROR`` bit 6. Words
sent while ``CTRL.LINK_EN`` is 0 or during a reset are ignored.

A change of ``CTRL.LINK_EN``, or the dispatcher's stop for a link error or
MBIST, reaches ``rx_stall`` within 4 rx_clk cycles of the core_clk edge that
makes it (a core_clk register and a two-flop synchronizer on rx_clk). After
``CTRL.LINK_EN`` is set, the first word is taken one rx_clk cycle before
``rx_stall`` falls, so a sender that waits for ``rx_stall`` low loses none.

Lane assignment
~~~~~~~~~~~~~~~

At a band's first burst the dispatcher gives it to a lane that holds no open
band, preferring the lane that held the plane's previous band, then the lowest
numbered free lane. Two first bursts cannot meet, because the dispatcher takes
one header at a time in link order. A lane's queue holds 128 words and keeps
the bands in order, so a band may queue behind the tail of the lane's previous
band.

Output port
-----------

The output registers are clocked by core_clk / 2. ``out_clk`` rises half a
core_clk period (4.24 ns) before each change of the output registers, and the
receiver samples on its rising edge. A word is transferred on every rising edge
of ``out_clk`` with ``out_valid`` high. The outputs are specified with 7.6 ns of
output delay and 10 pF of board load.

A line goes out as one header word and then 128 data words, each on the next
``out_clk`` cycle unless the port is stalled:

======================  =========================================================
word                    ``out_data``
======================  =========================================================
header (``out_header``  bits 15:10 band number, bits 9:0 line number in the band
= 1)                    (from 0, wrapping after 1,023)
data word k, 0 to 127   pixels 16k to 16k+15, pixel 16k in bit 15
======================  =========================================================

``out_plane`` and ``out_band_last`` are valid and constant for all 129 words of
a line. Lines of one plane leave in raster order across bands, whatever lane
decodes them. Lines of different planes are sent round robin by lane, a whole
line at a time. A band with errors still sends the lines that it decoded before
the error. A link reset cuts a line short, and the receiver discards a line
with fewer than 128 data words.

``out_stall`` is asynchronous. It is synchronized to core_clk, and at most 4
more words leave after its rising edge reaches the pin. Sending resumes within
6 ``out_clk`` cycles after it falls. A stall may fall inside a line. The merger
may begin a line while the port is stalled. From then on the line counts as
being sent, and it leaves whole once the stall falls.

SPI register port
-----------------

The port is an SPI slave in mode 0: ``spi_sck`` idles low, ``spi_mosi`` is
sampled on the rising edge and ``spi_miso`` changes after the falling edge.
The pins are sampled by core_clk through two-flop synchronizers, so each SCK
phase must last at least 50 ns, ``spi_cs_n`` must fall 100 ns before the first
rising edge and stay high 100 ns between frames.

A frame is 24 bits, most significant first: bit 23 is 1 for a read, bits 22:16
the register address and bits 15:0 the data. On a write the register changes
within 4 core_clk cycles after the 24th rising edge. On a read ``spi_miso``
carries data bit 15 to bit 0 after the falling edges that follow address bit 0
and the following data bits. ``spi_miso`` leaves a core_clk register and is
valid 4 core_clk cycles after the falling edge of ``spi_sck``. It is 0 outside
read data. A frame cut short by ``spi_cs_n`` writes nothing.

Registers
~~~~~~~~~

Registers are 16 bits. Unlisted addresses and bits read 0 and ignore writes.
RW1C bits are cleared by writing 1. Where the chip sets a bit in the same cycle
as software clears it, the bit stays set.

=======  ============  ======  =================================================================
address  name          access  fields
=======  ============  ======  =================================================================
0x00     ID            RO      15:12 revision (1), 11:8 ``LANES``, 7:0 burst limit in words (64)
0x01     CTRL          RW      0 LINK_EN: the link accepts words. Cleared by every reset that
                               clears the dispatcher, by a link error and by MBIST
0x02     RESET         WO      0 link reset, 4:1 lane reset for lanes 0 to 3. Each 1 starts a
                               16-cycle reset pulse. Reads 0
0x03     STATUS        RO      0 LINK_EN, 1 link error (any LINK_ERROR bit), 2 data path held
                               after MBIST, 3 MBIST running, 7:4 lane n is decoding a band
                               (LANE_TAG n bit 8), 11:8 lane n has a BAND_ERROR bit set
0x04     LINK_ERROR    RW1C    0 marker or reserved bits, 1 length 0 or over 64, 2 first burst
                               for a plane with an open band, 3 burst without first for a plane
                               with no open band, 4 burst without first whose band number
                               differs from the open band's, 5 first burst with ``LANES``
                               bands open, 6 FIFO overflow, 7 pad bytes without ``last``
0x05     BAND_ERROR    RW1C    3:0 bad code in lane n, 7:4 EOFB missing or misplaced in lane n,
                               11:8 length header disagrees with the band's end in lane n
0x06     LINES_OUT     RO      lines sent on the output port, wraps. A line counts when its last
                               data word is staged for the port, so a line that a reset cuts
                               short before that word does not count. A link reset that begins
                               in the two core_clk cycles after the staging can still keep that
                               word from the pins, and the line then counts
0x07     BANDS_DONE    RO      bands finished, wraps: band-end marker taken by the merger, or
                               band finished by a lane reset. A link reset or MBIST drops
                               markers that the merger has not taken, and those bands do not
                               count even when all their lines have left. A marker reaches the
                               count 4 core_clk cycles after the merger takes it, and a link
                               reset within those cycles drops it as well
0x08+n   LANE_TAG n    RO      8 valid: lane n is decoding a band, from its length header to its
                               end. 7:6 plane and 5:0 band of that band, or of the lane's last
                               band while valid is 0 (0 after any reset of the lane)
=======  ============  ======  =================================================================

A band whose lane detects an error ends there: the lane sets its BAND_ERROR
bit, skips to the band's end as recorded by the dispatcher, and the band counts
as finished. The next band in the lane decodes normally.

JTAG
----

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
0001. ``trst_n`` or five TCK cycles with ``tms`` high select Test-Logic-Reset and
IDCODE.

===========  ===============  ========  ==================================================
code         instruction      length    data register
===========  ===============  ========  ==================================================
0000         EXTEST           52        boundary register drives the output pins
0001         SAMPLE/PRELOAD   52        boundary register, pins work normally
0010         IDCODE           32        0x16D4D001 (version 1, part 0x6D4D, no JEDEC code)
0011         MBIST_CTRL       1         Update-DR with 1 starts MBIST; captures ``running``
0100         MBIST_STATUS     134       see below, captured at Capture-DR
1111, other  BYPASS           1         captures 0
===========  ===============  ========  ==================================================

Data registers shift least significant bit first, so bit 0 leaves first.

MBIST_STATUS: bit 0 done, bit 1 running, bits 14:2 fail flag of macro 0 to 12,
then for each macro, from macro 0, its first failing address in 9 bits (0
while its fail flag is 0), in bits 23:15 for macro 0 and so on up to 131:123
for macro 12. Bits 133:132 are 0. Macro 0 is the queue SRAM, macros 1 to 8 the changing-element SRAMs
(lane 0 A, lane 0 B, lane 1 A, and so on) and macros 9 to 12 the raster SRAMs
of lanes 0 to 3 (with three lanes, macros 1 to 6 and 7 to 9, and the slots
of macros 10 to 12 read 0). A 256-word macro's address has a 0 in bit 8.

Boundary register
~~~~~~~~~~~~~~~~~

The boundary register has 52 cells, with bit 0 next to ``tdo``. Each control
cell comes right after the link byte that it enables.

=======  ==================================  =============  ==========================
bits     pin                                 cell           captures
=======  ==================================  =============  ==========================
0        ``rx_clk``                          input          pin
1        ``rx_valid``                        input          pin
9:2      ``rx_data[7:0]``                    bidirectional  pin
10       ``rx_data[7:0]`` output enable      control        0
18:11    ``rx_data[15:8]``                   bidirectional  pin
19       ``rx_data[15:8]`` output enable     control        ``test_mode``
20       ``rx_stall``                        output         core value
36:21    ``out_data[15:0]``                  output         core value
37       ``out_clk``                         output         core value
38       ``out_valid``                       output         core value
39       ``out_stall``                       input          pin
41:40    ``out_plane[1:0]``                  output         core value
42       ``out_header``                      output         core value
43       ``out_band_last``                   output         core value
44       ``core_clk``                        input          pin
45       ``rst_n``                           input          pin
46       ``spi_sck``                         input          pin
47       ``spi_cs_n``                        input          pin
48       ``spi_mosi``                        input          pin
49       ``spi_miso``                        output         core value
50       ``test_mode``                       input          pin
51       ``scan_en``                         input          pin
=======  ==================================  =============  ==========================

Under EXTEST an output cell drives its pin from the update stage, and a
bidirectional cell drives its pin from the update stage while its byte's
control cell holds 1. A control cell captures the functional enable of its
byte. That is 0 for ``rx_data[7:0]``, because the core never drives them,
and ``test_mode`` for ``rx_data[15:8]``. A bidirectional cell captures its pin,
so under EXTEST it reads back the value that the chip drives.

``trst_n`` clears the update stage, so both control cells are 0 after a TAP
reset. Outside EXTEST ``rx_data[7:0]`` are never driven, whatever the control
cells hold, and the tester alone drives the scan inputs. In test mode the TAP
must be kept out of EXTEST (the scan test holds ``trst_n`` low), because
EXTEST would drive the scan inputs too.

MBIST
-----

MBIST_CTRL starts a run. The chip then raises ``rx_stall``, stops the
dispatcher, lets the merger finish the line that it is sending, holds
``out_valid`` low and holds the lanes. Each SRAM's functional enable is held low
for two cycles before and after its BIST_EN changes. All 13 SRAMs then run
March C- in parallel through port A (⇕w0, ⇑r0w1, ⇑r1w0, ⇓r0w1, ⇓r1w0, ⇕r0, with
all-0 and all-1 words), 5,120 operations for a 512-word macro, and the run ends
with ``done`` set about 5,200 core_clk cycles after the start. The data path
then stays held, with ``rx_stall`` high and ``STATUS`` bit 2 set, until a link
reset or ``rst_n``, because the SRAM contents are lost.

Where requests meet
-------------------

=========================================  ===============================================================
case                                       outcome
=========================================  ===============================================================
two first bursts ask for a lane            taken in link order, one header at a time
SPI clears a RW1C bit that a lane sets     the bit stays set
  in the same cycle
lane reset during a burst to that lane     the rest of the burst and of the band are dropped, the band
                                           is finished for the merger, the link keeps its place
lane reset while the merger sends a line   that line is completed, later lines of the lane are dropped
  of that lane
link reset during a burst                  everything is cleared; rule 4 applies to the sender
MBIST start during traffic                 a line that the merger begins up to the 5th rising core_clk
                                           edge after the rising ``tck`` edge that leaves Update-DR is
                                           completed, and no line begins later; then as under MBIST
MBIST start while MBIST runs               ignored
RESET written during an MBIST run          dropped, from the accepted start until ``done``
first burst while a lane is in reset       the reset lane is not free; the burst waits if no other is free
band with no lines (EOFB only)             no line is sent; the band is finished in its plane's order
=========================================  ===============================================================
