r02: first synthesis
====================

The whole RTL at ``LANES`` = 8 was synthesized flat at SS with LVT logic, registers kept by name,
and every flop on ``DFFHQNx1`` for the scan swap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (all)
     - 65,006
   * - Registers
     - 22,230
   * - Clock gates
     - 287
   * - Standard-cell area
     - 11,410 um2
   * - Macro area
     - 14,042 um2
   * - Worst slack, ideal clocks, wires by fan-out
     - -69 ps

The cell count is 30% over the planned 50,000. ``LANES`` stays at 8, because 6 or 7 lanes would
cut the decode rate below the required 1.0 vertex per cycle and remove about 4,000 cells only;
the specification now carries the measured size. The area is 52% over the plan's 7,500 um2,
mostly in flops: the four-buffer transpose (8,658), the decode front (6,284) and the vertex
queue and bank output registers. At 46% utilization the outline grows from 267 x 178 um to
288 x 192 um.

The worst paths were all in the prediction unit::

    u_back.u_predict.value_q[191] -> g_lane[5].u_normalize.coarse[31]    -69.2 ps
    u_back.u_predict.g_lane[0].u_normalize.zeros_q[1] -> result[*]     -27.4 ps
    u_back.u_predict.start_q[2] -> base[31]  (layout estimate)            +1.2 ps

The first normalize stage holds the absolute value, the leading-zero count and the coarse shift
select in series, with nets of fan-out 18 to 34. The running-base loop has a block-start select
of fan-out 137 ahead of a ripple adder. Both are being restructured in the RTL.
