Release 1.6
===========

Release 1.6 is the content of commit b8eb9c0, run from a fresh clone of
main (``git clone``, ``build`` a link to an empty folder) at the project's
usual place beside its locked limits, with 8 threads. It adds the
derivative ``pbd_compact`` (run r22, s11) beside pbd, whose layout is
release 1.5.1's. Before the two sign-offs the clone was fast-forwarded to
commit 0c01f70, which adds only s11's and r23's recorded figures to
``runs/signoff.csv`` and the pictures of s11's layout; no RTL, constraint,
flow or layout file changed between the two. ``tb/`` is release 1.2.1's,
locked; its pending list holds mutant 98 and five rows each of the
rehearsal's configurations ``pbd-l2_bubble`` and ``pbd_compact-l2_bubble``,
none of them for ``pbd`` or ``pbd_compact``. The commands and their run
times:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make THREADS=8``
     - 163 s
     - synthesis to pbd's final database; the final DEF is that of s10
       (sha256 d7f89c57...)
   * - ``make CONFIG=pbd_compact THREADS=8``
     - 171 s
     - pbd_compact's final database; the final DEF is that of s11 (sha256
       577934db...)
   * - ``make handoff THREADS=8`` and ``make CONFIG=pbd_compact handoff
       THREADS=8``, side by side
     - 818 s and 788 s
     - GDS, LEF, Liberty at SS and FF, SPEF, six SDC files and the spare
       list of each
   * - ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` and the same with
       ``CONFIG=pbd_compact``, side by side
     - 3,616 s and 3,423 s
     - the sign-off, then the own checks; exit 0 for both
   * - ``make check-handoff-sdc-bad THREADS=8``, for each configuration
     - 63 s and 64 s
     - the hand-off check fails on its bad input as it must (the functional
       SS file with the core clock cut from 833 to 823 ps); exit 0

The verdicts, as printed::

    SIGNOFF PASS pbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS pbd_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

In each, the lock passed 3 of 3 items, the goals 6 of 6, the planted faults
5 of 5 and the record 18 of 18 (pbd against s10, pbd_compact against s11),
and every check passed. Every own check that ``make signoff`` runs after
the sign-off passed, 147 PASS lines and no FAIL for each: the Vt mix, the
macro set, the hit latency (5 cycles), the scan shift of all 36 chains, the
four-state reset run, the spare check, the floorplan check against each
configuration, the abstract check and the hand-off constraint check, which
matched every sign-off slack within 2 ps (largest difference 0.048 ps for
pbd and 0.047 ps for pbd_compact).

Both final DEFs are those of the recorded runs bit for bit. Against the
release bars, pbd meets every one as in 1.5.1; pbd_compact meets all but
two, which r22's three attempts did not close: ``clk`` insertion at SS,
328.0 ps against 318 ps, and 80,622 placed cells against 80,500 (README,
open items; review R43 and R44). Continuous integration (``bash .ci/run``,
empty ``HOME``) on a clean clone of b8eb9c0 passed 15 of 15 steps in
11 min 42 s.
