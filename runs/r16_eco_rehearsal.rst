r16: rehearsal of a metal-only change on release 1.4
====================================================

A late fix of the kind a chip brings was made on release 1.4's final layout
(the layout of s08, final DEF sha256 b9714ed7...) in the metal and via layers
alone, through ``make eco-metal``, and signed off with its own configuration,
``signoff/eco_l2_bubble.toml`` (name ``pbd-l2_bubble``). The change is a
rehearsal and is not released: ``rtl/`` stays release 1.3's, and the change
lives in ``tests/eco/l2_bubble``.

The change
----------

After eight L2 request transfers at eight consecutive ``clk`` edges, the
block holds ``l2_req_valid`` low for one cycle, and the fetcher sees
``l2_req_ready`` low in that cycle too, so that no request is lost or
withdrawn. ``pbd_l2_bubble`` (a 3-bit run count and a bubble register, no
reset) sits between the fetcher and the two ports
(``tests/eco/l2_bubble/change.rst``). Synthesized alone from the spare types
at 0.833 ns (``make eco-spare-synth``) it is 4 flops and 11 gates: six
``AND2x2``, two ``AOI21x1``, one ``NAND2x1``, ``NOR2x1`` and ``OR2x2``. It
joins the logic on the far side of the L2 ports' buffers, at the fetcher's
request register and request-move gate, about 90 um from the L2 pins.

Its directed test, ``pbd_l2_bubble_tb.sv``, ran as follows (with
``CHANGE=tests/eco/l2_bubble``):

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make eco-test-unpatched``
     - the test fails on ``rtl/``: longest run 388 transfers, no bubble,
       7 errors; the target passes because it fails
   * - ``make eco-test-rtl``
     - passes on the patched copy: 694 L2 reads, longest run 8, 48 bubbles,
       64 vertices checked, 0 errors
   * - ``make eco-test-netlist ECO_NETLIST=build/eco/l2_bubble/final/pbd.v``
     - passes on the routed netlist of the change, with the same figures
   * - ``make eco-test-netlist ECO_NETLIST=build/pbd/final/pbd.v``
     - fails on release 1.4's own netlist, as it must

Spares used
-----------

``make eco-edit`` derived ``tests/eco/l2_bubble/edit.txt`` from the module's
own synthesis and the hand-off spare list. The logic it joins lies at
(96.7, 171.4) um, the fetcher's request-move gate past ``l2_req_ready``'s
buffers, and (96.4, 159.6) um, the fetcher's request register ahead of
``l2_req_valid``'s buffers. The nearest cluster to either is 8.7 um away,
but it holds one gate of each type, so the six ``AND2`` come from six
clusters.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares used
     - Distance from the logic, um
   * - 78
     - ``and20`` (ready gate), ``dff1`` (bubble), ``dff0`` (count bit 0),
       ``or20``, ``nand20``, ``aoi210``, ``nor20``
     - 19.2, 8.7, 9.8, 12.8, 13.8, 11.8, 13.4
   * - 65
     - ``and20`` (valid gate), ``dff1`` (count bit 2)
     - 28.6, 30.3
   * - 66
     - ``and20`` (transfer term)
     - 31.2
   * - 89
     - ``and20``, ``aoi210``, ``dff1`` (count bit 1)
     - 33.6, 32.3, 29.2
   * - 77, 79
     - ``and20`` each
     - 34.7, 39.5

15 spares in 6 clusters, 8.7 to 39.5 um from the logic they join. The gate
on ``l2_req_ready``, the tightest cut point, chose first and took the
nearest ``AND2`` to the request-move gate, so that the input's own
``BUFx6f`` still drives the long wire from the pins.

The layout step
---------------

``make eco-metal`` on release 1.4's final database (``flow/eco_metal.tcl``, 8
threads):

::

    eco: nets routed again 23
    eco: detailed route violations 0
    eco: wire of the touched nets 237.4 um before, 902.8 um after

