s04: recorded sign-off of the scan chains along the clock tree
==============================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from the project's root at
commit 5534a29, on the layout that ``make finish THREADS=8`` had built from
that commit's flow: the flow of run r11's kept layout E, with the chain ends
kept with their logic and the walk cut nearest the scan ports. The make
target only wrote the GDS before the sign-off command, which took 46 minutes
at 4 jobs.
Its check lines and verdict, as printed (times left out)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  macros       11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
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
compare; the release run of 1.1 compares with it. The lock now holds the
testbench as well (``tb/``, the three files equal to those of 1.0). An
earlier start of this run, on commit f6937e8, failed the ``equiv`` and
``rtl`` checks: six registers and two macro inputs differed from the RTL,
and the workload failed in gate-level simulation. The restitch had moved a
buffer that drove both a chain's old last flop's logic and its scan output
to the new last flop. Commit 5534a29 mends that, and the run was started
again from the clock-tree stage.

Figures against 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (s03 and the release run)
     - s04
   * - Setup slack, SS, func
     - +49.8 ps
     - +85.5 ps
   * - Hold slack, FF / TT / SS
     - +10.2 / +17.0 / +23.3 ps
     - +10.0 / +17.0 / +31.1 ps
   * - Shift setup slack, SS
     - +721.8 ps
     - +723.0 ps
   * - ``clk`` insertion delay, SS / TT / FF
     - 311 / 235 / 192 ps
     - 315 / 239 / 196 ps
   * - ``clk`` skew, port skew
     - 29.1 ps, 12.9 ps
     - 31.5 ps, 11.5 ps
   * - Placed standard cells
     - 100,059
     - 83,885
   * - Standard-cell area
     - 15,981 um2
     - 15,088 um2
   * - Hold buffers, of them feeding only scan inputs
     - 18,994, 16,210
     - 2,528, 269
   * - Power in the workload at TT
     - 111.7 mW
     - 111.6 mW
   * - of it outside the macros
     - 39.6 mW
     - 39.5 mW
   * - Leakage at TT, of it standard cells
     - 1.374 mW
     - 1.374 mW, 0.085 mW
   * - Scan chain length, flop to flop
     - 44.0 mm, 38.0 mm
     - 84.8 mm, 72.9 mm
   * - Wire length
     - 791.3 mm
     - 823.1 mm
   * - Static IR drop, VSS / VDD
     - 1.92% / 1.76%
     - 1.89% / 1.76%
   * - Global route, edges over the derated capacity
     - 4, one track each
     - 9, one track each
   * - DRC, judged windows
     - 0 violations, 131 of 651
     - 0 violations, 131 of 651

Power did not fall with the cells. At TT the hold buffers leak almost
nothing (the standard cells leak 0.085 mW of the 1.374 mW, the macros'
placeholder views the rest), and the 2,528 hold buffers left draw 0.31 mW.
What the 16,466 fewer buffers saved in switching, the longer scan wires spend
again: every scan connection hangs on a flop's functional output, and the
chains now carry 40 mm more of it. The scan length is ``make scan-figures``
(Manhattan, between cell origins, port links included); the wire length is
sign-off's routed figure. Global routing is that of the route stage's log.

The own checks that ``make signoff`` runs after the command all passed: the
Vt mix (0% SLVT), the macro set of the three netlists, the hit latency
(5 cycles), the scan shift through 36 chains, the four-state reset, the
floorplan and scan targets, the abstract, and the hand-off constraint check
(54 of 54 items within 2 ps, the largest difference 0.050 ps). The whole
``make signoff`` took 61 minutes.

Timing of the final layout
--------------------------

``make timing-excerpt`` on the s04 folder, each mode and corner in a session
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
     - ``u_ctrl.hits[0]``
     - ``u_ctrl.hits[31]``
     - 85.5
     - 798.4
     - 3.4
   * - Setup, SS, func
     - ``u_ctrl.hits[0]``
     - ``u_ctrl.hits[30]``
     - 96.1
     - 788.5
     - 3.4
   * - Setup, SS, func
     - ``vx_ready`` (budget 472.6)
     - ``u_store.u_queue.count[1]``
     - 100.6
     - 261.7
     - 2.4
   * - Hold, FF, func
     - ``u_back.u_transpose...word[13]``
     - ``...g_row[6].g_plane[3].word[25]/SI``
     - 10.0
     - 28.7
     - 0.1
   * - Hold, FF, func
     - ``u_front.u_staging.buffer_data[147]``
     - ``u_front.u_staging.buffer_data[131]/SI``
     - 10.0
     - 28.5
     - 0.1
   * - Setup, SS, shift
     - ``rst_n`` (maximum delay 943)
     - ``u_reset_sync.first``
     - 723.0
     - 155.7
     - 32.3
   * - Store read, banks 0 to 3
     - macro clock of ``u_store_b0_hi`` to ``b3_hi``
     - ``u_store.pair_data``
     - 526.5, 534.8, 537.2, 520.4
     - 333.6 to 345.1
     - 11.0 to 25.3

The worst setup path is now the 32-bit hit counter of the control block,
whose carry runs through 800 ps of cells; ``vx_ready`` into the vertex queue,
the worst class of 1.0, has 100.6 ps, since its path lost the hold buffers
that 1.0 put on it. The store reads gained about 45 ps at SS, because the
macros are now clocked one buffer ahead of their leaves. The worst hold paths
are still scan steps, now between flops of one leaf with no buffer at all,
at the 10 ps that the repair after the clock tree keeps.

Placed cells against synthesized ones
-------------------------------------

``make cell-breakdown`` and ``make scan-figures`` on the final layout.

.. list-table::
   :header-rows: 1

   * - Cells
     - 1.0
     - s04
   * - Synthesized standard cells
     - 73,699
     - 73,699
   * - removed or replaced by the layout steps
     - -2,203
     - -2,020
   * - hold buffers (``hold*``)
     - 18,994
     - 2,528
   * - timing-repair buffers
     - 5,980
     - 6,199
   * - port buffers
     - 742
     - 742
   * - clock-tree cells
     - 1,680
     - 1,680
   * - logic restructured by timing repair (``remap*``)
     - 1,112
     - 1,002
   * - tie cells
     - 55
     - 55
   * - Placed standard cells
     - 100,059
     - 83,885
   * - tap cells, end caps, fill and decap, beside them
     - 2,401, 4,696, 159,995
     - 2,401, 4,696, 155,770

The hold buffers of s04 by what they finally feed: 1,875 D pins, 220 other
logic, 163 macro inputs, 269 scan inputs only, and 1 logic and a scan input.
The chains are 35 on ``clk`` of 654 flops (chain 2 has 653) and one on
``hclk`` of 180, and 789 buffers and inverters stand on their links, 272 of
them hold buffers.
