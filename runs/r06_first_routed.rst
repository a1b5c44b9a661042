r06: first routed run and first full sign-off
=============================================

r06 took the netlist of commit 1541800 (outline frozen at commit adeb861, flow of commit
8df8769) through the clock trees, global and detailed routing, the ECO stage and the final
database, with 8 threads. Sign-off run s01 judged its final layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Hold WNS, SS / FF
     - Global-route overflow
   * - Clock trees (before repair)
     - +27.8 ps
     - -49.1 / -36.6 ps
     - .
   * - Global route, before repair
     - -84.5 ps
     - -6.3 / -9.1 ps
     - 23 gcell edges
   * - Global route, after repair
     - +85.1 ps
     - +24.4 / +8.8 ps
     - 40 gcell edges, at most 2 tracks over
   * - Detailed route
     - +97.6 ps
     - +18.8 / +3.4 ps
     - 0 router violations
   * - ECO stage
     - +97.6 ps
     - +27.6 / +10.4 ps
     - 0 router violations

The clk tree reached its registers in 293.6 to 308.9 ps (15.3 ps of skew by the tree
builder) and the hclk tree in 74.2 to 75.7 ps.

Every overflowing gcell edge lay in the lowest 4 um of the die from x = 87.8 to 104.9 um,
that is across the bottom of macro b1_hi, and was horizontal. The nets were the read data of
banks 0 and 1: each bank had its own 256-bit output register in its pair channel, and both
buses crossed b1_hi on M6, the one horizontal layer over the macro, to the bank select in the
middle gap, whose cells the vertex pins pull to the south edge. A scratch global route of the
clock-tree database with 200 congestion iterations still ended 25 tracks over on 23 edges,
so the cause was the demand, not the router's effort. Detailed routing absorbed the overflow with no violation, but the
fix went into the RTL: the bank registers were replaced by one register a side behind a
two-bank select (run r07).

The first full sign-off (s01, 99 minutes at 4 jobs) failed one check, gatesim: every
gate-level run from the random and all-ones start states stopped at the first edge, because
the bench took a power-up value of ``tl_done_valid`` as a decode-done. The bench was fixed
for r07. Every other check passed or had nothing to judge; see ``signoff_s01.rst``.
