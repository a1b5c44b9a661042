r07: one bank register a side
=============================

r07 is r06's flow on the RTL of commit 609040e, in which each side of the store (banks 0
and 1 west, 2 and 3 east) registers the bank read of its two behind a two-bank select, and
the vertex queue selects a side, in place of a 256-bit register for every bank. The bench of
commit 7992365 no longer reads the outputs before the first reset reaches them. Run with 8
threads; sign-off run s02 judged its final layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - Cells after synthesis
     - 72,134
     - 73,709
   * - Registers
     - 23,582
     - 23,069
   * - Scan chains on clk
     - 35 of 668 to 669
     - 35 of 653 to 654
   * - clk tree latency, skew (tree builder)
     - 293.6 to 308.9 ps, 15.3 ps
     - 322.2 to 343.3 ps, 21.1 ps
   * - Setup WNS, SS, after the clock trees
     - +27.8 ps
     - -75.3 ps
   * - Global-route overflow before repair
     - 23 gcell edges
     - 4 gcell edges
   * - Global-route overflow after repair
     - 40 gcell edges, at most 2 tracks
     - 4 gcell edges, 1 track each
   * - Setup WNS, SS, after global-route repair
     - +85.1 ps
     - +48.6 ps
   * - Detailed-route violations
     - 0
     - 0
   * - After the ECO stage, setup SS / hold SS / hold FF
     - +97.6 / +27.6 / +10.4 ps
     - +53.4 / +23.9 / +10.6 ps

The overflow over macro b1_hi is gone. The four edges left lie at x = 87.2 to 87.8 um, in the
halo beside b1_hi's pin edge, between y = 1.7 and 10.8 um, where the rd_out pins of b1_hi are
reached on M4; each is one track over the derated capacity with free tracks left, and
detailed routing closed them with no violation.

Registers fell by 513 and cells rose by 1,575: the flops went, and the two-bank selects came
in front of the remaining registers. Setup after the tree was worse than in r06 and was
repaired at global route; the worst slack after routing, +53.4 ps, has 5.7% of the period in
hand. The longer clk tree (about 30 ps more insertion) follows from the changed register
placement; skew is still within the tree's 25 ps bound.
