r23: the metal-only rehearsal on pbd_compact's layout
=====================================================

The rehearsal change of run r16 (``tests/eco/l2_bubble``: one idle L2
request cycle after eight transfers, 4 flops and 11 gates) was made on the
final layout of pbd_compact, the layout of sign-off run s11 (final DEF
sha256 577934db...). The change stays out of the released RTL. Every
command ran in the project's checkout at commit b8eb9c0 with s11's build
folder, at 4 threads, with ``CONFIG=pbd_compact CHANGE=tests/eco/l2_bubble``.
The change's own edit for this layout is
``tests/eco/l2_bubble/edit_pbd_compact.txt``; pbd's stays in ``edit.txt``.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make eco-edit``
     - 15 cells on spares in 6 clusters (58, 59, 66, 67, 72 and 73), 8.3
       to 57.2 um from the logic they join (r21 on pbd: 14.6 to 62.3 um),
       written to ``tests/eco/l2_bubble/edit_pbd_compact.txt``
   * - ``make eco-metal``
     - 23 nets routed again, 0 detailed-route violations, 88.7 um of wire on
       the touched nets before and 677.6 um after; then
       ``make eco-change-paths``
   * - ``make eco-test-netlist
       ECO_NETLIST=build/eco/l2_bubble/pbd_compact/final/pbd.v``
     - passes on the routed netlist: 694 L2 reads, longest run 8, 48
       bubbles, 64 vertices checked, 0 errors
   * - ``signoff run signoff/eco_l2_bubble_compact.toml -j 4 --record --out
       build/signoff/pbd_compact-l2_bubble``
     - ``SIGNOFF OPEN pbd_compact-l2_bubble (not signed off)``, 24 passed,
       open bench, coverage, mutants, gatesim and goals, in 40.9 min
   * - ``make eco-paths`` and ``make eco-paths-check``
     - 25 of 25 items within 2 ps, every difference 0.000 ps

On this layout the L2 port's pins lie above the staging channel, and the
fetcher's request logic that the change joins stands below it
(``l2_req_ready``'s load at 137.7, 156.6 um; ``l2_req_valid``'s driver at
138.9, 179.0 um). The derivation first stopped on this layout's first build
(run r22's split pairs at density 0.6): there the repair after the clock
tree had taken the port's input buffer into the logic, so
``l2_req_ready`` drives an ``INVx4`` directly, and the derivation required
a buffer. The metal-only stage already cuts such a port on its own net;
``scripts/eco_derive.py`` now does the same, and stops where the port has
more than one load. On s11's layout the port drives a buffer again.

Sign-off
--------

``[frozen]`` passed all six items with 0 changes (base layers, placement,
pins, pin order, outline, ports): no cell added, removed, resized or moved,
23 nets rerouted. Lock, equivalence with the patched RTL, rtl, slack,
corners, electrical, clocks, routing, DRC and LVS passed. The open items are
those of r16, r19 and r21, which the idle cycle must move: the bench's run
``wide`` (33-line decode rate 0.871), its gate runs on each netlist, the
goal ``bench_decode_vertices_per_cycle`` (0.895), and coverage and mutants,
which that run stops. They are the rows of ``tb/pending`` under
``pbd_compact-l2_bubble``. Its 16 figures stand in ``runs/signoff.csv``:
power 92.57 mW, setup +36.6 ps at SS, hold +7.8 ps at FF.

The change stage and sign-off, in ps, functional mode:

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Worst path through the change
     - Stage
     - Sign-off
   * - SS, setup
     - ``l2_req_ready`` to ``u_front.u_fetcher.l2_req_addr[5]``
     - 36.564
     - 36.564
   * - SS, hold
     - ``l2_req_ready`` to ``spare_73_dff0``
     - 47.390
     - 47.390
   * - FF, setup
     - ``l2_req_ready`` to ``u_front.u_fetcher.l2_req_addr[5]``
     - 192.055
     - 192.055
   * - FF, hold
     - ``l2_req_ready`` to ``spare_73_dff0``
     - 18.262
     - 18.262

With the change in, the block's worst setup at SS is the change's own path,
+36.6 ps, against +53.0 ps without it (s11): the path from ``l2_req_ready``
now passes through spare ``AND2`` cells. The worst hold at FF, +7.8 ps, is
s11's. The spares' distances from the logic they join, from the edit: the
six ``AND2`` cells 14.0, 19.4, 35.6, 41.1, 52.2 and 57.2 um (a cluster holds
one, so six clusters give them), the four flops 9.6 to 13.4 um, and the
``OR2``, ``NAND2``, ``NOR2`` and two ``AOI21`` cells 8.3 to 12.6 um. The 25 items of ``make eco-paths-check`` match
sign-off to 0.000 ps.
