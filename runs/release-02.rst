release-02: signoff run --release on release 1.2
================================================

``signoff run signoff/goldenrod.toml --release -j 14 --out
build/signoff/release`` ran once, alone on the machine, from the clean clone
of commit 2dc801e and on the build of the closing run (runs/signoff-11),
after that run had ended. It started at 03:38 and ended at 04:57, after
78 minutes, with exit 0. The lock was compared, and the record check
compared the 17 figures of ``runs/signoff.csv`` that the closing run had
written with ``--record``::

  PASS  lock 2/2, design 14/14, placement 3/3, size 2/2, structure 7/7,
        antenna 1/1, bench 17/17, equiv 6/6, coverage 3/3, grid 11/11,
        parasitics 3/3, electrical 37/37, mutants 2/2, slack 81/81,
        corners 18/18, macros 15/15, crossings 17/17, gatesim 24/24,
        exceptions 3/3, constrained 33/33, clocks 47/47, sdc 44/44,
        power 5/5, routing 5/5, ir 2/2, rtl 6/6, drc 3/3 (3,224 s),
        lvs 29/29 (4,660 s), goals 4/4, record 17/17
  N/A   frozen, rebuilt, levels, faults
  SIGNOFF PASS goldenrod: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals the closing run's. DRC took 3,224 s here against
8,067 s in the closing run, which shared the machine with the MBIST drop
variant, the netlist checks, the hand-off and CI.

The release bars read only the sign-off command's own checks. The rows of
``signoff/pending`` (``fill-sweep``, ``line-bound`` and ``three-lanes`` at
2dc801e, and ``placed-setup`` since) have keys of the project's own, so
they are outside this verdict, and the targets that they list are still
missed.
