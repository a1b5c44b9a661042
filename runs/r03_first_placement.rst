r03: first placement
====================

The first netlist was placed on the designed floorplan: core 288.36 x 192.24 um, 46.5%
starting utilization, macros as the specification draws them, 22,230 flops swapped for scan
flops and stitched into 32 chains, timing-driven global placement, design repair and detailed
placement.

A first attempt let repair choose any threshold voltage, and it resized about 38,000 cells to
RVT, which left the worst slack at -76 ps. RVT is now barred in placement, and the run gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, SS, ideal clocks
     - +13.85 ps
   * - Total negative slack
     - 0
   * - Global-route overflow
     - 0, 1.9% of the die above 100% use
   * - Worst congestion
     - 123% at the pair 1 pin channel
   * - Scan chains
     - 31 of 711 to 712 flops on clk, one of 180 on hclk

The closest endpoints were in the running-base loop and the header parser::

    u_back.u_predict.value_q[30]      slack  13.85 (MET)
    u_front.u_parser.held_sum[6]      slack  18.02 (MET)
    u_back.u_predict.value_q[31]      slack  20.05 (MET)

Hold, the clock tree and routing were not run.
