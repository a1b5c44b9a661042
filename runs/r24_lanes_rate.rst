r24: decode rate at the accepted LANES values
=============================================

The requirements set the decode rate at ``LANES``/8 vertices per cycle,
with ``LANES`` planned at 8 and accepted from 6 to 10. The design is built
and signed off at 8 lanes only. This run measured the rate at the other
four accepted values on the RTL of commit 9dad54e (unchanged since
31d5453), by ``make bench-lanes``: the workload run of the bench at each
value, with the parameter overridden from a second top, and
``scripts/lanes_rate.py`` comparing each figure with ``LANES``/8. The
workload decodes 89 blocks of eight planes in at most 32 lines with an L2
latency of 80 cycles. No layout or synthesis was made.

.. list-table::
   :header-rows: 1

   * - LANES
     - Decode rate (vertex per cycle)
     - Required (``LANES``/8)
     - Hits checked
     - Core cycles
     - Result
   * - 6
     - 0.727
     - 0.750
     - 3,294
     - 4,719
     - FAIL
   * - 7
     - 0.800
     - 0.875
     - 3,038
     - 4,464
     - FAIL
   * - 9
     - 1.000
     - 1.125
     - 2,526
     - 3,950
     - FAIL
   * - 10
     - 1.000
     - 1.250
     - 2,526
     - 3,950
     - FAIL

Each run's scoreboard checked every hit with 0 misses, and the one error
in each log was the CONFIG check, which expects 8 lanes and read 6, 7, 9
and 10. The 8-lane figure, 1.000, is the workload run of the sign-off
bench (release 1.6 run). Every rate equals the specification's formula.

At 6 and 7 lanes the cause is the beat planner's rule that a beat holds one
group of one block. A group of eight active planes has 64 residuals and
takes 11 beats at 6 lanes and 10 at 7, the last one partly empty, where
10.7 and 9.1 would meet the rate. Beats that spanned groups but not blocks
would take 43 and 37 beats a block (0.744 and 0.865), still short. At 9
and 10 lanes the cause is the store write port, one vertex a cycle into
the bank of the block's slot. The L2 stream of one line a cycle is a
second bound there: 32/*n* for a block of *n* lines is below 1.125 from 29
lines and below 1.250 from 26.

The design was not changed for these values, so all four stand as misses
of the requirement in the specification (section Decode rate and LANES)
and in the README. ``make bench-lanes`` fails on them.

``make bench-lanes-bad`` fed the script six hand-written bad logs (a rate
0.001 under the bound, an unparsed figure, no figure, a repeated figure, a
folder without a LANES value, a missing log) and one that meets its rate.
It failed each bad log, passed the good one, and failed a call without
logs.

Continuous integration on a clean clone of daca0a4, which runs
``make bench-lanes-bad`` as a step of its own, passed 16 of 16 steps in
1,160 s. A first clone, of c18dc71, had failed that step alone: the bad
logs were named ``workload.log``, which the repository does not commit,
so the one log that must pass was missing.
