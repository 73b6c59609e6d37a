=====================================
Run 34: the release bars of 1.2
=====================================

Run 34 was ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit d22eeba, which holds run
33's record (``runs/signoff.csv``) and the released base's checksums (``tools/released_base.txt``), beside
the lock and with an empty ``build/``. It rebuilt the layout from synthesis to the GDS, and its final stage
gave run 33's figures again (setup +0.124 ns at ss, hold +0.039 ns at ff, no slew pin). The sign-off
command ran in a run of its own after the record was committed, and nothing was pending for it.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 318 s
   PASS  electrical   19 of 19 items passed, 298 s
   PASS  power        5 of 5 items passed, 656 s
   PASS  lvs          10 of 10 items passed, 1147 s
   PASS  drc          3 of 3 items passed, 1939 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tonale_mss: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks then passed as on run 33 (the clock check with its four pending skew misses),
and ``make signoff`` ended with status 0. The other sign-off checks passed as on run 33 (lock, design, size, structure, bench, grid, antenna, macros,
placement, coverage, crossings, equivalence, parasitics, corners, RTL, gate-level simulation, exceptions,
constrained, clocks, SDC, mutants, IR drop and routing). The record check passed on its 18 items against the committed record of run 33. The figures that the
command wrote out were run 33's: setup +0.12396 ns, hold +0.039031 ns, 218.88 mW, 1.3186e6 um2 of cells and
5.38e6 um of wire.

``.ci/run`` passed in a clean clone of the same commit, d22eeba, with an empty ``HOME``: 20 of 20 steps in
1,540 s, with the layout at full size, the spare report's and the change stage's self-tests among them.
