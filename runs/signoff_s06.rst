s06: recorded sign-off of release 1.2.1, the grade's bench at 0.833 ns
=====================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from the project's root at
commit f77205c, after ``make handoff THREADS=8`` had rebuilt every stage from
synthesis (the checkout was new). The final DEF is bit for bit that of s05
(sha256 592c01c3...). ``design.json`` gives ``clk`` 0.833 ns, so the bench,
gate simulation, coverage, mutants and the power workload ran at the grade's
clock, with the bench of release 1.2.1 (``doc/verification.rst``, Changes to
the bench against release 1.2; run r13). The sign-off command took 45
minutes at 4 jobs, the whole ``make signoff`` 49.
Its check lines and verdict, as printed (times left out)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    PASS  faults       5 of 5 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS cell flavours: every standard cell of build/pbd/final/pbd.v is LVT, RVT or SLVT

The run wrote ``runs/signoff.csv``, so the record check had nothing to
compare; the release run of 1.2.1 compares with it. Every own check that
``make signoff`` runs after the sign-off passed, the hand-off constraint
check among them (54 of 54 slacks within 2 ps, largest 0.047 ps).

Figures against s05
-------------------

The layout is that of s05, so every layout figure is s05's
(``runs/signoff_s05.rst``): setup +38.9 ps at SS at 0.833 ns, hold +10.2 /
+18.2 / +30.9 ps at FF / TT / SS, ``hclk`` +829.0 ps, shift +439.0 ps,
72,770 cells after synthesis, 82,897 placed, 14,940 um2 of standard cells,
SLVT 0%, leakage 1.374 mW, ``clk`` insertion 268 ps at SS with 28.1 ps of
skew, 788.6 mm of wire, 0 router violations, 0 DRC violations in the judged
windows. The figures that the bench decides:

.. list-table::
   :header-rows: 1

   * - Figure
     - s05 (bench at 0.943 ns, workload at 0.833 ns)
     - s06 (all at 0.833 ns)
   * - Power in the workload at TT
     - 120.486 mW
     - 120.492 mW (macros 75.9 mW)
   * - Energy of the workload
     - 396.6 nJ in 3,292 ns
     - 396.4 nJ in 3,290 ns
   * - Static IR drop, worst rail
     - 2.07%
     - 2.07%
   * - Decode and fetch rate, hit latency
     - 1.000, 1.000, 5 cycles
     - 1.000, 1.000, 5 cycles
   * - Line and branch coverage
     - 100%, 99.2%
     - 100%, 99.2%
   * - Mutants, all and control
     - 96.7%, 90%
     - 96.7%, 90% (the same three survivors)

The workload's power moved by 0.006 mW because its ``hclk`` now starts at a
drawn offset and drifts, which moves its register accesses by a few core
edges. ``redecode,redecode_stalled`` printed 44 hits and 3 misses of the old
block's fetches during the re-decodes.
