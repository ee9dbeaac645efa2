release-01: signoff run --release
=================================

``signoff run signoff/goldenrod.toml --release -j 8 --out
build/signoff/release`` ran once, from a clean clone of commit 8723e66 whose
``build/`` pointed at the closing run's build of runs/signoff-07. Those
built files are the ones that a clean ``make signoff`` of 8723e66 makes
again (runs/signoff-08): the final database and the synthesized netlist
carry the same content (the same SHA-256 for the database; the netlists
differ only in the clone's folder name in their ``src`` attributes), and
KLayout's layout comparison of the two final GDS files reports them equal
(the same comparison reports pass F's earlier GDS as different). The
commits between ac313fc and 8723e66 change only the sign-off
configuration's crossing list, records and documents. The lock was
compared. The run took 84 min 40 s, with DRC done after 5,054 s::

  PASS  lock 2/2, design 14/14, size 2/2, structure 7/7, bench 16/16,
        equiv 6/6, placement 3/3, crossings 17/17, coverage 3/3,
        antenna 1/1, grid 11/11, parasitics 3/3, electrical 37/37,
        corners 18/18, macros 15/15, gatesim 22/22, exceptions 3/3,
        constrained 33/33, clocks 47/47, sdc 44/44, power 5/5,
        routing 5/5, ir 2/2, mutants 2/2, rtl 6/6, lvs 29/29, drc 3/3,
        goals 4/4, record 17/17
  FAIL  slack        78 of 81 items passed, 1522 s
        fail setup/func/slow_1p08V_125C: -0.23921 ns (at least 0),
        u_core.g_lane[1].u_lane.u_engine.drop_word$_DFF_PN0_/Q to
        u_core.g_lane[1].u_lane.u_engine.b2_ready$_DFF_PN0_/D;
        1 of 23594 endpoints miss (the same in mbist and tap)
  N/A   frozen, rebuilt, levels, faults
  SIGNOFF FAIL goldenrod (not signed off): 29 passed; failed: slack

The release bars allow nothing open, so the setup row of
``signoff/pending``, which an ordinary run reads as open, fails this run.
Every other check passes, and the record check finds the 17 figures of
``runs/signoff.csv`` unchanged. Release 1.0 is therefore not signed off.
