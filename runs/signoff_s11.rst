s11: recorded sign-off of pbd_compact
=====================================

``make CONFIG=pbd_compact signoff SIGNOFF_FLAGS=--record`` on the layout of
commit b8eb9c0: run r22's split pairs at a placement density of 0.72, with
the ECO round's slew limit of 288 ps (``flow/config/pbd_compact.txt``),
built by ``make CONFIG=pbd_compact`` with 8 threads in the project's
checkout beside its locked limits. The RTL, constraints, macros, clocks,
port budgets, spare cluster and bench are pbd's. The final DEF has sha256
577934db.... The whole ``make signoff``, with the hand-off views that its
constraint check needs, took 52 minutes, beside the rehearsal's sign-off of
run r23.

Two earlier sign-off runs of the derivative are not records: one of the
first split-pairs layout (commit b4b5976, ``SIGNOFF PASS``, but four of the
release's bars missed, run r22 and review R42 to R45) and one of the layout
at density 0.72 before the slew limit (commit 0b3dce2, ``SIGNOFF FAIL`` on
the slew of 46 scan-enable pins, run r22). Their figures are in r22; the
file ``runs/signoff.csv`` holds s11's.

Verdict
-------

::

    SIGNOFF PASS pbd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The record check is not applicable in a recording run, which wrote its 16
figures to ``runs/signoff.csv`` under ``pbd_compact``. The lock compared the
limits (``pbd_compact.limits.toml`` among them) and ``tb/``, the goals
passed 6 of 6 (die 50,563.4 um2 within 50,558 to 50,568; bench rates 1.000
and 1.000; hit latency 5 cycles; ``power_mw`` 93.65 against 100), and the
five planted faults were caught, the withdrawn-macro fault in a build of
``CONFIG=pbd_compact``. Every own check that ``make signoff`` runs after it
passed: the Vt mix (SLVT 0 of 80,622), the macro set, the hit latency, the
scan chains (23,069 scan flops on 36 chains, each shifted), the four-state
reset run, the spare check (1,292 spares in 76 clusters, each fixed where
listed), the floorplan check against ``flow/config/pbd_compact.txt``, the
abstract check (22 bands open, 33.7% of the width) and the hand-off
constraint check (every item within 2 ps, the largest difference
0.047 ps).

Figures against pbd's s10
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - pbd, s10 (release 1.5.1)
     - pbd_compact, s11
   * - Die; utilization at the floorplan and after routing
     - 301.32 x 200.88 um, 60,529 um2; 45.48%, 50.4%
     - 275.40 x 183.60 um, 50,563 um2; 54.66%, 60.6%
   * - Wire (routed)
     - 795.8 mm
     - 805.6 mm
   * - Global route, edges one track over after the repair (bar 9); where
     - 3; two at ``b1_hi``'s west edge and one over ``b2_lo``, in the
       lowest 10 um
     - 4; one at ``b2_lo``'s west edge (y 67.8 um), two in the staging
       channel (x 132.2 and 148.8 um, y 162 um), one at the mouth of pair
       0's channel (x 52.4, y 97.5 um)
   * - Router violations, DRC
     - 0, 0
     - 0, 0
   * - M6 over ``b1_hi`` and ``b2_lo``: rows at 7 or more in the lowest
       10 um (the bank registers' band), and nets and full rows in the
       write band (42 to 86 um)
     - 15 and 17 rows; 280 nets, 2 rows and 277 nets, 2 rows
     - 0 and 0 rows; 261 nets, 0 rows and 359 nets, 6 rows
   * - Hold buffers (bar 2,000), by what they feed: D pins, scan-in pins
       only (bar 1,600), logic, macro inputs (``make scan-figures``)
     - 1,572: 1,404, 151, 4, 13
     - 1,951: 1,525, 146, 22, 258
   * - ``clk`` insertion at SS (mean, bar 318 ps), sign-off's skew figure,
       port skew
     - 292.9, 48.1, 18.2 ps
     - 328.0, 51.2, 17.0 ps
   * - The pair that sets the skew figure (registers; macros apart)
     - ``u_back.u_transpose.g_buffer[1].g_row[6].g_plane[3].word[28]`` at
       271.4 ps, ``g_buffer[0].g_row[7].g_plane[3].word[10]`` at 319.6 ps
     - ``u_back.u_transpose.g_buffer[1].g_row[4].g_plane[0].word[25]`` at
       303.0 ps, ``g_buffer[2].g_row[2].g_plane[3].word[15]`` at 354.1 ps
   * - ``clk`` insertion at TT and FF; ``hclk`` at SS, TT, FF
     - 223, 184 ps; 75, 56, 45 ps
     - 246.3, 199.7 ps; 70.9, 53.5, 43.6 ps
   * - Clock-tree cells (``make cell-breakdown``), gates
     - 1,509, 322
     - 1,252, 322
   * - Power in the workload at TT (bar 94.01 mW), of it clock; leakage
     - 93.50 mW, 8.31 mW; 1.376 mW
     - 93.65 mW, 8.02 mW; 1.374 mW
   * - Setup at SS, TT, FF (functional; bar +24.9 ps at SS)
     - +39.7, +129.9, +175.9 ps
     - +53.0, +136.0, +181.3 ps
   * - Hold at FF, TT, SS
     - +8.4, +16.5, +26.3 ps
     - +7.8, +16.2, +21.1 ps
   * - Shift setup at SS
     - +557.0 ps
     - +521.6 ps
   * - Placed standard cells, spares included (bar 80,500); spares
     - 80,303; 1,649 in 97 clusters
     - 80,622; 1,292 in 76 clusters
   * - Spare coverage by r15's method (``make spare-plan-figures``),
       largest distance from a cell to a cluster (bar 31 um)
     - 30.2 um
     - 28.67 um
   * - Static IR drop, worst rail (bar 3%); SLVT
     - 1.78%; 0%
     - 1.65% (``VDD``; ``VSS`` 0.95%); 0%
   * - Coverage, mutants (control)
     - 100%, 99.19%; 96.7% (85%)
     - 100%, 99.19%; 96.7% (85%)
   * - Bench, gate simulation, faults
     - 16 of 16, 24 of 24, 5 of 5; hit latency 5
     - 16 of 16, 24 of 24, 5 of 5; hit latency 5

What moved, and the bars
------------------------

Setup at SS rose from +39.7 to +53.0 ps on the same path class as s10,
``vx_ready`` into ``u_store.u_queue.count[1]``. The capture clock stands
782.2 ps after the port budget's reference arrival (351.7 ps; s10: 783.6
after 315.4), so the later tree moves both ends alike. The path arrives
rising here and falling in s10: the register's setup time is 13.4 ps
against 23.5 ps, and the cells take 212.8 ps against 217.5 ps. No fall from
pbd's figure needs explaining. From ``make timing-excerpt`` on this run
(times in ps)::

    Start point   End point                                     Slack  Launch clock  Input delay  Cell   Wire
    vx_ready      u_store.u_queue.count[1]$_DFF_P_/D            53.0   351.7         472.6        212.8  2.3
    vx_ready      u_store.u_queue.count[2]$_DFF_P_/D            54.2   351.7         472.4        203.0  2.3
    base[1]       u_back.u_predict.value_q[93]$_DFF_P_/D        68.0   359.6         0.0          662.6  8.4

Two of the release's bars are missed on this layout, after the three
attempts of run r22:

- ``clk`` insertion at SS is 328.0 ps, 10.0 ps over the bar of 318 ps.
  The registers' mean arrival follows the tree that the builder makes on
  each placement (r22: 170 to 192 ps of estimated mean across the builds
  that differ only in density), and no build that met the hold-buffer bar
  met this one. The tree's spread, 51.2 ps, is that of two transpose
  registers, as in pbd.
- 80,622 placed cells, spares included, 122 over the bar of 80,500; the
  timing repair's buffers are 482 more than in s10, the hold buffers 379
  more, and the spares 357 fewer on the smaller core.

The hold buffers (1,951) and the power (93.65 mW) meet their bars here,
where the first layout of r22 missed both. The 258 hold buffers on macro
inputs, against 13 in s10, come with the macros' earlier clocks on this
tree; which gates set them was not traced.

Excerpts
--------

The floorplan pictures ``doc/images/pbd_compact_floorplan.png`` and
``pbd_compact_floorplan_large.png`` are drawn from this final layout,
``doc/images/pbd_compact_gates_s11.png`` (``make picture-gates``) marks its
322 gates, and ``doc/images/pbd_compact_congestion_b2_lo_s11.png`` (``make
congestion-region CONGESTION_BANDS_ONLY=1`` on ``b2_lo``) draws the M6
demand around the macro that carries most of it.

From ``make cell-breakdown``: 68,987 cells kept from synthesis, 1,951 hold
buffers, 5,939 timing-repair buffers, 741 port buffers, 1,252 clock-tree
cells, 405 restructured cells, 207 tie cells and 1,140 other added cells,
the spares other than their ties.

Open findings measured again on the derivative
----------------------------------------------

pbd's open review findings, measured on s11's layout as on s10's (``make
CONFIG=pbd_compact hold-tree``, ``make CONFIG=pbd_compact congestion-region
CONGESTION_BANDS_ONLY=1`` on ``b1_hi`` and ``b2_lo``, the route stage's
report, and the register clock pins of the sign-off run's SS session):

.. list-table::
   :header-rows: 1

   * - Finding
     - pbd, s10
     - pbd_compact, s11
   * - R29: buffered register and macro paths at FF, of them parting five
       or more levels up
     - 959, 793
     - 1,454, 1,113 (macro paths 258, gated to gated 935)
   * - R30: gated registers against the free ones within 30 um, median
       (5% to 95%) at FF and at SS
     - not measured on s10 (s09 at SS: median +8.7 ps)
     - -1.1 (-8.9 to +3.4) ps at FF, -4.1 (-21.1 to +10.0) ps at SS
   * - R32: hold at FF
     - +8.4 ps
     - +7.8 ps (``u_back.u_transpose.wr_data[14]`` into
       ``u_store.accept_data[14]``)
   * - R37: ``b2_lo``'s write band (42 to 86 um), M6 nets and full rows
     - 277, 2
     - 359, 6
   * - R38: global-route edges over in the lowest 10 um of the store
       macros; full rows there over ``b1_hi`` and ``b2_lo``
     - 3; 15 and 17
     - 0; 0 and 0
   * - R40: register clock-pin slew at SS, median, 99th percentile, worst
     - 32.5, 43.1, 77.9 ps
     - 32.8, 43.8, 98.9 ps

The macro clock pins stand 16 to 30 ps before the registers' mean at FF and
18 to 39 ps at SS (``u_store_b0_lo`` at most, ``u_store_b3_hi`` least), as
the balancing plans (s10: 17 to 32 ps at SS), and 256 of the 258
macro-input hold buffers sit on paths from gated registers into the macros.
