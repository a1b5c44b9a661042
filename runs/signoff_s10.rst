s10: recorded sign-off of release 1.5.1
=======================================

``make signoff SIGNOFF_FLAGS=--record`` on the layout of commit cc7f60c
(pair 1's write-pin band kept out of global placement, and the clock tree
builder offered ``BUFx4f`` to ``BUFx8`` as well), built by ``make`` with 4
threads in the project's checkout beside its locked limits. The RTL,
constraints, outline, pins, M7 bands, spare plan and bench are release
1.5's. The final DEF has sha256 d7f89c57..., the layout of run r20's try T3.
The whole ``make signoff``, with the hand-off views that its constraint
check needs, took 61 minutes.

Verdict
-------

::

    SIGNOFF PASS pbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The record check is not applicable in a recording run, which wrote its 16
figures to ``runs/signoff.csv``. The lock compared the limits and ``tb/``.
Every own check that ``make signoff`` runs after it passed: the spare check
(1,649 spares in 97 clusters, each fixed where listed), the scan chains
(23,069 scan flops on 36 chains, each shifted), the four-state reset run,
the floorplan and abstract checks, and the hand-off constraint check (55 of
55 sign-off slacks within 2 ps, largest difference 0.048 ps).

Figures against s09
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - s09 (release 1.5)
     - s10
   * - Global route, edges one track over before and after the route
       stage's repair; where
     - 14, 12; all at ``b1_hi``'s east edge, y 61 to 91 um
     - 2, 3; two at ``b1_hi``'s west edge and one over ``b2_lo``, all in
       the lowest 10 um (r20)
   * - Router violations, DRC
     - 0, 0
     - 0, 0
   * - Wire
     - 803.5 mm
     - 795.8 mm
   * - Hold buffers (``hold*`` cells), by what they feed: D pins, scan-in
       pins only, logic, macro inputs (``make hold-cause``)
     - 1,810: 1,613, 192, 2, 3
     - 1,572: 1,404, 151, 4, 13
   * - Buffered register and macro paths at FF, of them parting five or
       more levels up (``make hold-tree``)
     - 1,172, 1,068
     - 959, 793
   * - ``clk`` insertion at SS (mean), sign-off's skew figure, port skew
     - 299.5, 49.5, 19.8 ps
     - 292.9, 48.1, 18.2 ps
   * - Clock-tree cells (``make cell-breakdown``), gates
     - 1,533, 322 (all ``ICGx4``)
     - 1,509, 322 (all ``ICGx4``); 773 tree buffers below ``BUFx12``
   * - Power in the workload at TT (``power_mw``), of it clock
     - 93.993 mW, 8.84 mW
     - 93.500 mW, 8.31 mW
   * - Setup at SS, TT, FF (functional)
     - +42.2, +128.9, +175.8 ps
     - +39.7, +129.9, +175.9 ps
   * - Hold at FF, TT, SS
     - +8.0, +15.6, +25.3 ps
     - +8.4, +16.5, +26.3 ps
   * - Shift setup at SS, ``hclk`` setup at SS
     - +551.3, +809.7 ps
     - +557.0, +821.3 ps
   * - Placed standard cells (spares among them), cell area
     - 80,111 (1,649), 14,772.5 um2
     - 80,303 (1,649), 14,663.5 um2
   * - Static IR drop, worst rail; SLVT
     - 1.76%; 0%
     - 1.78%; 0%
   * - Coverage, mutants (control)
     - 100%, 99.19%; 96.7% (85%)
     - 100%, 99.19%; 96.7% (85%)
   * - Bench, gate simulation, faults
     - 16 of 16, 24 of 24, 5 of 5; hit latency 5, decode and fetch 1.000
     - 16 of 16, 24 of 24, 5 of 5; hit latency 5, decode and fetch 1.000

What moved
----------

