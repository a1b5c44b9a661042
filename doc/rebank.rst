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
the channel of the inner pair, in one 256-bit register behind a two-bank
select, so one bus a side crosses to the queue (run r07).

Hit latency
===========

A fetch hit takes five core edges from the request to the vertex with
``vx_ready`` high, and six when a vertex left by earlier back-pressure is
still queued ahead of it, against the limit of six. The testbench measured a
longest hit of 5 cycles over all twelve runs on the
frozen RTL (sign-off run s02), and the project's hit-latency check read the
same figure from that run.
