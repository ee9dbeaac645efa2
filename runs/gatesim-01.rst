gatesim-01: the spi run on the final netlist
============================================

The closing run of release 1.1 (runs/signoff-09) found one gate-level
failure. Its gatesim check passed 23 of 24 items, and ``final/test=spi``
failed from every start (three seeds and all ones)::

  LINK_ERROR bit 1 across the sweep: 011111111
  case short: 300 link words, 8 lines, 4 bands
  BENCH FAIL 653275.0 ns: decode: 8 lines missing after 345576 ns
  registers: 01=0000 02=0000 03=0f04 04=0000 05=017e 06=c000 07=f40b ...
  BENCH FAIL 3000000.0 ns: watchdog after 3000 us

The same run passes on the synthesized netlist and at RTL. Since commit
69305aa the ``spi`` run holds ``scan_en`` high for 1 us with
``test_mode`` set and the link idle, so that the lane clock checker sees
the gates open (runs/mutants-02). The RTL and the synthesized netlist have
no scan chains, so nothing changes there. On the final netlist the chains
shift for about 118 cycles and every flop takes the chain's contents, so
the chip afterwards holds garbage in every state machine (STATUS 0f04,
BAND_ERROR 017e). The link reset that followed clears only the link, and
the ``short`` case never decodes. A tester resets the chip after a scan
test too, and the integration notes' scan procedure already assumes it.

Fix
---

Commit 0669e76 drives ``rst_n`` low for 100 ns after the scan_en pulse and
test mode, waits 300 ns, enables the link and goes on with the RESET write
check as before. The chip is the same and so is the lane clock check.

We rebuilt the sign-off's gate-level bench by hand from its own command
line (``gatesim/final/build.log.cmd`` of the closing run), with its
flattened final netlist and cell models and the fixed bench, and ran
``+test=spi`` with the sign-off's arguments::

  seed 1, random reset 2:   BENCH PASS   (342 us)
  seed 2, random reset 2:   BENCH PASS
  seed 3, random reset 2:   BENCH PASS
  all ones (reset 1):       BENCH PASS

On a clean clone of 0669e76 the RTL checks pass as well:

=================================================  ============================================
check                                              result
=================================================  ============================================
``signoff run ... --only lock,design,bench,        lock 2/2, design 14/14, bench 17/17,
coverage,mutants``                                 coverage 3/3 (98.5% of lines, 97.2% of
                                                   branches), mutants 2/2 (26 of 30, 16 of 20)
``make inside``                                    INSIDE PASS: 12 runs with 3 checkers
=================================================  ============================================

Not checked
-----------

The sign-off's own gatesim check was not rerun on 0669e76, since that
needs the final netlist of a closing run of that commit. The other 23
gate-level runs are unchanged by the fix.
