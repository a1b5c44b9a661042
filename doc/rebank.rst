===========
Rebank note
===========

The store of pbd was planned on four ``fakeram7_256x256`` macros, one per
bank. That shape is withdrawn from the memory release, so each bank is built
from a pair of ``fakeram_256x128`` of the same depth, and no netlist of the
block holds the withdrawn shape.

Pairing
=======

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bank
     - Low macro, vertex bits 127:0
     - High macro, vertex bits 255:128
   * - 0
     - ``u_store/u_store_b0_lo/u_macro``
     - ``u_store/u_store_b0_hi/u_macro``
   * - 1
     - ``u_store/u_store_b1_lo/u_macro``
     - ``u_store/u_store_b1_hi/u_macro``
   * - 2
     - ``u_store/u_store_b2_lo/u_macro``
     - ``u_store/u_store_b2_hi/u_macro``
   * - 3
     - ``u_store/u_store_b3_lo/u_macro``
     - ``u_store/u_store_b3_hi/u_macro``

Both macros of a pair take one address, chip enable and write enable, and the
slot and word of each vertex are those of the withdrawn macro, so the fetch
pipeline keeps its stages.

Placement
=========

The four pairs stand on the south edge, flush with the core. Each pair has its
low macro mirrored so that both pin edges face one 16.2 um channel, which
holds the write-data register and the hold buffers of the macro inputs. Pairs
0 and 1 stand from the west corner and pairs 3 and 2 from the east corner,
leaving a 91.8 um gap between pairs 1 and 2 for the vertex output queue, with
the vertex pins below it. The read data of the two banks on each side meet in
one 256-bit register behind a two-bank select, so one bus a side crosses to
the queue (run r07). The placer puts that register low, in the inner pair's
channel and partly in the gap beside the queue: of the west register's 256
bits, 159 stand in the pair 1 channel and 97 in the gap, all below 16.2 um
(run r09).

In ``pbd_compact`` (``doc/spec.rst``, The derivative pbd_compact) the
pairing, the channels and the two-bank select are the same, but pairs 1
and 2 stand in the south-west and south-east corners and pairs 0 and 3 on
the north edge beside the staging macros, so the banks of each side are
one north pair and one corner pair. On the first layout of run r22 the
placer put the bank registers of all four banks in the lowest 40 um of the
middle region by the vertex queue, and the read data of banks 1 and 2
crossed ``b1_hi`` and ``b2_lo`` to them (review R48, R50); s11's layout was
not measured for it. Its hit latency is pbd's, five cycles (sign-off run s11).

Split read
==========

The risk of the split is that a vertex now comes from two macros, and that
the outer pair's data has to cross the inner pair to reach its register. The
figures below are of the final layout of release 1.2, signed off in s05 at
the 1.20 GHz grade (0.833 ns), and equal in the release run of 1.2.

.. list-table:: Read pins to bank register, final layout (``make store-read-wires``)
   :header-rows: 1

   * - Macro
     - Distance, mean and most (um)
     - Routed wire, mean and most (um)
   * - b0 lo, b0 hi
     - 72.8 and 92.2, 99.1 and 165.2
     - 75.8 and 99.9, 107.7 and 187.3
   * - b1 lo, b1 hi
     - 20.9 and 40.3, 48.6 and 113.4
     - 23.1 and 47.2, 60.2 and 142.6
   * - b2 lo, b2 hi
     - 42.8 and 70.7, 27.3 and 88.2
     - 56.2 and 100.3, 29.0 and 98.9
   * - b3 lo, b3 hi
     - 94.5 and 122.5, 79.1 and 140.1
     - 103.7 and 146.0, 81.7 and 151.2

The distance is Manhattan, from each ``rd_out`` pin to the register bit that
takes it, and the wire is the routed length of the nets between them,
through the two-bank select.

.. list-table:: Read path slack at SS, func, 0.833 ns (``make timing-excerpt`` on s05)
   :header-rows: 1

   * - Bank
     - Worst path
     - Slack (ps)
     - Cell and wire delay (ps)
   * - 0
     - ``u_store_b0_hi`` to ``pair_data[240]``
     - 379.7
     - 346.6 and 34.0
   * - 1
     - ``u_store_b1_hi`` to ``pair_data[240]``
     - 392.3
     - 344.5 and 27.7
   * - 2
     - ``u_store_b2_hi`` to ``pair_data[456]``
     - 414.1
     - 343.4 and 8.6
   * - 3
     - ``u_store_b3_hi`` to ``pair_data[456]``
     - 395.3
     - 344.8 and 16.9

