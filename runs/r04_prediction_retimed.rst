r04 and r05: placement after the prediction rework and the scan change
======================================================================

r04 placed the netlist of commit 7cb200b, in which the normalize takes three stages and the
running-base loop uses kept prefix adders with a block-start clear copied per byte. r05 placed
commit 1541800, which adds four scan chains and makes the die 3:2.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
     - r05
   * - Cells after synthesis
     - 65,006
     - 72,625
     - 72,144
   * - Registers
     - 22,230
     - 23,582
     - 23,582
   * - Worst slack at synthesis, ideal clocks
     - -69.2 ps
     - +7.2 ps
     - +1.2 ps
   * - Worst slack after placement, SS, ideal clocks
     - +13.85 ps
     - +63.89 ps
     - +65.20 ps
   * - Scan chains on clk
     - 31 of 711 to 712
     - 31 of 754 to 755
     - 35 of 668 to 669

r04 showed that the register growth of the rework took the 31 core chains to 755 flops, past
the specification's 700, so r05 stitches 35 core chains and moves the fabric chain to port 35.
The floorplan check passed every item on r05: 46.24% utilization at the floorplan, core and die
both 3:2, macros, channels, pin sides, keep-outs, layers, 25 reserved M7 bands (33.5% of the
tracks) with no supply shape in them, and the chains.
