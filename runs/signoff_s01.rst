s01: first full sign-off, on run r06
====================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on the layout of run r06 (commit 8df8769),
every check at level ``pbd`` in both modes at SS, TT and FF. It took 99 minutes. The verdict
line and the check lines, as printed (times left out)::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: fails from seed1, seed3, ones: BENCH FAIL, after:
            [0.472 ns] ERROR decode done for slot 30 with no command outstanding
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF FAIL pbd (not signed off): 27 passed; failed: gatesim; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Figures of the run: worst setup slack 93.6 ps (SS, func), worst hold slack 10.0 ps (FF),
clk latency 282 ps at SS with 23.4 ps of skew, static IR drop 1.78% (12.5 mV), power 113.0 mW
of which the macros 72.1 mW, 97,208 placed cells, 16,017 um2 of standard cells, 0 DRC
violations judged (78,672 markers in 13 rules that stock blocks break too, which the deck
does not judge; the deck ran on 131 of 651 windows), line coverage 100%, branch coverage
99.2%, mutants killed 96.7% (control 90.0%).

The project's own checks, run after it by the same target, all passed: Vt mix (0% SLVT),
macro set in every netlist, hit latency, scan shift through every chain, four-state reset,
the floorplan check and the abstract check.

The gatesim failure was in the bench, which read the outputs before the first reset had
reached them; it is fixed for run r07.
