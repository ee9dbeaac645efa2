Goldenrod-MMR design review
===========================

The plan was reviewed against the requirements by reviewers who had no part
in it. They worked concrete cases through it and reported only faults that
they could show. The table keeps each failing case, its severity, the fix now
in the specification, and the test or run that covers it. Bench runs are
named by their ``+test`` argument. R1 rows come from the first review of the
plan, R2 rows from a second review of the plan, and P rows from the
project's own work since. E rows come from a review of the lane engine's
new loop structure against the specification by a reviewer who saw only
the specification and the change, and S rows from the first whole sign-off
and the testbench runs that followed it. D rows come from the same kind of
review of the dispatcher's lane pick, which moved from the decision cycle to
the copy cycle to take the lane clears off the path into the lane records
(runs/rtl-dispatch-01). R17 rows come from the same kind of review of the
release 1.1 change set: the eight-entry fill queue, the registered lane clock
request and the engine's kept register copies. The release 1.1 rows are
judged on the closing run of commit bed8bc1 (runs/signoff-10), which
holds the bench fix of commit 0669e76 (runs/gatesim-01).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1-1
     - Four dense planes each sent as one 192-word burst per line: the
       dispatcher blocks on a full queue, M, Y and K wait behind C, and the
       press gets 43,200 lines/s.
     - serious
     - Bursts carry at most 64 words and the open bands' bursts are sent in
       turn. A longer burst is a link error.
     - ``workload`` (throughput figure), ``link_rules`` (65-word burst)
   * - R1-2
     - A line ends with V0 onto b1 = 2,048 while a0 is white, and the
       decoder, decoding ahead, reads the next line's first run with the
       black table.
     - serious
     - The decoder decodes ahead and tags tokens with their bit offset; at a
       line end the engine flushes younger tokens and restarts the decoder
       there with the colour white.
     - ``lines`` (horizontal mode after every kind of line end)
   * - R1-3
     - Band C5 in lane 0 still has lines to send when C6 opens in lane 3, and
       round robin sends C6 line 0 first.
     - serious
     - One open band per plane, per-plane lane lists in first-burst order,
       and the merger serves only the oldest unfinished band of a plane.
     - ``mixed``, the link protocol Murphi model
   * - R1-4
     - Lane 2 is reset in the middle of a band, restarts, and reads MMR code
       as the next length header.
     - serious
     - The dispatcher records each band's end; a lane skips to it after an
       error, and a lane reset empties the queue and drops the band.
     - ``errors``, ``resets`` (lane reset in mid-band, then a good band)
   * - R1-5
     - MBIST starts while the merger is at word 40 of a line, and 88 words of
       BIST data leave with ``out_valid`` high.
     - serious
     - Stop the dispatcher, let the merger finish its line, hold the data
       path with every MEN low two cycles around BIST_EN, keep it held after
       MBIST until a link reset.
     - ``mbist`` (started in mid-traffic)
   * - R1-6
     - SRAMs in R0 fill the 700 um side columns and leave no north-south
       tracks for the merger's buses.
     - serious
     - Side-column SRAMs are turned by 90 degrees against the core edges.
     - placed design's congestion map and global route overflow
   * - R1-7
     - A grid sized for the functional peak drops about 3% in MBIST.
     - serious
     - The grid is sized from MBIST, which is held to the same bar.
     - sign-off drop run on the ``mbist`` workload
   * - R1-8
     - ``tdo`` changes on the falling edge, and 50% counted to the next
       rising edge leaves no time.
     - serious
     - Output delay of 50% against the falling edge, with the reason.
     - ``tap`` mode timing
   * - R1-9
     - An all-white line under a dense reference line is about 1,024 passes,
       and a VR3 chain outruns the window's refill.
     - moderate
     - None in the engine. The design's bound is tokens plus 16 plus one
       cycle per reference word read beyond the refill, so these lines miss
       the requirements' changes plus 16, by up to 1,025 cycles. The miss is
       listed in ``signoff/pending``.
     - ``lines`` (both lines, cycles measured)
   * - R1-10
     - A burst of an odd number of link words leaves half of EOFB in the
       packer.
     - moderate
     - Every burst is a whole number of 32-bit words; the header's marker and
       reserved bits flag the shifted header that follows.
     - ``link_rules`` (odd burst)
   * - R1-11
     - Shifting scan data through the SPI reset bits resets lanes or the
       core.
     - moderate
     - In test mode the reset wrappers pass ``rst_n`` through and the SPI
       resets and the MBIST hold are blocked.
     - ``spi`` (test mode blocks RESET), scan shift simulation
   * - R1-12
     - A 2.7 mm die leaves a 2.03 mm core at 63% utilization.
     - moderate
     - The die is the core plus twice 320 um and the core ring.
     - floorplan check in CI
   * - R1-13
     - SRAM inputs need up to 1.05 ns of hold at the slow corner against
       0.4 ns of clock-to-output on a balanced tree.
     - moderate
     - SRAM clock pins are clocked about 0.7 ns early.
     - hold in every mode at both corners after the clock tree
   * - R1-14
     - A TAP without a boundary register and SAMPLE/PRELOAD and EXTEST is not
       IEEE 1149.1.
     - moderate
     - A 52-cell boundary register and those instructions.
     - ``tap`` (SAMPLE/PRELOAD, EXTEST)
   * - R2-1
     - Plane C codes at 1 bit per change and fills its queue; with equal
       turns every turn waits 2,064 cycles for C, and K runs at about 19,000
       lines/s.
     - serious
     - Link rule: the next burst goes to the open band that is furthest
       behind in raster lines.
     - ``mixed`` (planes at 1 and 3 bits per change)
   * - R2-2
     - A lane reset with a closed band still decoding and an open band behind
       it marks only the open band finished, and the merger waits for the
       closed one forever.
     - serious
     - A lane reset removes every band of the lane, closed or open, from the
       merger's plane lists.
     - ``resets`` (lane holding two bands), the link protocol Murphi model
   * - R2-3
     - After a link reset in mid-burst the sender resumes the burst and the
       cleared dispatcher reads payload as a header.
     - serious
     - After every reset ``rx_stall`` stays high until software sets
       ``LINK_EN``; the next accepted word is a first-burst header.
     - ``resets`` (access after each reset), ``link_rules``
   * - R2-4
     - A chain goes core_clk, rx_clk, core_clk with no latch on the first
       hop; a late tester rx_clk edge loses a bit.
     - moderate
     - A lockup latch at every domain change in either direction, clocked by
       the launching domain; a chain's rx_clk flops are kept together.
     - floorplan and scan check in CI, scan shift simulation
   * - P-1
     - Many short bands of one plane queue in several lanes, and a fifth
       unfinished band of the plane finds no slot in the merger's four-entry
       plane list, so its lines never leave.
     - serious
     - A full plane list holds back the plane's next first burst in the
       dispatcher.
     - ``plane_list`` (also the end of ``stall``): C0 to C3 open in four
       lanes with the output stalled, C4's first burst waits with
       ``rx_stall`` high, then all 49 lines leave in order. Seen to fail on
       an RTL copy without the hold.
   * - P-2
     - The link receiver's accept signal is formed from ``LINK_EN`` and the
       dispatcher's stop in core_clk logic ahead of its rx_clk synchronizer,
       so a glitch of that logic could reach the synchronizer's first stage.
     - moderate
     - The accept is registered on core_clk (``link_accept_q``) ahead of the
       synchronizer. A change of ``LINK_EN`` or the stop now reaches
       ``rx_stall`` at most one rx_clk cycle later than before, within the
       FIFO's headroom.
     - ``accept`` (also in ``link_rules``): ``LINK_EN`` and an MBIST stop
       at ten phases of rx_clk against core_clk, with no word lost, doubled
       or taken while the accept is off; the crossings check lists the
       crossing as a synchronizer.
   * - E-1
     - The engine's flags computed a cycle ahead add about 16 twelve-bit
       compares, a carry-save adder and the entry selects to each lane,
       inside an outline that is already fixed.
     - moderate
     - The change is made with a reason from the reports (the engine's
       loop held the worst path), and the freeze is declared again at the
       new RTL. The size check allows 93,000 logic cells.
     - size check of sign-off (86,609 logic cells), utilization in the
       floorplan check
   * - E-2
     - A token popped in the cycle where the late a1 > a0 check fails is
       dropped without effect, a behaviour the old engine did not have.
     - minor
     - None needed by reading: every state effect of the step is gated by
       the late check, and end tokens still wait for it.
     - ``errors`` (case ``left``): VL1 onto a0 followed by V0, a pass, a
       run and EOFB in the four lanes, with the output free and held
   * - E-3
     - Two comments of the engine no longer match its code.
     - minor
     - To be reworded with the next RTL change.
     - reading
   * - E-4
     - The flag compare still starts at a0, so the timing gain cannot be
       judged by reading.
     - minor
     - Timing of the placed and routed chip.
     - placement (resize stage) and sign-off timing of the next routed
       database
   * - E-5
     - The flags equal the old same-cycle result only while the reference
       line rises strictly, a valid high word implies a valid low word, and
       a dropped word lies at or left of a0, and nothing checks these.
     - minor
     - ``tb/engine_check.sv`` is bound into every lane's engine. Each cycle
       it forms b1 and b2 readiness from the present window, a0 and colour,
       compares them with b1_ready on vertical steps and b2_ready on pass
       steps, and checks the three conditions and that the six drop_copy
       registers agree. Cycles with a left error are left out.
     - ``make inside`` on every bench run (runs/rtl-engine-flags-01); seen
       to fail on a hand-made flag fault. Two further flag faults after a
       pass or a vertical step pass the bench and only a bounded proof to
       depth 32, run outside the repository, finds them
   * - E-6
     - Line k changes only at pixels 2,046 and 2,047, and line k+1 is white
       for 64 pixels, then changes at every pixel. Line k's fill range and
       its line entry fill the two-entry fill ring, so line k+1's first
       event (word 2) waits about 62 cycles while words 1 to 62 are
       written, and the engine stalls 47 to 51 cycles once the event FIFO
       is full. Line k+1 then takes about 2,040 cycles against its 1,984
       changes plus 16. The 2,064-cycle worst line still holds. The old
       queue had the same depth.
     - moderate
     - The fill queue holds eight ranges, as for S-5, and the expander
       never holds the engine on these lines.
     - case ``sparse_dense`` in ``+test=lines +case=dense_jumps``: the
       dense lines take 2,000 cycles against 2,029 (runs/rtl-fill-02)
   * - E-7
     - The specification's cell count, freeze commit and outline figures
       come from before the expander and aligner change, which adds about
       70 flops a lane.
     - minor
     - The size check on the new RTL gives 85,953 logic cells, which the
       specification now gives, with the freeze at commit 8081fc4. The
       outline stays fixed at the frozen 3,242.6 um square.
     - sign-off size check on 8081fc4; placement not yet run
   * - S-1
     - The floorplan recomputed the outline from each netlist, so any RTL
       change after the freeze moved the die.
     - moderate
     - The outline is fixed at the frozen 3,242.6 um square; the sizing
       rule is only reported.
     - goal die_area_um2 of sign-off
   * - S-2
     - The EXTEST outputs were false from tck in every mode, so the paths
       that the board tester samples under EXTEST were never timed.
     - moderate
     - In the tap mode they get half a TCK period from the update register
       beside their function budgets; the false path stays in the modes
       where EXTEST is never loaded.
     - tap mode of the sign-off timing (runs/sdc-01)
   * - S-3
     - No stage repaired hold in scan shift: the scan inputs reached each
       chain's first flop 3.4 ns early at the slow corner.
     - serious
     - A shift-mode stage puts delay cells ahead of each chain head, and
       the shift constraints leave data pins fed from the other domain
       without a hold check. The delay cells then broke the function
       modes' crossing bound on the same path by 1.12 ns (runs/groute-07),
       so every chain now starts on an rx_clk flop, whose scan input is no
       crossing and needs 0 to 2 delay cells (runs/place-06).
     - shift mode of the sign-off timing, met at every corner
       (runs/signoff-04), ``make scan-sim``
   * - S-4
     - The ECO stage was scripted but stopped in this OpenROAD, so it was
       kept out of the chain and the last violations had no scripted fix.
     - moderate
     - The stage's own extraction had reordered the routed wires and
       dropped the router's patches. It now reads the route stage's SPEF,
       routes only the changed nets (0 violations on a small SRAM block,
       runs/eco-04) and sits between the detailed route and the final
       database.
     - runs/eco-04; on the chip, runs/eco-05 and runs/eco-07, whose
       result the sign-off's timing judged (one setup endpoint left)
   * - S-5
     - A line of about 268 dense changes that ends in three long jumps, then
       the next line. The expander's two-entry fill queue is still writing
       the first line's fill ranges while the next line's first change
       waits, so the next header leaves 304 to 322 cycles after the one
       before, 10 to 13 cycles over the limit of the line's bound.
     - moderate
     - The fill queue holds eight ranges, so the jumps, the line end and the
       next line's first range all fit, and the fills drain during the next
       line.
     - ``+test=lines +case=dense_jumps``: 274, 284 and 288 cycles against
       294, 301 and 311 (runs/rtl-fill-02)
   * - S-6
     - The expander's staging registers, added with the staged writes, stand
       at the raster SRAM's pins and feed the lane clock gate's enable. The
       gate's clock arrives about 2.6 ns before the lane's registers, so
       the path from line_staged to lane 3's gate missed by 2.25 ns placed,
       where pass C2's RTL met by 0.52 ns.
     - moderate
     - A registered clock request covers the staging registers, since each
       is loaded only from state that requested the clock the cycle before.
       It is part of the release 1.1 RTL (commit 3b73795).
     - the gating checks of the sign-off timing on release 1.1's final
       database (runs/droute-08), met after the ECO stage buffered the weak
       drivers that still reach the gates from the lane's other request
       terms; ``tb/lane_check.sv`` checks the request (runs/rtl-lane-check-01)
   * - D-1
     - No lane is free in the copy cycle, so the pick falls back to lane 0.
       Lanes 0 and 2 were reset together and the plane's previous band was
       in lane 2. When both resets end at the edge into the decision cycle,
       the header takes lane 0, which no pick chose, instead of going back
       to the copy cycle and taking lane 2.
     - minor
     - The copy cycle registers whether its pick is free and stays free
       (``chosen_free``), and the decision takes only such a pick. The
       pipeline model keeps the same flag and covers a pick made again
       after a reset ended.
     - ``resets`` (lane pick after lane resets, which fails on the first
       version of the change); ``make model``
   * - D-2
     - The decision still read the lane clears through the picked lane's
       free bit, so the clears stayed on the path into every lane's record
       enables, against what the change set out to do.
     - minor
     - ``chosen_free`` is made in the copy cycle from ``lane_clear``, which
       equals the registered clear in the decision cycle, so the decision
       reads no clear at all.
     - placement timing of the change (runs/rtl-dispatch-01)
   * - S-7
     - The hold repair at global route put delay cells where lane 3's clock
       read up to 1.6 ns late. Routed, that clock came back early and the
       cells stayed: eleven of them (about 7 ns at the slow corner) on
       line_pop[3] to lane 3's line_count_queued, which missed setup by
       0.263 ns at sign-off.
     - moderate
     - The ECO stage swaps each delay cell on a path under 0.1 ns of setup
       slack for the fastest cell that keeps hold over 0.05 ns at both
       corners (27 of 132 made faster).
     - sign-off timing of the ECO stage's result (runs/eco-07)
   * - S-8
     - The tap mode kept rx_stall's rx_clk budget and spi_miso's core_clk
       bound, which only the TAP's update register reached there, since
       function launches into the EXTEST pins are false in that mode
       (-2.648 and -0.093 ns).
     - minor
     - In the tap mode those pins keep only their TCK budget, which the
       tester samples on; their function budgets stand in func and mbist.
     - tap mode of the sign-off timing (runs/eco-07), early check
       (runs/signoff-06)
   * - S-9
     - The tree builder hung registers straight on level-5 and level-6
       buffers up to 265 um away, and boundary register cells sit up to
       1.3 mm from their tck buffer: clock pin slew up to 246 ps at the
       typical corner against 150 ps.
     - minor
     - The ECO stage puts a buf_4 beside every such register before it
       times anything (30 buffers on pass F).
     - clock checks of the sign-off timing (runs/eco-07)
   * - R17-1
     - The six drop_copy registers share reset, line reset and next-state
       function, so they stay equal, but nothing checks it, and a plain
       equivalence check will not match six registers to one.
     - note
     - Checked as an invariant, with the three pick_head copies against the
       FIFO head.
     - ``make engine-proof`` (k-induction, runs/rtl-engine-proof-01) and
       ``tb/engine_check.sv`` in ``make inside``
   * - R17-2
     - The gain needs all six copies to survive flat synthesis, with the
       keep attribute on the process only, and the comment named four load
       groups for six copies.
     - risk
     - The comment names the six loads. The synthesized netlist holds all
       48 copy flops (12 a lane).
     - runs/rtl-drop-01 (netlist count and the flag paths by lane)
   * - R17-3
     - fill_next (window copy) and fill_place (place copy) are always equal
       only through R17-1.
     - note
     - Asserted.
     - ``make engine-proof``
   * - R17-4
     - The head line's plane and band are taken from the newest line push,
       which is right only while every line of a band carries the band's
       tag, and the expander does not check that.
     - note
     - Checked while the fill queue holds a range.
     - ``tb/lane_check.sv`` in ``make inside`` (runs/rtl-lane-check-01)
   * - R17-5
     - The queue's count, any and full flags agree, and a push never meets
       a full queue, but no assertion holds them, and the comment on head
       and tail was stale.
     - note
     - The comment is corrected and the invariants are checked.
     - ``tb/lane_check.sv`` in ``make inside`` (runs/rtl-lane-check-01)
   * - R17-6
     - Eight entries absorb a few long jumps, but the specification bounds
       neither the jumps at a line's end nor the header timing that follows.
     - risk
     - The queue has sixteen entries, and a line's descriptor leaves before
       its fills, so its header no longer waits for the second port cycle
       of each jump. A sweep of lines that end in 1 to 24 spread jumps and
       1 to 25 jumps of 64 pixels holds each line's lane time to its bound
       and each vertical-coded line's header to its changes plus 16. Lines
       with 24 such jumps are paced by the output port, 264 cycles apart
       against 262, and that miss is listed in ``signoff/pending``.
     - ``make fill-sweep`` (runs/rtl-fill-04)
   * - R17-7
     - The registered clock request is safe only while each staging register
       is set in a cycle whose clock was already requested, and nothing
       checks that.
     - note
     - staging_busy must imply the gate's enable, and each staging load
       must come with busy.
     - ``tb/lane_check.sv`` in ``make inside`` (runs/rtl-lane-check-01)
   * - R17-8
     - The request register runs on the ungated clock with inputs from the
       lane's gated branch, so it shortens the gate's enable path only if it
       is placed near the gate.
     - risk
     - Placement and routing of the frozen RTL.
     - the enable paths of the tree and route stages (runs/droute-08)
   * - R17-9
     - The specification did not describe the change set: the clock
       overrun of one cycle, the cell count and the freeze commit.
     - note
     - The clocks table, the expander section, the size table and the
       freeze section name them.
     - size check on 3b73795 (89,215 logic cells)
