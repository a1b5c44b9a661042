r08: synthesis at LANES 6 and 10
================================

``LANES`` is legal from 6 to 10 and the frozen RTL sets it to 8. To state
the size that the parameter buys, the frozen RTL (commit 609040e) was
synthesized at 6 and 10 with the settings of the design build, by
``make synth-lanes``, which passes the value as a top-level parameter and
writes ``build/pbd/lanes_6`` and ``build/pbd/lanes_10``. No layout was made
of either. The 8-lane figures are those of the design build of the same
commit.

.. list-table::
   :header-rows: 1

   * - LANES
     - Standard cells
     - Registers
     - Cell area (um2)
     - Slack by synthesis estimate (ps)
     - Decode rate, eight planes (vertex per cycle)
   * - 6
     - 66,005
     - 21,793
     - 11,077
     - +48.2
     - 0.727
   * - 8
     - 73,699
     - 23,069
     - 12,148
     - +1.1
     - 1.000
   * - 10
     - 85,496
     - 24,402
     - 13,721
     - -11.7
     - 1.000

The cell counts leave out the ten macros, and the areas are the synthesis
figures of the standard cells alone. The slack is the synthesis estimate at
SS with ideal clocks, before any layout. The decode rates at 6 and 10 are those that the bench's workload run printed
on the RTL at each value (``make bench-lanes``, which overrides the
parameter from a second top), and equal the specification's rate formula.
In both runs the scoreboard checked every vertex (3,294 hits at 6 lanes and
2,526 at 10) without a fault, and the one error was the CONFIG check, which
expects 8 lanes and read 6 and 10. The 8-lane figure is the workload run of
the sign-off bench.

From 6 to 8 lanes each lane adds about 3,800 cells, and from 8 to 10 about
5,900. Where the added cells go was not broken down. No legal value comes
within 10% of the planned 50,000 cells (45,000 to 55,000): 6 lanes, the
smallest, is 32% over it and gives up 27% of the decode rate. 10 lanes
adds 11,800 cells for no rate, because the store write port caps decode at
one vertex a cycle, and its synthesis misses the clock by the estimate.
``LANES`` stays 8.
