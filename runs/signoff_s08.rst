s08: recorded sign-off of the spare cells of release 1.4
=======================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
789b654 (the spare cells in the layout), after ``make THREADS=8`` had built
every stage from synthesis. The RTL, constraints and bench are release
1.3's; the layout gains the 97 spare clusters that run r15 planned. The final
DEF has sha256 b9714ed7...; ``make`` in the working tree gave the same file.
The whole ``make signoff`` took 69 minutes, the sign-off itself about 51.

Verdict
-------

::

    SIGNOFF PASS pbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The record check wrote its 16 figures to ``runs/signoff.csv``. Of the own
checks that ``make signoff`` runs after it, all passed but one item of the
floorplan check::

    FAIL scan flops: 23069 scan flops, 194 registers without scan

The 194 are the unused spare flops, which are not on a chain by plan.
Commit 10ecfe4 keeps unused spare flops (data input on their cluster's tie
net) apart from that count; the same script then gives ``PASS scan flops:
23069 scan flops, 0 registers without scan, 194 unused spare flops apart`` on
this layout. ``make check-spares`` passed (1,649 spare cells in 97 clusters,
each fixed where listed, no logic connected), and the hand-off constraint
check matched all 54 sign-off slacks within 2 ps.

Figures against s07
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - s07 (release 1.3)
     - s08
   * - Power in the workload at TT (``power_mw``), target at most 100
     - 94.071 mW
     - 94.013 mW
   * - Setup at SS, TT, FF
     - +24.3, +120.8, +172.2 ps
     - +24.9, +120.5, +170.6 ps
   * - Hold at FF, TT, SS
     - +9.9, +17.4, +27.8 ps
     - +10.3, +17.8, +31.6 ps
   * - Shift setup at SS
     - +522.3 ps
     - +520.5 ps
   * - ``clk`` insertion at SS, skew, port skew
     - 294.5, 30.8, 21.3 ps
     - 318.0, 33.6, 23.0 ps
   * - Cells after synthesis, placed (spares among them)
     - 69,789, 82,894
     - 69,789, 84,322 (1,649)
   * - Standard-cell area
     - 14,958.5 um2
     - 15,016.0 um2
   * - Hold buffers (of them on scan paths)
     - 5,074 (290)
     - 5,130 (288)
   * - SLVT share
     - 0%
     - 0%
   * - Wire
     - 808.9 mm
     - 806.6 mm
   * - Global route overflow after repair, router violations, DRC
     - 6 edges, 0, 0
     - 8 edges, 0, 0
   * - Static IR drop, worst rail
     - 2.12%
     - 1.84%
   * - Line and branch coverage
     - 100%, 99.19%
     - 100%, 99.19%
   * - Mutants, all and control
     - 96.7%, 85%
     - 96.7%, 85% (the same survivors 14, 98, 102, 113)
   * - Bench, gate simulation
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24; hit latency 5, decode and fetch 1.000

The worst setup path is the same as in s07, ``vx_ready`` into
``u_store.u_queue.vx_data[180]``, 0.6 ps better. The worst hold path is a
scan link of the unpacker (``low_line[115]`` to ``low_line[19]/SI``) at
+10.3 ps.

The 194 spare flops are sinks of ``clk``: the tree reaches every cluster,
which raised the insertion delay at SS by 23.5 ps and the skew by 2.8 ps,
and the registers' mean arrival, which the port budgets count from, rose
with it. The vertex port's worst path kept its slack because its capture
register rose too. Global routing ends two edges more one track over
(bar: 9); detailed routing closed them. The static drop fell from 2.12% to 1.84%;
its cause was not looked into.

Excerpts
--------

The floorplan pictures ``doc/images/pbd_floorplan.png`` and
``pbd_floorplan_large.png`` are drawn from this final layout, with each
spare cluster marked.

From ``make timing-excerpt`` on this run (times in ps)::

    Start point   End point                                     Slack  Launch clock  Input delay  Cell   Wire
    vx_ready      u_store.u_queue.vx_data[180]$_DFFE_PP_/D      24.9   343.5         472.7        227.5  7.1
    vx_ready      u_store.u_queue.vx_data[251]$_DFFE_PP_/D      25.5   343.5         472.7        226.9  7.1

Store read paths keep 359.1 to 378.2 ps at SS (banks 3 and 1). From ``make
cell-breakdown``: 69,204 cells kept from synthesis, 5,130 hold buffers, 5,762
timing-repair buffers, 742 port buffers, 1,591 clock-tree cells, 249 tie
cells and 1,455 other added cells, which are the spares other than their ties.
