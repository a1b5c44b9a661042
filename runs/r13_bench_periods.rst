r13: why the bench of release 1.2 missed its stalled re-decode case, and the phases of the crossings
====================================================================================================

Release 1.2 signed the 1.20 GHz grade off with the bench at 0.943 ns, because
its run ``redecode,redecode_stalled`` failed its own scenario check at
0.833 ns (``stalled re-decode case not reached``). Before the bench was
changed, this record traces why, and measures at which phases of ``clk`` the
register crossings are exercised. It then gives the same figures for the
mended bench of release 1.2.1. No RTL, constraint, floorplan or flow changed.

Runs
----

All at commit f77205c, in the two-state simulator that sign-off uses, with
the bench built once for each bench by ``scripts/bench_periods.py``:

- ``make bench-trace THREADS=6`` (2 min 42 s): both benches, 1.2's taken
  from commit 422596e by ``git archive``, with the passive trace monitor
  ``tests/bench_trace/pbd_bench_trace.sv`` bound in, all twelve runs at each
  of 17 core periods (0.80 to 0.94 ns every 0.01 ns, 0.833 and 0.943 ns);
  then ``redecode_stalled`` alone with seeds 1 to 60 at the same periods on
  both benches; then ``redecode,redecode_stalled`` at 0.833 ns with
  ``+trace_edges``, which prints the store's claims, the accepted fetches
  and decode commands, ``tl_fet_ready`` while a fetch waits or the sink is
  held, and the decode-done pulses, edge by edge.
- ``make bench-periods-1.2 THREADS=6``: 1.2's bench without the monitor,
  passing only where it fails at 0.82 to 0.84 ns. It did.
- ``make bench-periods THREADS=8``: the mended bench without the monitor.

The monitor changes no stimulus: 1.2's bench failed the same runs with and
without it.

1.2's bench over the periods
----------------------------

8 of 204 runs fail, all ``redecode,redecode_stalled``, each with ``stalled
re-decode case not reached: output queue full only at edge Q, decode-done at
edge D``, where the case needs Q at most D - 33. No scoreboard, protocol or
other check fails.

.. list-table::
   :header-rows: 1

   * - Period (ns)
     - Q
     - D
   * - 0.82
     - 4578
     - 4610
   * - 0.83, 0.833, 0.84
     - 4577
     - 4609
   * - 0.88
     - 6735
     - 6767
   * - 0.92
     - 4132
     - 4164
   * - 0.93, 0.94
     - 3940
     - 3972

The run passes at 0.80, 0.81, 0.85 to 0.87, 0.89 to 0.91 and 0.943 ns.
With seeds 1 to 60, ``redecode_stalled`` alone fails 677 of its 1,020 runs
on 1.2's bench, at every period, always with the same message. The passes of
seed 1 at 0.80 and 0.85 ns are the luck of the draw, not a property of those
periods.

The cause
---------