The macro's clock-to-output is 239.8 ps of each path. The worst bank, the
outer pair 0, keeps 380 ps at 0.833 ns, so the crossing of the inner pair
costs no margin that matters at the grade either. Release 1.1 kept 520 ps at
0.943 ns (410 ps at 0.833 ns) and release 1.0 477 ps; since 1.1 each macro
is clocked one buffer ahead of the registers around it (run r11). The macros have a typical view only, so these slacks are
estimates.

In the workload run of s05 (power at TT, 0.833 ns), the eight store macros
draw 27.0 mW by their Liberty views (3.4 mW each), and sign-off adds the
specified 4 mW each, 59.0 mW in all of the 75.9 mW of the ten macros. Both
figures are estimates, for the same reason.

Gated macro clocks
==================

From release 1.3 each macro's clock is gated in its wrapper
(``pbd_store_ram``, ``pbd_stage_ram``) through ``pbd_clock_gate``: the gate
opens in a cycle in which the macro's ``ce_in`` is high, and always while
``scan_en`` is high. Both macros of a pair share the pair's enable, so a pair
sees a clock edge only in a cycle in which it is read by a fetch or written by
decode; at most two of the four pairs are enabled in a cycle. A macro holds
``rd_out`` while ``ce_in`` is low, so an edge that the gate removes changes
nothing that the store reads (``doc/spec.rst``, Memories). The clock-tree
step sizes each gate to ``ICGx4`` and places it at its macro's clock pin,
where the macro's own clock buffer stood; the gate's delay puts the macro's
clock 35 to 43 ps after the registers' mean at SS, where from release 1.1 to
1.2.1 it came one buffer before it.

In the release run of 1.3 (the layout of s07) the read paths keep, at SS and
0.833 ns, 381.6, 391.3, 366.8 and 360.4 ps for pairs 0 to 3 (``make
timing-excerpt``), with the macros' clock at 337.1, 334.9, 330.7 and
329.5 ps. The write paths into the macros lose that time for hold: the hold
repair buffers them (520 hold buffers feed macro inputs), and the worst,
into ``u_store_b0_lo``'s ``wd_in``, keeps 10.2 ps at FF.

What each pair draws in the bench's workload at TT and 0.833 ns, per macro,
by the macro Liberty and sign-off's activity (``make power-cause``; the
specified 4 mW a macro is added by sign-off whatever the macro does):

.. list-table::
   :header-rows: 1

   * - Pair
     - Enabled
     - Clock pin, mW
     - Other pins and leakage, mW
     - With the specified 4 mW, mW
     - Clock pin in release 1.2.1, mW
   * - 0
     - 0.596
     - 1.923
     - 0.194, 0.199
     - 6.12, 6.12
     - 3.229
   * - 1
     - 0.259
     - 0.837
     - 0.130
     - 4.97
     - 3.229
   * - 2
     - 0.255
     - 0.823
     - 0.129, 0.130
     - 4.95
     - 3.229
   * - 3
     - 0.251
     - 0.811
     - 0.131
     - 4.94
     - 3.229

The eight store macros draw 41.96 mW with the specified 32 mW, against
58.9 mW in release 1.2.1; the two staging macros 13.72 mW against 16.9 mW.
Pair 0 is enabled most, since the bench's workload decodes its first blocks
into it. Both figures rest on the macros' typical view and are estimates.

Hit latency
===========

A fetch hit takes five core edges from the request to the vertex with
``vx_ready`` high, and six when a vertex left by earlier back-pressure is
still queued ahead of it, against the limit of six.

.. list-table:: Hit, stage by stage
   :header-rows: 1

   * - Edge
     - Register
   * - E0
     - fetch accepted into the request register
   * - E1
     - hit and slot from the tag compare
   * - E2
     - bank address and chip enable sampled by the macro pair
   * - E3
     - read data in the bank register of its side
   * - E4
     - side select into the vertex output register, ``vx_valid`` high
   * - E5
     - transfer on the vertex port

The testbench times every hit with ``vx_ready`` high from acceptance to
transfer and prints the longest. It was 5 cycles in every run of s05 (the
bench's clock at 0.943 ns), the workload run included, on the RTL, and in
every run of ``make bench-grade`` at 0.833 ns; the project's
hit-latency check read the same figure from that run. The bench measures
the whole latency at the ports, not each stage; the stages are those of the
RTL.
