handoff-02: hand-off views and test results on the closing run's final netlist
==============================================================================

``make -j3 handoff`` in a worktree of commit 77af820 whose ``build/flow``
pointed at the closing run's build (runs/signoff-07: RTL 99549fc, the ECO
stage of commit ac313fc), while that run's DRC went on: every view in
8 min 41 s, 27 files in the MANIFEST. ``make signoff`` builds the same
views again from the same database at its end.

- GDS with seal ring and fill (the one that the closing run's DRC and LVS
  judged), the final netlist and its power-aware version, the scan chain
  list.
- LEF abstract, read back against the database: ``ABSTRACT PASS: 3242.6 x
  3242.6 um, 59 pins as in the database, 22322 obstruction shapes``.
- Liberty at the slow, typical and fast corners, one OpenROAD session per
  corner, each with its SPEF; SPEF at the nominal, slow and fast extraction
  corners; the SDC of each mode (func, shift, mbist, tap) written from the
  final database.
- Pad list: ``PADCHECK PASS: 75 pads, 55 signal pins as in
  doc/interface.rst, 20 supply pads as in doc/integration.rst``, and equal
  to the committed ``doc/padlist.csv``.

Scan shift through every chain on the final netlist::

  chain  scan in      scan out      flops  core_clk  rx_clk  falling  shift delay  lockup latches
      0  rx_data[0]   rx_data[8]     1357      1356       1        0         1357  scan_lockup_0 (rx_clk to core_clk)
      1  rx_data[1]   rx_data[9]     1356      1355       1        0         1356  scan_lockup_1 (rx_clk to core_clk)
      2  rx_data[2]   rx_data[10]    1355      1354       1        0         1355  scan_lockup_2 (rx_clk to core_clk)
      3  rx_data[3]   rx_data[11]    1355      1317      38        0         1355  scan_lockup_3 (rx_clk to core_clk)
      4  rx_data[4]   rx_data[12]    1357      1356       1        1         1356  scan_lockup_4 (rx_clk to core_clk)
      5  rx_data[5]   rx_data[13]    1356      1192     164        0         1356  scan_lockup_5 (rx_clk to core_clk)
      6  rx_data[6]   rx_data[14]    1356      1355       1        0         1356  scan_lockup_6 (rx_clk to core_clk)
      7  rx_data[7]   rx_data[15]    1351       994     357        0         1351  scan_lockup_7 (rx_clk to core_clk)
  8 chains of 1351 to 1357 flops (0.44% apart), 8 lockup latches
  SCAN SHIFT PASS: 8 chains shift 1549 cycles at 40 ns
  SCAN PASS: 8 chains shift exactly the delay expected from the list (1351 to 1357 cycles) with 8 lockup latches

The pattern is 0011 0101 repeated, then a random tail, driven 10 ns after
each rising edge at 40 ns. Hold in scan shift is not a result of these
functional simulations: it comes from the sign-off timing of the shift mode,
met at the slow, typical and fast corners in the closing run
(runs/signoff-07).

MBIST started and read through the TAP on the final netlist, clean and with
one stuck bit injected into macro 5 at address 347::

  MBIST PASS: 13 macros pass March C-, done read after 5195 core_clk cycles (limit 50000)
  MBIST     5  lane 2 change A         1  347
  MBIST PASS: only the faulty macro 5 (lane 2 change A) fails, first failing address 347 as injected, done read after 5195 core_clk cycles
  MBIST-SIM PASS: clean run passes, faulty run reports macro 5 at address 347

In the clean run every macro reads fail 0 and first failing address 0.
``make xprop`` on the same netlist: ``XPROP PASS: 8 control outputs known
in 23090 samples over 23090 ns from reset, tdo known in 175 shift cycles``.

Gaps, as in handoff-01: the Liberty models have no arcs for the
bidirectional rx_data pins, and the output port's arcs come only from tck;
each corner's ports report covers those pins. These views come from a
database that is not signed off (one setup endpoint, runs/signoff-07), so
they are not a release.
