r21: the metal-only rehearsal again, on release 1.5.1's layout
==============================================================

The rehearsal change of run r16 (``tests/eco/l2_bubble``: one idle L2
request cycle after eight transfers, 4 flops and 11 gates) was made again on
the final layout of sign-off run s10 (final DEF sha256 d7f89c57...), the
layout of release 1.5.1. The change stays out of the released RTL. Every
command ran in the project's checkout at commit c380083 with s10's build
folder, at 4 threads, with ``CHANGE=tests/eco/l2_bubble``.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make eco-test-unpatched``
     - the test fails on ``rtl/`` (longest run 388 transfers, no bubble,
       7 errors); the target passes because it fails
   * - ``make eco-test-rtl``
     - passes on the patched copy: 694 L2 reads, longest run 8, 48 bubbles,
       64 vertices checked, 0 errors
   * - ``make eco-edit``
     - 15 cells on spares in 6 clusters (65, 77, 78, 88, 89 and 90), 14.6
       to 62.3 um from the logic they join (r19: 14.5 to 45.6 um), written
       to ``tests/eco/l2_bubble/edit.txt``
   * - ``make eco-metal``
     - 23 nets routed again, 0 detailed-route violations, 180.6 um of wire
       on the touched nets before and 883.6 um after; then
       ``make eco-change-paths``
   * - ``make eco-test-netlist ECO_NETLIST=build/eco/l2_bubble/final/pbd.v``
     - passes on the routed netlist with the figures of the RTL run
   * - ``signoff run signoff/eco_l2_bubble.toml -j 4 --record --out
       build/signoff/pbd-l2_bubble``
     - ``SIGNOFF OPEN pbd-l2_bubble (not signed off)``, 24 passed, open
       bench, coverage, mutants, gatesim and goals, in 45.8 min
   * - ``make eco-paths`` and ``make eco-paths-check``
     - 25 of 25 items within 2 ps, every difference 0.000 ps (run at
       commit 39f837f, whose changes since c380083 are documents only)

The fetcher's request logic that the change joins stands at the north edge
on this layout (91.3, 198.4 um; r19: 96.6, 171.4 um), and the change takes
six ``AND2`` cells, one from each of six clusters, since a cluster holds
one. The last two, in clusters 65 and 77, sit 62.3 um from the logic.

Sign-off
--------

``[frozen]`` passed all six items with 0 changes (base layers, placement,
pins, pin order, outline, ports): no cell added, removed, resized or moved,
23 nets rerouted. Lock, equivalence with the patched RTL, rtl, slack,
corners, electrical, clocks, routing, DRC and LVS passed. The open items are
those of r16 and r19, which the idle cycle must move: the bench's run
``wide`` (33-line decode rate 0.871), its four gate runs on each netlist,
the goal ``bench_decode_vertices_per_cycle`` (0.895), and coverage and
mutants, which that run stops. They are the rows of ``tb/pending`` under
``pbd-l2_bubble``. Its 16 figures replace r19's in ``runs/signoff.csv``:
power 92.38 mW, setup +37.9 ps at SS, hold +8.4 ps at FF.

The change stage and sign-off, in ps, functional mode:

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Worst path through the change
     - Stage
     - Sign-off
   * - SS, setup
     - ``l2_req_ready`` to ``u_front.u_fetcher.l2_req_addr[11]``
     - 56.807
     - 56.807
   * - SS, hold
     - ``l2_req_ready`` to ``spare_89_dff1``
     - 71.415
     - 71.415
   * - FF, setup
     - ``l2_req_ready`` to ``u_front.u_fetcher.l2_req_addr[24]``
     - 205.461
     - 205.461
   * - FF, hold
     - ``l2_req_ready`` to ``spare_78_dff1``
     - 31.193
     - 31.193

The path through the change keeps 56.8 ps at SS (r19 on 1.5's layout:
19.5 ps; r16 on 1.4's: 1.0 ps) and is no longer the block's worst. The
block's worst setup at SS with the change in is 37.9 ps on s10's own worst
path, ``vx_ready`` to ``u_store.u_queue.count[1]``, 1.8 ps under s10's
39.7 ps. Read from the two sign-off reports: the path's cells, loads and
delays are the same to 0.1 ps, and the whole 1.8 ps is the input delay's
reference, the arrival of ``clk`` at the register that the port budgets
count from, 315.4 ps in s10 and 317.2 ps here. The change's 23 rerouted
nets and its four spare flops in use are the only differences between the
layouts; which of them moves the reference was not traced. The block's worst
hold at FF, 8.4 ps, is s10's own (``u_back.u_predict.row_q[134]`` into
``row_q[158]``).

Not run: the shift mode and TT in the stage's report (sign-off judged both),
and ``make eco-derive-bad`` and ``eco-paths-check-bad`` on this layout (CI
runs the latter on its committed bad case).