The 23 nets are the 15 new nets of the change, the two cut nets that lost
loads (the request register's net and the ready buffer's output), and the
six tie nets that lost inputs. No cell was added, removed, moved, resized
or turned (the stage's own check), and the router kept every other net's
wiring. The DEF, GDS, netlist and parasitics are in
``build/eco/l2_bubble/final``.

Sign-off of the change
----------------------

``signoff run signoff/eco_l2_bubble.toml -j 4 --out
build/signoff/pbd-l2_bubble`` at commit 0a471d2, on the change's netlist,
DEF and GDS, the whole synthesis of the patched RTL as ``files.synth``
(``make eco-synth``, 69,835 cells) and release 1.4's final DEF as the
``[frozen]`` start. It took 46 minutes::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  bench        15 of 16 items passed
            fail run/test=wide: ... 33-line decode rate 0.871 is not between 32/33 and 1
    OPEN  gatesim      22 of 24 items passed
    OPEN  goals        5 of 6 items passed
            fail bench_decode_vertices_per_cycle: 0.895 (at least 1)
    SIGNOFF FAIL pbd-l2_bubble (not signed off): 24 passed; failed: coverage, mutants,
      record; open: bench, gatesim, goals; not applicable: antenna, rebuilt, levels, faults

Every other check passed as well: lock, design, size, structure, crossings,
placement, macros, grid, parasitics, power (92.88 mW), ir (1.83%), clocks,
sdc, constrained and exceptions. The open items are those that the change
must move: its bubble lowers the decode rate of 33-line blocks, which the
locked bench's run ``wide`` and the workload's goal check, and its netlists
fail the same run. They are listed in ``tb/pending`` under
``pbd-l2_bubble``. Coverage and mutants failed because that run fails on
the patched RTL, so neither could be measured, and the record check failed
because ``runs/signoff.csv`` had no row for this configuration.

Commit 2ad050e lists coverage and mutants too under ``pbd-l2_bubble`` in
``tb/pending``, with that reason. The configuration then ran once more, with
``--record`` (``-j 2 --out build/signoff/pbd-l2_bubble-rec``, 86 minutes,
beside the release run of 1.4), on the same files::

    SIGNOFF OPEN pbd-l2_bubble (not signed off): 24 passed; open: bench, coverage, mutants,
      gatesim, goals; not applicable: antenna, rebuilt, levels, faults, record

Every check that does not run the bench passed again with the same figures
(setup +0.955 ps at SS, hold +10.316 ps at FF, 92.877 mW), and the record
check wrote the configuration's 16 figures to ``runs/signoff.csv`` under its
own name; the rows of ``pbd`` are unchanged. Only the items that the change
must move stay open.

The frozen figures:

.. list-table::
   :header-rows: 1

   * - cells_added
     - cells_removed
     - cells_resized
     - cells_moved
     - nets_rerouted
   * - 0
     - 0
     - 0
     - 0
     - 23

``base_layers``, ``placement``, ``pins``, ``pin_order``, ``outline`` and
``ports`` each show 0 changes: the change is metal-only.

Paths through the change
------------------------

``make eco-paths``, on the layout, parasitics and edited libraries of that
sign-off run, functional mode (ps):

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Worst path through the change
     - Slack
   * - SS, setup
     - ``l2_req_ready`` to ``u_front.u_fetcher.l2_req_addr[19]``, through
       ``spare_78_and20``
     - +1.0
   * - SS, hold
     - ``spare_78_dff0`` to ``spare_89_dff1`` (count bit 0 to bit 1)
     - +69.1
   * - FF, setup
     - ``l2_req_ready`` to ``u_front.u_fetcher.l2_req_addr[9]``
     - +172.8
   * - FF, hold
     - ``spare_78_dff0`` to ``spare_89_dff1``
     - +29.6

The SS setup path, from the report::

    425.0  766.9 ^ input external delay
     35.1  803.2 ^ hold19195/Y (HB1xp67_ASAP7_75t_R)
     31.4  834.6 ^ input10253/Y (BUFx6f_ASAP7_75t_L)
     54.4  889.0 ^ spare_78_and20/Y (AND2x2_ASAP7_75t_L)
     24.5  913.5 v remap13823/Y (NOR2x2_ASAP7_75t_L)
     ...
                 1.0   slack (MET)

The change closes in metal alone with 1 ps at SS. The spare ``AND2x2``
costs 54 ps on a path from an input whose budget leaves 300 ps inside the
block; the request-move gate behind it is faster on the sharper edge. The
stage's own report (``change_paths.rpt``, the layout flow's timing set-up)
gave -10.4 ps on the same path, with cell delays and clock arrivals up to
6 ps a stage apart from sign-off's; that difference was not traced, and
sign-off's figure stands. A trial outside the flow, on the change's database
with the one spare swapped to ``AND2x2_ASAP7_75t_SL``, gave 9.5 ps more in
the stage's set-up; such a swap changes base layers and is not a metal-only
option.

What it shows
-------------

- The spare plan served a change of 4 flops and 11 gates within 40 um of
  the logic it joins, and the path through it, 54 ps of gate and about 20 um
  of wire, fits a port path of release 1.4 with 1 ps to spare. A change on a
  tighter input path would not close: a spare placed beside each port's
  input buffers, or a faster spare gate there, is what a plan for port
  fixes would add.
- A change that needs several gates of one type spreads over as many
  clusters; the rehearsal's six ``AND2`` came from six clusters up to 40 um
  away. A cluster with two ``AND2``, or a synthesis steered to the NAND and
  AOI forms, would have kept it in fewer clusters; neither was tried.

Not checked
-----------

- The used spare flops are on no scan chain, so their faults are not
  tested; the scan check of the change was not run.
- The change's idle power was not run. Its four-state reset check ran on
  the patched RTL only (``change.rst``), not on the routed netlist.
- The sign-off DRC deck judges windows drawn at random, as for the release.
