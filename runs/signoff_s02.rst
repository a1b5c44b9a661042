s02: full sign-off on run r07
=============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on the layout of run r07, with the RTL and
bench of commit 7992365, every check at level ``pbd`` in both modes at SS, TT and FF. It took
86 minutes at 4 jobs. The check lines and the verdict, as printed (times left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         (no locked limits found beside the work tree; line shortened here)
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  macros       11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pbd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable because the run stood in a second work tree, beside which
no locked limits lie. The continuous-integration run of the same content compared them and
passed.

Figures of the run: worst setup slack +49.8 ps (SS, func), worst hold slack +10.2 ps (FF;
+17.0 at TT, +23.3 at SS), shift setup slack +0.72 ns, clk insertion delay 311 ps at SS with
29.1 ps of skew, port skew 12.9 ps, static IR drop 1.92% (13.4 mV), power 111.7 mW in the
workload at TT of which the macros 72.1 mW (estimates, typical-only macro views), 73,699
cells after synthesis and 100,059 placed, 15,981 um2 of standard cells, 0 judged DRC
violations (76,948 markers in 14 rules that stock blocks break too, which the deck does not
judge; the deck ran on 131 of 651 windows), lines 100%, branches 99.2% (252 of 254),
mutants 96.7% (29 of 30), control mutants 90% (18 of 20), with the three survivors of
``doc/verification.rst``.

The own checks that the target runs after it all passed: Vt mix (0% SLVT of 100,059 cells),
the macro set in the synthesized, placed and final netlists, the hit latency (5 cycles over
all runs), the scan shift through all 36 chains, the four-state reset, the floorplan check
and the abstract check.
