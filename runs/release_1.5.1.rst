Release 1.5.1
=============

Release 1.5.1 is the content of commit 74c96d5, run from a fresh clone of
main (``git clone``, ``build`` a link to an empty folder) at the project's
usual place beside its locked limits, with 8 threads. It keeps pair 1's
write-pin band out of global placement and offers the clock tree builder
``BUFx4f`` to ``BUFx8`` (run r20); the RTL, constraints, outline, pins, M7
bands, spare plan and bench are release 1.5's. ``tb/`` is release 1.2.1's
(commit e538598), locked; its pending list holds mutant 98 and five rows of
the rehearsal's own configuration ``pbd-l2_bubble``, none of them for
``pbd``. The commands and their run times:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make THREADS=8``
     - 128 s
     - synthesis to the final database; the final DEF is that of s10
       (sha256 d7f89c57...)
   * - ``make handoff THREADS=8``
     - 676 s
     - GDS, LEF, Liberty at SS and FF, SPEF, six SDC files, the spare list
   * - ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
     - 3,065 s
     - the sign-off, then the own checks; exit 0
   * - ``make check-handoff-sdc-bad THREADS=8``
     - 65 s
     - the hand-off check fails on its bad input as it must (the three
       setup items of the functional SS file, with the core clock cut from
       833 to 823 ps); exit 0

The sign-off's check lines and verdict, as printed (times left out)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  macros       11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS pbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check that ``make signoff`` runs after the sign-off passed (146
PASS lines, no FAIL), among them::

    PASS cell flavours: every standard cell of build/pbd/final/pbd.v is LVT, RVT or SLVT
    PASS slvt share: 0.00% (limit 25%), LVT 35905, RVT 44398, SLVT 0 of 80303 standard cells (0 physical-only cells and 10 macros not counted)
    PASS synth withdrawn macro: 0 instances of fakeram7_256x256 in build/pbd/synth/pbd.v
    PASS bench runs: 12 of 12 runs pass, bench status pass in build/signoff/pbd/report.json
    PASS hit latency: longest hit 5 cycles over all runs (limit 6), 5 in the workload run
    PASS chains cover the scan flops: 23069 of 23069 scan flops on 36 chains
    PASS four-state start: l2_req_valid, vx_valid and tl_done_valid are X before the first edge
    PASS reset simulation: ran to its end (exit status 0)
    PASS count by type: 1649 spare cells in 97 clusters
    PASS spares: 0 items failed
    PASS outline: core width to height 1.5000 (target 3:2)
    PASS die outline: die width to height 1.5000 (target 3:2)
    PASS hand-off constraints: 0 items failed

The record check compared the figures of ``pbd`` with those of s10 in
``runs/signoff.csv`` (18 of 18 items passed), and the final DEF is s10's bit
for bit. The hand-off constraint check matched all 55 sign-off slacks
within 2 ps (largest difference 0.048 ps). Commits after 74c96d5 add the
integration notes, the README's build table and this record, and the
rehearsal run on this layout; they change no RTL, constraint or layout
step.
