r09: global-route overflow at macro b1_hi
=========================================

Run r07 ends global routing with four gcell edges one track over the derated
capacity, all in the column of gcells at x 87.21 to 87.78 um, which lies in
the halo at the pin edge of macro b1_hi, at heights of 1.7 to 10.8 um. The
router reports that each of them still has free tracks (the derating keeps
15% of M4 to M7 back for detailed routing), and detailed routing ends with
no violation. This record finds the cause and tries the changes that the
floorplan allows without moving the outline. None removed the overflow, so
the layout stays that of r07.

Cause
-----

The route guides of the r07 clock-tree database were counted across the
west edge of b1_hi, row by row. Over the macro only M6 runs horizontally,
and it is full in the rows below 18 um (7 or 8 guides a 0.57 um row, against
about 7 tracks after derating), empty from 22 to 40 um, and half used above.
In the 2.16 um die margin under the macro's corner, M2 and M4 carry about
ten guides a row. The nets there are the west bank register
(``u_store.pair_data``, bits 255:0) and its inputs. The placer puts all of
that register below 16.2 um (236 of its 256 bits below 12 um): 159 bits in
the lowest rows of the pair 1 channel and 97 in the vertex queue's gap
beside the queue, because the vertex queue and the
vertex pins stand at the bottom of the gap between pairs 1 and 2. So the
256-bit bus between the register and the queue crosses b1_hi in its lowest
20 um, where only M6 and the die margin can carry it.

Changes tried
-------------

.. list-table::
   :header-rows: 1

   * - Change
     - Judged at
     - Gcell edges over
     - Worst
   * - none (r07 as built; global route of the clock-tree database)
     - global route
     - 4 (5 on the clock-tree database)
     - 1 track
   * - 50 congestion rounds forced
     - global route
     - 5
     - 1 track
   * - M6 reserve 10% in place of 15%
     - global route
     - 1, in the die margin under the corner of b1_hi
     - 1 track
   * - M4 to M7 reserve 10%
     - global route
     - 1, at the same place
     - 1 track
   * - each side's bank register held by a placement region in its inner
       pair channel, over the height of the read pins
     - full flow to the final database
     - 15, along the die margin under b1_hi
     - 2 tracks

The region kept every bit in the channel, but the register's outputs then
ran to the queue along the die margin under the macro, and the overflow
grew. That run met setup by +66.2 ps and hold by +9.3 ps at the flow's own
figures, and detailed routing was clean, but it was not taken. Lowering the
reserve is not a change of the floorplan, and it still leaves one edge
over, so it was not taken either.

Neither the pin channel, the halo nor pin-access blockages add capacity
over the macro or in the die margin, and the bus has to cross b1_hi to
reach the queue. What would remove the overflow is a floorplan with more
horizontal room there: the vertex queue and its pins placed higher in the
gap, or the store row moved off the south edge by a few rows. Both move
what the floorplan targets fix (vertex pins on the south edge, store pairs
flush with it), so the four edges stay listed as open. The r07 layout is
kept, and the stage allows at most two tracks over on an edge.

The global-route figures come from the router on the databases of the
design build of commit 792fa17 (the r07 layout, rebuilt bit for bit); the
region run was a full flow in a separate build folder.
