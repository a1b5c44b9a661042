s05: recorded sign-off of the 1.20 GHz speed grade
==================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from the project's root at
commit 33d7b08, on the layout that ``make finish THREADS=8`` had built from
the grade's constraints (commit 4cf13f5; the flow, RTL and floorplan of
release 1.1, with synthesis now building for 0.833 ns, run r12), after
``make handoff THREADS=8``. The sign-off command took 50 minutes at
4 jobs, the whole ``make signoff`` 53.
Its check lines and verdict, as printed (times left out)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  macros       11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    PASS  faults       5 of 5 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The run wrote ``runs/signoff.csv``, so the record check had nothing to
compare; the release run of 1.2 compares with it.

A first start of this run, on commit 7828ee8 with ``design.json`` giving
0.833 ns as the bench's period, ended ``SIGNOFF FAIL pbd: 25 passed;
failed: bench, coverage, mutants, gatesim``: the locked bench's
``redecode,redecode_stalled`` run did not reach its stalled re-decode case
at 0.833 ns (the fetch that fills the output queue was accepted 32 edges
before decode-done, where the case needs 33), on the RTL and on both
netlists, and coverage and mutants need every run to pass. No scoreboard or
protocol check failed. Every other check of that start passed, the layout
checks on this same layout among them, and its record, written although the
run failed, was not kept. Commit 5f3b261 gives the bench the specification's
0.943 ns and runs the workload for power at 0.833 ns (``doc/verification.rst``,
speed grade); ``make bench-grade`` keeps the twelve runs at 0.833 ns as a
listed miss. The layout was not rebuilt: ``design.json``'s period is read by
no flow step, and the release run of 1.2 builds everything afresh.

Figures against 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (s04 and its release run), 0.943 ns
     - s05, 0.833 ns
   * - Setup slack, SS, func
     - +85.5 ps
     - +38.9 ps
   * - Hold slack, FF / TT / SS
     - +10.0 / +17.0 / +31.1 ps
     - +10.2 / +18.2 / +30.9 ps
   * - ``hclk`` setup slack, SS
     - +833.1 ps
     - +829.0 ps
   * - Shift setup slack, SS
     - +723.0 ps
     - +439.0 ps
   * - ``clk`` insertion delay, SS / TT / FF
     - 315 / 239 / 196 ps
     - 268 / 205 / 169 ps
   * - ``clk`` skew, port skew
     - 31.5 ps, 11.5 ps
     - 28.1 ps, 15.5 ps
   * - Synthesized cells
     - 73,699
     - 72,770
   * - Placed standard cells
     - 83,885
     - 82,897
   * - Standard-cell area
     - 15,088 um2
     - 14,940 um2
   * - SLVT share
     - 0.0%
     - 0.0%
   * - Hold buffers: D pins, other logic, macros, scan inputs only
     - 2,528: 1,875, 220, 163, 269
     - 2,501: 1,811, 157, 256, 277
   * - Power in the workload at TT
     - 111.6 mW
     - 120.5 mW
   * - of it outside the macros
     - 39.5 mW
     - 44.6 mW
   * - Energy of the workload
     - 415.2 nJ in 3,719 ns
     - 396.6 nJ in 3,292 ns
   * - Leakage at TT, of it standard cells
     - 1.374 mW, 0.085 mW
     - 1.374 mW, 0.085 mW
   * - Static IR drop
     - 1.89%
     - 2.07%
   * - Scan chain length, flop to flop
     - 84.8 mm, 72.9 mm
     - 74.8 mm, 62.6 mm
   * - Wire length
     - 823.1 mm
     - 788.6 mm
   * - Global route, edges over the derated capacity
     - 9, one track each
     - 8, one track each
   * - DRC, judged windows
     - 0 violations
     - 0 violations

The shift mode's worst path is now the control crossing
``u_regs.u_control_send.held[0]`` to ``u_ctrl.u_control_receive.value[0]``
under its bound of one core period, 833 ps: 378 ps through four inverters
from the register block at the east edge. 1.1's was ``rst_n`` under 943 ps. Power rose with the clock: outside the macros it is 44.6 mW against
39.5 mW, 1.13 times, as 0.943/0.833 is; the workload takes 12% less time and
its energy fell by 4%, since the macros' specified power and the leakage
run for a shorter time. Synthesis for 0.833 ns built fewer cells and less
area than for 0.943 ns. The clock tree of ``clk`` came out 47 ps shorter at
SS with 269 fewer clock-tree cells; the tree builder's settings are those of
1.1, and the cause was not traced further.

Timing of the final layout
--------------------------

``make timing-excerpt`` on the s05 folder, each mode and corner in a session
of its own. Times in ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Start
     - End
     - Slack
     - Cell
     - Wire
   * - Setup, SS, func
     - ``vx_ready`` (input delay 471.4)
     - ``u_store.u_queue.count[1]``
     - 38.9
     - 236.3
     - 3.5
   * - Setup, SS, func
     - ``vx_ready``
     - ``u_store.u_queue.vx_data[195]``
     - 39.7
     - 229.2
     - 5.5
   * - Hold, FF, func
     - ``u_store.u_queue.entry_data[29]``
     - ``u_store.u_queue.entry_data[285]/SI``
     - 10.2
     - 30.4
     - 0.1
   * - Hold, FF, func
     - ``u_front.u_fetcher.response_data[148]``
     - ``u_front.u_fetcher.response_data[182]/SI``
     - 10.4
     - 31.3
     - 0.1
   * - Setup, SS, shift
     - ``u_regs.u_control_send.held[0]`` (maximum delay 833)
     - ``u_ctrl.u_control_receive.value[0]``
     - 439.0
     - 357.8
     - 19.7
   * - Store read, banks 0 to 3
     - macro clock of ``u_store_b0_hi`` to ``b3_hi``
     - ``u_store.pair_data``
     - 379.7, 392.3, 414.1, 395.3
     - 343.4 to 346.6
     - 8.6 to 34.0

The worst setup paths are all ``vx_ready`` into the vertex queue: the hit
counter, 1.1's worst, now meets with more than 60 ps (run r12). Every
setup path within 60 ps starts at ``vx_ready``. The store reads keep 380 ps
at 0.833 ns (1.1: 520 ps at 0.943 ns, which is 410 ps at 0.833 ns), the
outer pair b0 now the worst, with 34 ps of wire. The worst
hold paths are still scan steps between flops of one leaf, at the 10 ps
that the repair after the clock tree keeps.

Placed cells against synthesized ones
-------------------------------------

``make cell-breakdown`` and ``make scan-figures`` on the final layout, and
``make hold-cause`` for the hold buffers by what they feed.

.. list-table::
   :header-rows: 1

   * - Cells
     - 1.1 (s04)
     - s05
   * - Synthesized standard cells
     - 73,699
     - 72,770
   * - removed or replaced by the layout steps
     - -2,020
     - -307
   * - hold buffers (``hold*``)
     - 2,528
     - 2,501
   * - timing-repair buffers
     - 6,199
     - 5,725
   * - port buffers
     - 742
     - 742
   * - clock-tree cells
     - 1,680
     - 1,411
   * - logic restructured by timing repair (``remap*``)
     - 1,002
     - 0
   * - tie cells
     - 55
     - 55
   * - Placed standard cells
     - 83,885
     - 82,897
   * - tap cells, end caps, fill and decap, beside them
     - 2,401, 4,696, 155,770
     - 2,401, 4,696, 154,607

The chains are 35 on ``clk`` of 654 flops (chain 30 has 653) and one on
``hclk`` of 180; 817 buffers and inverters stand on their links, 279 of them
hold buffers.
