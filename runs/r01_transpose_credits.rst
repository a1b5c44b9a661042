r01: transpose buffers against the credit loop
==============================================

The decode back was first built with two transpose buffers, as the plan drew it. The unpacker
takes a credit at a group's first beat, and the transpose returns it when the buffer's eighth
vertex has been accepted by the store. A unit bench of the decode back, with the unpacker's
credit counter modelled, measured the loop and the decode rate at 8 lanes with every plane
active and the store write port always ready.

.. list-table::
   :header-rows: 1

   * - Case
     - Decode rate (vertex per cycle)
   * - Two buffers, credit seen at once
     - 0.698
   * - Two buffers, credit seen four cycles late, as the unpacker sees it
     - 0.595
   * - Four buffers, credit seen four cycles late
     - 1.000
   * - Four buffers, credit seen ten cycles late
     - 0.970

A credit returns about 27 cycles after it is taken: 22 from a group's first beat to its
release (eight beats to fill, five pipeline stages, the write and output registers, eight
vertices to drain), one to count it and four through the unpacker. Two buffers cover 16 cycles
of that loop. Four buffers, one for each group of a block, cover 32 and leave five cycles of
margin. The transpose now holds a whole block (8,192 flops instead of 4,096). The full bench
then printed ``FIGURE decode_vertices_per_cycle 1.000``.

Not checked by this run: the cost in area at layout, which the first placement measures.