The edge trace at 0.833 ns shows the failing round (1.2's bench):

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 4517
     - first fetch of the old block taken, before the command (one early
       fetch in this round)
   * - 4519
     - new block's decode command taken for slot 23
   * - 4522, 4529, 4530, 4532
     - fetches 2 to 5 taken; five outstanding, ``vx_ready`` held low
   * - 4534 to 4574
     - ``tl_fet_ready`` low at every even edge and high at every odd edge
   * - 4575
     - claim (56 edges after the command)
   * - 4576
     - sixth fetch offered, ``tl_fet_ready`` low
   * - 4577
     - sixth fetch taken: two edges after the claim
   * - 4609
     - decode-done, 34 edges after the claim and 90 after the command

1.2's bench planned the sixth fetch ``span - 34 + r`` edges after the
command, with ``span`` the decode time measured once on a warm block (90
edges, the same in every round at every period: all 1,020 runs above show
90) and ``r`` drawn from -3 to +1, so for an edge from three before to one
after the claim. With five fetches outstanding and the sink stopped, the
fetch port decides ``tl_fet_ready`` an edge ahead and counts a fetch that it
might take at a high edge, so the signal alternates. A fetch offered at a
low edge is taken one edge later. Planned for the edge after the claim
(``r`` = +1) and offered at a low edge, the sixth fetch is taken two edges
after the claim, 32 before decode-done, and the round fails. The fetch was
also queued by the test at a rising edge, where the driver may run before or
after the test; in this simulator it ran after, so the plan held to the
edge.

The period does not move the decode time or the claim. It moves the random
draws: the bench's one generator is drawn at every core edge by the L2
driver (``l2_req_ready``, even with no gaps asked), so the draws of a round
depend on the core edge at which it makes them, and the start-up (the
``hresetn`` pulse and the STATUS polls on ``hclk``, ``rst_n`` released
0.123 ns after an edge) and every register access take a number of core
edges that depends on the ratio of the clocks. Each period thus picks one
of several draw sequences; the failing rounds above lie at different edges.

The phases of the crossings
---------------------------

The monitor takes, at each rising edge of ``hclk``, the time since the last
rising edge of ``clk``, to the ps, over all ``hclk`` edges and over those
that start an AHB transfer to this block. In 1.2's bench ``hclk`` runs at
2.5 ns from 0.37 ns in every run. In ``redecode,redecode_stalled``: at
0.80 ns, 2,383 ``hclk`` edges fall at 8 phases, and its 8 transfers at 7
phases; at 0.833 ns (2.5 ns is 3.0012 core periods, so the edges move 1 ps a
cycle) the 2,495 edges fall at all 833 phases, but the 8 transfers all start
between 355 and 387 ps; at 0.943 ns, 943 phases and transfers from 29 to
928 ps. Over the twelve runs:

.. list-table:: Transfers of all twelve runs
   :header-rows: 1

   * - Period (ns)
     - 1.2: distinct phases
     - 1.2: largest gap (ps)
     - 1.2.1: distinct phases
     - 1.2.1: largest gap (ps)
   * - 0.80
     - 8
     - 100
     - 324
     - 12
   * - 0.81
     - 79
     - 20
     - 309
     - 12
   * - 0.82
     - 41
     - 20
     - 321
     - 18
   * - 0.83
     - 82
     - 20
     - 336
     - 12
   * - 0.833
     - 298
     - 30
     - 330
     - 11
   * - 0.84
     - 42
     - 20
     - 333
     - 11
   * - 0.85
     - 17
     - 50
     - 330
     - 12
   * - 0.86
     - 43
     - 20
     - 349
     - 14
   * - 0.87
     - 85
     - 20
     - 343
     - 12
   * - 0.88
     - 44
     - 20
     - 350
     - 16
   * - 0.89
     - 89
     - 10
     - 356
     - 15
   * - 0.90
     - 9
     - 100
     - 356
     - 11
   * - 0.91
     - 89
     - 20
     - 355
     - 14
   * - 0.92
     - 46
     - 20
     - 356
     - 11
   * - 0.93
     - 91
     - 20
     - 350
     - 17
   * - 0.94
     - 47
     - 20
     - 362
     - 18
   * - 0.943
     - 330
     - 17
     - 354
     - 13

At 0.833 ns the twelve runs of 1.2's bench cover the range fairly, since the
runs with many register accesses (``random``, ``stop``) last long enough for
the 1 ps drift; a single run does not. At periods that divide 2.5 ns into a
short ratio (0.80, 0.85, 0.90 ns) the crossings met ``clk`` at a few fixed
phases in every run.

The mend
--------

Stimulus only, every check kept (``doc/verification.rst``, Changes to the
bench against release 1.2): the sixth fetch is offered from an edge between
four before the claim and the claim, in turn over the rounds, so it is taken
no later than one edge after the claim whatever the parity of
``tl_fet_ready``; the others are moved below it where they would queue; each
fetch is queued at a falling edge; ``hclk`` starts at an offset and each of
its cycles lasts 2.501 to 2.509 ns, drawn per run. The scoreboard also
checks the claim outcome exactly (review finding R22).

After the mend, in the same runs: 204 of 204 runs pass at the 17 periods,
with and without the monitor; ``redecode_stalled`` alone passes 1,020 of
1,020 with seeds 1 to 60, with at least 2 of the old block's fetches missing
after the claim in every run. In the edge trace at 0.833 ns the sixth fetch
is taken from four edges before to one edge after the claim over the twelve
rounds; in the round with the command at 4527 it was offered at 4582, one
edge before the claim, at a low edge, and taken at 4583, the claim's edge,
and missed. ``redecode,redecode_stalled`` prints 44 hits and 3 misses of the
old block's fetches during the re-decodes at 0.833 ns. At the slowest
period the twelve runs took at most 1.9 s together in these sweeps, within
the bench's 40 s. ``make bench-grade`` then ran the twelve runs at 0.833 ns
in the four-state simulator: all passed.
