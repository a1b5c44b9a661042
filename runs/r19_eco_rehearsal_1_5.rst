r19: the metal-only rehearsal again, on release 1.5's layout
============================================================

The rehearsal change of run r16 (``tests/eco/l2_bubble``: one idle L2
request cycle after eight transfers, 4 flops and 11 gates) was made again on
the final layout of sign-off run s09 (final DEF sha256 2b007b81...), with
the change stage that times its paths as sign-off does (commit 030d57b). The
change stays out of the released RTL. Every command ran in a clone of commit
030d57b with s09's build folder, at 4 threads, with
``CHANGE=tests/eco/l2_bubble``.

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
     - 15 cells on spares in 6 clusters, 14.5 to 45.6 um from the logic
       they join (r16: 8.7 to 39.5 um), written to
       ``tests/eco/l2_bubble/edit.txt``
   * - ``make eco-metal``
     - 23 nets routed again, 0 detailed-route violations, 224.4 um of wire
       on the touched nets before and 870.6 um after; then
       ``make eco-change-paths``
   * - ``make eco-test-netlist ECO_NETLIST=build/eco/l2_bubble/final/pbd.v``
     - passes on the routed netlist with the figures of the RTL run
   * - ``signoff run signoff/eco_l2_bubble.toml -j 4 --record --out
       build/signoff/pbd-l2_bubble``
     - 41 minutes, ``SIGNOFF OPEN pbd-l2_bubble (not signed off): 23
       passed; open: bench, coverage, mutants, gatesim, goals; not
       applicable: lock, antenna, rebuilt, levels, faults, record``
   * - ``make eco-paths`` and ``make eco-paths-check``
     - ``PASS eco paths: 25 passed, 0 failed (tolerance 2 ps)``, every
       difference 0.000 ps

The seven cells of cluster 78 sit 14.5 to 19.5 um from the fetcher's request
logic, the two flops, an ``AOI21`` and an ``AND2`` of cluster 89 23.1 to
27.5 um away, and one ``AND2`` each of clusters 65, 66, 77 and 79 37.5 to
45.6 um away. The
lock is not applicable in the folder where the run was made, which is not
beside the locked limits; the release run compares it for ``pbd``.

Sign-off
--------

``[frozen]`` passed all six items with 0 changes (base layers, placement,
pins, pin order, outline, ports). Equivalence with the patched RTL, rtl,
slack, corners, electrical, routing, DRC and LVS passed. The open items are
those of r16, which the idle cycle must move: the bench's run ``wide``
(33-line decode rate 0.871), its four gate runs on each netlist, the goal
``bench_decode_vertices_per_cycle`` (0.895), and coverage and mutants, which
that run stops. They are the rows of ``tb/pending`` under
``pbd-l2_bubble``. Its 16 figures replace r16's in ``runs/signoff.csv``:
power 92.87 mW, setup +19.5 ps at SS, hold +8.0 ps at FF.

The change stage and sign-off, in ps, functional mode:

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Worst path through the change
     - Stage
     - Sign-off
   * - SS, setup
     - ``l2_req_ready`` to ``u_front.u_fetcher.skid_valid``
     - 19.478
     - 19.478
   * - SS, hold
     - ``spare_78_dff0`` to ``spare_89_dff1``
     - 71.290
     - 71.290
   * - FF, setup
     - ``l2_req_ready`` to ``u_front.u_fetcher.skid_valid``
     - 187.574
     - 187.574
   * - FF, hold
     - ``spare_78_dff0`` to ``spare_89_dff1``
     - 31.536
     - 31.536

The path through the change keeps 19.5 ps at SS, against 1.0 ps on release
1.4's layout: the fetcher's request logic on 1.5's layout carries no hold
buffer and the port budgets count from a mean arrival 18.5 ps earlier. It is
the block's worst setup path at SS with the change in. The block's worst
hold at FF, 8.0 ps, is release 1.5's own (``wr_data[7]`` into
``accept_data[7]``).

Not run: the shift mode and TT in the stage's report (sign-off judged both),
and ``make eco-derive-bad`` and ``eco-paths-check-bad`` again on this layout
beyond one run of the latter (17 of 26 items failed, as it must).
