s03: release sign-off on the layout of run r07
==============================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from the project's root at
commit 0fab597, so that the lock check compared the locked limits, which now
hold the frozen die as a goal. The make target first rebuilt the flow from
synthesis, because design.json had changed with the new bench run; the final
DEF came out equal to that of run r07 (sha256 a21b3424...), so the layout is
r07's. The run took 48.5 minutes at 4 jobs. The check lines and the verdict,
as printed (times left out)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  rtl          6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS pbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The first attempt added ``--record`` as well, and the command stopped at once
with ``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of its own``. A release compares the record instead of writing
it, so ``runs/signoff.csv`` keeps the figures of s02, and the record check
found all 16 within their bounds (every one equal, since the layout and the
workload are unchanged). The four N/A checks have nothing to judge: no
[frozen] table (no ECO), no committed view to rebuild, no antenna rules in
the kit and no hardened sub-block.

The goals are the three bench figures and the die area (60,529 um2, between
60,525 and 60,535). The faults are the five of ``signoff/pbd.toml``: four bench
faults caught by ``slots``, ``backpressure``, ``stop`` and ``core_reset``, and
the withdrawn 256x256 shape caught by the macro-set check. The bench has the
new run ``redecode_stalled`` (review row R14), run as
``+test=redecode,redecode_stalled``; it passed on the RTL and, in gatesim, on
the synthesized and the final netlist from four start states each.

Figures: setup slack +49.8 ps (SS, func; 5.3% of the period, against the bar
of 47 ps), hold +10.2 ps (FF; +17.0 at TT, +23.3 at SS), shift setup
+721.8 ps, clk insertion delay 311 ps at SS (235 TT, 192 FF) with 29.1 ps of
skew, hclk 74 ps at SS, port skew 12.9 ps, static IR drop 1.92% (13.4 mV, VSS),
power 111.7 mW in the workload at TT, of which the macros 72.1 mW (estimates),
73,699 cells after synthesis and 100,059 placed, 15,981 um2 of standard cells,
0 judged DRC violations (131 of 651 windows), lines 100%, branches 99.2%,
mutants 96.7% and 90% (control), with the three survivors of
``doc/verification.rst``.

The own checks that ``make signoff`` runs after the command all passed: the Vt
mix (0% SLVT), the macro set of the three netlists, the hit latency (5
cycles), the scan shift through 36 chains, the four-state reset, the
floorplan and scan targets, and the abstract. The hand-off constraint check
(``make check-handoff-sdc``) was added after s03 and was run against the s03
folder: 57 of 57 items within 2 ps, the largest difference 0.044 ps.

Timing of the final layout
--------------------------

``make timing-excerpt`` on the s03 folder times each mode and corner in a
session of its own, as sign-off does, reproduces its worst slacks, and splits
each data path into cell and wire delay. Times in ps; the launch is the
clock arrival at the start register, or the port's budget for an input.