The hot spot at ``b1_hi``'s east edge is gone. Over the macro the write
band carries 280 M6 nets (s09: 407), and on s09's 12 edges the demand is 3
to 7 tracks of 7. The three edges left lie in the bank registers' band at
the bottom of the store row (run r09's mechanism), which is full in both
layouts (review R38). Pair 2's channel took part of the logic that moved
(615 cells above 42 um against 334), and ``b2_lo``'s write band rose from
243 to 277 nets, with 2 rows full and no edge over (review R37). Figure
``doc/images/pbd_congestion_s10.png`` draws s08, s09 and s10 around
``b1_hi``.

Setup at SS fell 2.5 ps, on the same path class: ``vx_ready`` into
``u_store.u_queue.count[1]`` (s09: ``count[2]``). Launch and capture clock
stand 49.4 ps apart in both layouts. The data path now runs through a
28.6 ps hold buffer (``hold14150``) for the port's hold, and the register's
setup time is 0.9 ps longer
(review R41). The worst hold at FF, +8.4 ps, is now
``u_back.u_predict.row_q[134]`` into ``row_q[158]``, 0.4 ps over s09's.

Sign-off's skew figure is the spread of the 23,083 register clock pins of
``clk`` at SS, spare flops included and macros not. It is set by two
registers of the transpose buffer:
``u_back.u_transpose.g_buffer[1].g_row[6].g_plane[3].word[28]`` at
271.4 ps and ``u_back.u_transpose.g_buffer[0].g_row[7].g_plane[3].word[10]``
at 319.6 ps. The macros' clock pins stand 17.2 (``u_store_b1_lo``) to
32.3 ps (``u_store_b2_lo``) ahead of the registers' mean early arrival at
SS, and 15.5 to 25.4 ps at FF (s09: 17.7 to 33.4 at SS), as the balancing
plans. The port-skew item's worst register is
``u_back.u_transpose.g_buffer[2].g_row[2].g_plane[7].word[18]``, 18.2 ps
after the mean, within its 41.6 ps.

The hold buffers fell by 238, mostly on D pins (1,613 to 1,404) and on scan
paths (192 to 151). Thirteen now pad macro inputs (s09: 3). By ``make hold-cause``, 8 of
those paths would meet hold if launch and capture shared a leaf and 5
would not; which gates set them was not traced. The clock's power fell
0.53 mW with the smaller tree buffers, and the workload's total 0.49 mW. The
smaller buffers also stand on some trunk nets, and the median clock-pin
slew at SS rose from 28.6 to 32.5 ps (review R40).

Excerpts
--------

The floorplan pictures ``doc/images/pbd_floorplan.png`` and
``pbd_floorplan_large.png`` are drawn from this final layout, and
``doc/images/pbd_gates_s10.png`` (``make picture-gates``) marks its 322
gates.

From ``make timing-excerpt`` on this run (times in ps)::

    Start point   End point                                     Slack  Launch clock  Input delay  Cell   Wire
    vx_ready      u_store.u_queue.count[1]$_DFF_P_/D            39.7   315.4         472.6        217.5  2.3
    vx_ready      u_store.u_queue.count[2]$_DFF_P_/D            51.0   315.4         472.6        206.9  2.3
    vx_ready      u_store.u_queue.vx_data[252]$_DFFE_PP_/D      57.0   315.4         472.6        197.6  11.3

Store read paths keep 394.3 to 431.8 ps at SS (banks 3 and 2). From ``make
cell-breakdown``: 68,759 cells kept from synthesis, 1,572 hold buffers,
5,457 timing-repair buffers, 742 port buffers, 1,509 clock-tree cells, 560
restructured cells, 249 tie cells and 1,455 other added cells, which are
the spares other than their ties.

From ``make hold-cause`` (functional mode at FF)::

    Hold buffers by what they feed: (a) the loads reached through the buffer and any hold buffers after it
      feeds       (a) own sinks
      data                 1404
      scan                  151
      macro                  13
      logic                   4
      all                  1572
