r11: scan chains along the clock tree
=====================================

Run r10 found that 16,403 of release 1.0's 18,994 hold buffers stand on scan
paths between flops whose clock paths part high in the tree, and that a
direct scan connection between two flops of one leaf meets hold by about
15 ps at FF. The chains were stitched by place before the tree existed. This
run stitches them again after the tree, along its leaves, and moves the
macros' clock buffers one level up the tree. The RTL, the synthesis, the
floorplan, the placement and the tree builder are those of 1.0; the
constraints, the derates, the corners and the repair margins are unchanged.

The new step, ``flow/scan_restitch.tcl``, runs in the clock-tree stage once
the tree is built and before timing repair. It finds every scan flop, its
leaf net and its clock arrival by query, builds each clock's tree from the
flops upwards, and walks it: at every clock buffer the branches are taken
latest first, so that the chain goes from one leaf to a sibling that is
clocked no later. The walk is cut into 35 chains of 653 or 654 flops on
``clk`` and one of 180 on ``hclk``, and each chain keeps its scan ports,
which stay on the west edge (and the east edge for chain 35), and its port
buffers. The buffers of the old chains that are left without loads are
removed.

Attempts
--------

Each row is a full flow from the placement of 1.0 to the final database,
built with ``make finish THREADS=8``, each row adding to the one before.
Hold buffers are counted on the final DEF by ``make scan-figures``, by what
they finally feed; the scan length is flop to flop, between cell origins.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Scan length
     - Hold buffers on scan inputs only
     - Hold buffers on macro inputs
     - Hold buffers
     - Placed cells
     - Global route
   * - 1.0 (s03)
     - chains by place, before the tree
     - 38.0 mm
     - 16,210
     - 293
     - 18,994
     - 100,059
     - 4 edges over
   * - A
     - chains along the tree, each leaf's flops by place from where the walk stands
     - 92.3 mm
     - 137
     - 256
     - 2,480
     - 83,802
     - 6 edges over
   * - B
     - sibling leaves within 2 ps of the latest one left are taken nearest first, while
       no later than 2 ps after the last flop
     - 75.6 mm
     - 267
     - not read
     - 2,813
     - 83,776
     - 9 edges over
   * - C
     - each leaf's order shortened by reversing stretches; steps below a macro's top
       that pass a macro are priced with the detour over it
     - 72.7 mm
     - 274
     - 442
     - 2,731
     - 84,094
     - 4 edges over
   * - D
     - each macro's clock buffer driven one level up the tree
     - 72.5 mm
     - 261
     - 164
     - 2,496
     - 83,902
     - 6 edges over
   * - E
     - a leaf that spans a macro column is ordered with the detour price too
     - 72.7 mm
     - 257
     - 157
     - 2,555
     - 83,957
     - 3 edges over
   * - F
     - registers moved onto the leaf of the register that feeds them on a short path
     - 72.6 mm
     - 259
     - 164
     - 2,362
     - 83,706
     - 7 edges over

A first try that ordered each leaf's flops by arrival as well gave 161 mm of
scan length and went no further than the clock-tree stage. Layout E is kept;
F is not.

Cause and fix
-------------

After the walk, 21,735 steps of the chains stay on one leaf, 986 go to a
sibling leaf and 312 further, and 155 go to a clock more than 2 ps later
(layout E, from the step's own summary in the clock-tree log). The hold
repair after the tree then inserts about 1,700 hold buffers, against 12,527
in 1.0, and the scan paths keep 257 of them, most at the steps between
branches that part high in the tree and from the ``scan_in`` ports.

The price is wire. In 1.0 the chains ran east and back west through bands
1.7 um a step; along the tree a step on one leaf is 2.4 um, the 1,298 steps
between leaves are 15 to 19 um each, and the 72 links to the ports run from
the west edge to wherever the walk starts and ends a chain (85.7 mm in all
with the port links, against 44.0 mm). Choosing among sibling leaves by
place (B) and shortening the order on each leaf (C) took the flop-to-flop
length from 92 to 73 mm.

Global routing ends one track over the derated capacity on a few gcell
edges beside macro b1_hi in every layout, as in 1.0 (run r09), and the
count moves between 3 and 9 with small changes. Nets with pins on both sides
of b1_hi below its top were counted on the final DEF: 415 in 1.0 and 446 in
layout D, where 26 nets of the transpose buffer that cross it also carry a
scan input, against 10 in 1.0. Pricing the detour (C, E) keeps the walk from
adding such steps, and E ends with 3 edges over, one track each.

The macros' write paths needed hold buffers for the macros' 50 ps hold time
and for the skew from their launch flops, which share only high nets with
the macro's clock buffer (r10). Driving that buffer from the net that feeds
the parent of the nearest leaf buffer (D) clocks each macro one buffer
ahead, about 25 ps at FF, and took the buffers on macro inputs from 442 to
164. The macros' read paths gain the same time.

Run F moved 54 registers onto the leaf of their launch register where a
short path ran between leaves far apart in the tree and every other short
path of the register stayed on that leaf. It saved 193 hold buffers on data
inputs (1,922 to 1,725) and ended global routing with 7 edges over, above
the bar of 4, so it is not kept. The hold buffers on data inputs (1,922 on
D pins and 218 before other logic in E) and those from input ports stay;
r10 gives their causes.

Not checked
-----------

The figures in the table are the flow's own and those of ``make
scan-figures``; only layout C was also timed by sign-off (slack, electrical,
corners and clocks checks: setup +90.7 ps at SS, hold +9.8 ps at FF). The
sign-off of layout E is run s04. No attempt was repeated, so how much of the
spread in the global-route column is the change and how much the placement's
response to it was not separated.