.. list-table::
   :header-rows: 1

   * - Class
     - Start
     - End
     - Slack
     - Cell
     - Wire
   * - Setup, SS, func
     - ``vx_ready`` (budget 471.3)
     - ``u_store.u_queue.count[2]``
     - 49.8
     - 318.4
     - 2.3
   * - Setup, SS, func
     - ``vx_ready``
     - ``u_store.u_queue.count[1]``
     - 61.2
     - 307.0
     - 2.2
   * - Setup, SS, func
     - ``vx_ready``
     - ``u_store.u_queue.vx_data[1]``
     - 65.8
     - 292.3
     - 11.4
   * - Setup, SS, func
     - ``vx_ready``
     - ``u_store.u_queue.vx_data[0]``
     - 66.6
     - 291.9
     - 10.9
   * - Setup, SS, func
     - ``vx_ready``
     - ``u_store.u_queue.read_pointer[2]``
     - 66.7
     - 303.1
     - 7.1
   * - Hold, FF, func
     - ``u_front.u_unpacker.ahead_line[64]``
     - ``u_front.u_unpacker.ahead_line[14]/SI``
     - 10.2
     - 30.3
     - 0.1
   * - Hold, FF, func
     - ``u_back.u_predict.row_q[90]``
     - ``u_back.u_predict.row_q[74]/SI``
     - 10.2
     - 30.7
     - 0.1
   * - Hold, FF, func
     - ``u_front.u_fetcher.response_data[63]``
     - ``u_front.u_fetcher.response_data[65]/SI``
     - 10.3
     - 30.1
     - 0.1
   * - Hold, FF, func
     - ``u_back.u_predict.g_lane[7].u_normalize.biased_q[3]``
     - ``...biased_next_q[6]/SI``
     - 10.3
     - 30.9
     - 0.1
   * - Hold, FF, func
     - ``u_front.u_unpacker.next_line[127]``
     - ``u_front.u_unpacker.ahead_line[126]/SI``
     - 10.3
     - 30.9
     - 0.1
   * - Setup, SS, shift
     - ``rst_n`` (maximum delay 943)
     - ``u_reset_sync.first``
     - 721.8
     - 155.1
     - 33.2
   * - Store read, bank 0
     - ``u_store_b0_hi`` macro clock
     - ``u_store.pair_data[241]``
     - 481.7
     - 341.6
     - 17.6
   * - Store read, bank 1
     - ``u_store_b1_hi`` macro clock
     - ``u_store.pair_data[241]``
     - 492.1
     - 341.7
     - 10.0
   * - Store read, bank 2
     - ``u_store_b2_hi`` macro clock
     - ``u_store.pair_data[460]``
     - 503.5
     - 344.2
     - 10.6
   * - Store read, bank 3
     - ``u_store_b3_hi`` macro clock
     - ``u_store.pair_data[460]``
     - 476.8
     - 345.2
     - 18.6

The wire column holds only the net delays. A gate slowed by the load of a
long net books that time as cell delay, so the split understates the wires:
in the bank 0 read, the two-bank select drives 10.3 fF and takes 101.8 ps.
In the store reads the macro's clock-to-output (239.8 ps, a typical-only
view, so an estimate) is 70% of the cell delay.

The worst setup class is ``vx_ready`` into the vertex output queue: the port
budget of 470 ps leaves the queue's count, read pointer and output enables
about 320 ps of logic. Three things cost it margin. Two delay cells stand on
the path (``hold23709`` at the input, 37.6 ps, and ``rebuffer9434``,
35.9 ps), the adders and gates after them were left in RVT by the repair
after the clock tree (186 ps), and the queue's flops are clocked 51 ps before
the mean arrival that the port budget counts from. To gain margin, the next
change would give those flops the mean arrival (a later leaf of the clock
tree, which the port-skew limit of 47 ps allows), take the hold buffer off
the ``vx_ready`` input once the skew is removed, and let the repair use LVT
on this path. Each of these is a layout change; the RTL need not change.
The worst hold paths are scan shift paths between neighbouring flops, held
by the hold buffers at +10.2 ps.

Placed cells against synthesized ones
-------------------------------------

``make cell-breakdown`` on the final layout. The sign-off's count of placed
cells (100,059) leaves out taps, end caps and fill.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - Synthesized standard cells
     - 73,699
   * - removed or replaced by the layout steps
     - -2,203
   * - hold buffers (``hold*``)
     - 18,994
   * - timing-repair buffers (``rebuffer*``, ``load_slew*``, ``split*``)
     - 5,980
   * - port buffers (``input*``, ``output*``)
     - 742
   * - clock-tree cells (``clkbuf*``)
     - 1,680
   * - logic restructured by timing repair (``remap*``)
     - 1,112
   * - tie cells
     - 55
   * - Placed standard cells
     - 100,059
   * - tap cells, beside them
     - 2,401
   * - end caps, beside them
     - 4,696
   * - fill and decap, beside them
     - 159,995

Hold buffers are the largest class. Followed from each chain of them to its
loads in the final DEF, 15,988 (84%) feed only scan-in pins, 2,298 feed data
inputs, 415 feed both and 293 feed macro inputs. The scan shift paths from
one flop to the next have no logic, so where the capture flop's clock comes
later they meet hold only with delay cells, which the flow inserts with
``scan_en`` free. The worst hold paths
above are of that kind. Stitching the chains with the clock tree's leaf
order in view, so that a flop feeds one on the same or an earlier leaf,
would remove most of them; it changes the stitching script, not the RTL.
