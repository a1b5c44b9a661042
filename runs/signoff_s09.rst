s09: recorded sign-off of the clock tree of release 1.5
=======================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on the layout of commit
3b17d5f (the gates hung again by timing, hold repaired at the ends under
the margin, 10 ps kept after routing), built by ``make`` and ``make
handoff`` with 8 threads from release 1.4's placement onward in a clone of
that commit. The RTL, constraints, floorplan, spare plan and bench are
release 1.4's. The final DEF has sha256 2b007b81.... The whole ``make
signoff`` took 51 minutes, the sign-off itself 47.

Verdict
-------

::

    SIGNOFF PASS pbd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock was not applicable because the clone did not stand beside the
locked limits; the release run compares it. The record check wrote its 16
figures to ``runs/signoff.csv``. Every own check that ``make signoff`` runs
after it passed: the spare check (1,649 spares in 97 clusters, each fixed
where listed), the scan chains (23,069 scan flops on 36 chains), the
four-state reset run, the floorplan and abstract checks, and the hand-off
constraint check (54 of 54 sign-off slacks within 2 ps, largest 0.049 ps).

Figures against s08
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - s08 (release 1.4)
     - s09
   * - Hold buffers (``hold*`` cells), by what they feed: D pins, scan-in
       pins only, logic, macro inputs (``make hold-cause``)
     - 5,130: 3,892, 284, 626 (3 with scan), 325
     - 1,810: 1,613, 192, 2, 3
   * - Buffered register and macro paths at FF, of them parting five or
       more levels up (``make hold-tree``)
     - 3,053, 2,493
     - 1,172, 1,068
   * - ``clk`` insertion at SS (mean), sign-off's skew figure, port skew
     - 318.0, 33.6, 23.0 ps
     - 299.5, 49.5, 19.8 ps
   * - Clock-tree cells (``make cell-breakdown``), gates
     - 1,591, 322 (``ICGx1``, macro gates ``ICGx4``)
     - 1,533, 322 (all ``ICGx4``)
   * - Power in the workload at TT (``power_mw``), of it clock
     - 94.013 mW, 8.38 mW
     - 93.993 mW, 8.84 mW
   * - Setup at SS, TT, FF (functional)
     - +24.9, +120.5, +170.6 ps
     - +42.2, +128.9, +175.8 ps
   * - Hold at FF, TT, SS
     - +10.3, +17.8, +31.6 ps
     - +8.0, +15.6, +25.3 ps
   * - Shift setup at SS, ``hclk`` setup at SS
     - +520.5, +804.1 ps
     - +551.3, +809.7 ps
   * - Placed standard cells (spares among them), cell area
     - 84,322 (1,649), 15,016.0 um2
     - 80,111 (1,649), 14,772.5 um2
   * - Wire
     - 806.6 mm
     - 803.5 mm
   * - Global route, edges one track over after repair; router and DRC
     - 8; 0, 0
     - 12; 0, 0
   * - Static IR drop, worst rail; SLVT
     - 1.84%; 0%
     - 1.76%; 0%
   * - Coverage, mutants (control)
     - 100%, 99.19%; 96.7% (85%)
     - 100%, 99.19%; 96.7% (85%)
   * - Bench, gate simulation, faults
     - 16 of 16, 24 of 24, 5 of 5
     - 16 of 16, 24 of 24, 5 of 5; hit latency 5, decode and fetch 1.000

What moved
----------

The hold buffers fell by 3,320, mostly on register D pins (3,892 to 1,613)
and on logic and macro inputs (951 to 5). No write path into a macro needs
a buffer now that the macros' clock comes 16 to 26 ps ahead of the mean at
FF. The repairs no longer pad ends that meet their margin, which r18 puts
at about 2,200 of 1.4's buffers on its own. The worst hold at FF, +8.0 ps
(``u_back.u_transpose.wr_data[7]`` into ``u_store.accept_data[7]``), is
2.3 ps under s08's: the ECO round keeps 10 ps in its own session with two
corners loaded, which reads this path 2 ps better than sign-off's session of
one corner (review R32).

The buffered paths still part five or more levels up (1,068 of 1,172): a
gate and its subtree take two or three levels, and two gates' registers
share the tree only above both gates (review R29). At SS the gated registers
land a median 8.7 ps after the free ones within 30 um, since the balancing
aims at FF, where hold is set; why the corners differ by that much was not
traced.

The vertex port's input path moved from +24.9 to +42.2 ps at SS, and its
worst end is now ``u_store.u_queue.count[2]``. The path into
``vx_data[180]`` carried a 30.6 ps hold buffer (``hold17074``) in s08, which
the repairs no longer put in, and the registers' mean arrival that the
port's input delay counts from fell 18.5 ps. The ``vx_data`` registers
themselves now hang 19.8 ps before the mean at SS (the port-skew item's
worst register, inside its 41.6 ps): a leaf of the tree builder's own, not
a skew that the flow asked for, and it takes that time from the port's
setup.

Sign-off's skew figure rose from 33.6 to 49.5 ps; the macros' lead of 17.7
to 33.4 ps at SS is planned, and which pair of registers sets the figure
was not read out. Global routing ends 12 edges one track over, above
release 1.4's 8 and the bar of 9, all at the east edge of macro
``u_store_b1_hi`` (x 103.2 to 104.9 um, y 61 to 91 um), where only M6 runs
across the macro. Among the nets on those edges are the roots of several
gated subtrees. Detailed routing closed every one. The clock power rose
0.46 mW with the larger gates, and the total fell 0.02 mW with 3,320 cells
fewer.

Excerpts
--------

The floorplan pictures ``doc/images/pbd_floorplan.png`` and
``pbd_floorplan_large.png`` are drawn from this final layout, and
``doc/images/pbd_gates_s09.png`` (``make picture-gates``) marks its 322
gates.

From ``make timing-excerpt`` on this run (times in ps)::

    Start point   End point                                  Slack  Launch clock  Input delay  Cell   Wire
    vx_ready      u_store.u_queue.count[2]$_DFF_P_/D         42.2   323.8         473.0        213.7  4.0
    vx_ready      u_store.u_queue.vx_data[27]$_DFFE_PP_/D    50.2   323.8         472.8        181.7  12.9

Store read paths keep 391.9 to 433.0 ps at SS (banks 3 and 1). From ``make
cell-breakdown``: 67,383 cells kept from synthesis, 1,810 hold buffers,
5,759 timing-repair buffers, 742 port buffers, 1,533 clock-tree cells,
1,180 restructured cells, 249 tie cells and 1,455 other added cells, which
are the spares other than their ties.
