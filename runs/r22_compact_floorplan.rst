r22: the floorplan of pbd_compact
==================================

``pbd_compact`` puts pbd's frozen netlist on a 3:2 core of 83 steps of
2.16 um (268.92 x 179.28 um, 54.7% starting utilization; die
275.40 x 183.60 um). Against pbd the core loses 17.3 um of height and
25.9 um of width. With the store pairs (84 um) on the south edge and the
staging macros (46.8 um) on the north, the band between them falls from
65.8 to 48.5 um, and the gap for the vertex queue between pairs 1 and 2
from 91.8 to 65.9 um. Runs r09 and r20 found the M6 over the store macros
already full in pbd in two bands: the bank registers' output bus in the
lowest 20 um, and the write data at the write pins' height (from 39.2 um
over the macro's foot, 41.4 um in the core). This run chooses the derivative's floorplan before
closure, judged at placement and at global routing, from the congestion
map and the placed paths at SS.

How it was run
--------------

Each arrangement is a layout configuration (``flow/config/*.txt``) built by
the unchanged stage scripts with ``make CONFIG=NAME THREADS=8 route``, from
the same synthesized netlist (the frozen RTL of release 1.3: 69,789 standard cells,
23,069 of them registers; the netlist is the same file, byte for byte, in
each configuration's folder). For each:

- the place stage's figures: worst functional setup at SS with placement's
  parasitic estimate, and the wire of its global route, which is not kept
  (``build/CONFIG/place/place.log``);
- ``make CONFIG=NAME placed-paths``: the five worst setup paths of ``clk``
  at SS on the placed database, as the place stage times them
  (``scripts/placed_paths.tcl``);
- the route stage's global route, before and after the repair on global
  routes, with its edges over the router's derated capacity
  (``congestion.rpt``, ``congestion_repaired.rpt``); the route stage stops
  before detailed routing where an edge is more than 2 tracks over. The
  route stage now keeps its globally routed database
  (``build/CONFIG/route/pbd_global.odb``) for this, before that stop;
- ``make congestion-region CONGESTION_BANDS_ONLY=1`` on those databases
  with ``CONGESTION_MACRO`` set to ``u_store.u_store_b1_hi.u_macro`` and to
  ``u_store.u_store_b2_lo.u_macro``: the M6 nets across the middle of the
  macro in 10 um bands over its foot, the nets across its back edge by
  class, and the cells in the channel on its pin side (run r20's tables).
  Each layout is measured at its own place of the macro (see below).

Three arrangements were built: pbd's arrangement fitted to the outline, a
redesign around the store channels and the middle region, and the redesign
with write bands. pbd's results did not move: ``make`` with no variable
rebuilt s10's final DEF bit for bit (sha256 d7f89c57...) with the same
scripts, and its floorplan and place DEFs equal release 1.5.1's.

The arrangements
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Name
     - Macros
   * - ``south_row`` (``flow/config/pbd_compact_south_row.txt``)
     - pbd's floorplan fitted: four pairs in a row on the south edge, pairs
       0 and 1 back to back from the west edge (x 3.24 to 104.74 um), pairs
       3 and 2 from the east (170.64 to 272.14 um), the vertex gap of
       65.9 um between; the staging macros on the north edge either side of
       a 36.1 um channel; pair 1's write band as in pbd.
   * - ``split_pairs`` (``flow/config/pbd_compact.txt``)
     - Pairs 1 and 2 in the south-west and south-east corners (x 3.24 to
       52.90 and 222.48 to 272.14 um), pairs 0 and 3 on the north edge back
       to back with the staging macros (x 34.56 to 84.22 and 191.16 to
       240.82 um, 2.16 um from them under a soft blockage), the staging
       macros as in ``south_row``. The channels of pairs 0 and 3 open south
       into one open region south of the staging macros, 169.6 um wide
       between the corner pairs, which takes the vertex queue, the
       transpose, the bank registers and the prediction. West and east pins
       stand above the corner pairs (y 87.24 to 181.44 um), the vertex pins
       in the middle of the south edge, the L2 pins over the staging
       channel, as in ``south_row``.
   * - ``split_pairs`` with bands (``CONFIG=pbd_compact_bands``, a copy of
       ``pbd_compact.txt`` with two ``write_band`` lines, not kept)
     - ``split_pairs`` with the channels of pairs 1 and 2 kept out of global
       placement from the write pins' height to the macros' top.

.. figure:: ../doc/images/pbd_compact_r22_south_row.png
   :width: 70%

   ``south_row`` at placement: macros, pin edges, the 22 reserved M7 bands
   and the clock gates (``make CONFIG=pbd_compact_south_row picture-gates
   GATES_DEF=build/pbd_compact_south_row/place/pbd.def``).

.. figure:: ../doc/images/pbd_compact_r22_split_pairs.png
   :width: 70%

   ``split_pairs`` at placement, drawn the same way.

Results
-------

.. list-table:: The three arrangements at placement and global route (THREADS=8)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``south_row``
     - ``split_pairs``
     - ``split_pairs`` with bands
   * - Worst placed setup at SS (``clk``)
     - -14.00 ps
     - +9.60 ps
     - -9.62 ps
   * - Its path
     - ``u_front.u_unpacker.u_planner.plan_block_start`` to
       ``u_front.u_unpacker.lines_ahead[5]``: a chain of seven full adders
       (the lines-ahead count), 789.3 ps of arrival
     - ``u_back.u_predict.base[33]`` to ``u_back.u_predict.value_q[223]``:
       the prediction's carry chain, twelve stages, the fanout of 17 at
       the start and nets of 12.9 and 16.0 fF out of the eighth and ninth
       cells, 753.6 ps
     - ``u_store.u_tags.lookup_hit`` (end point), 759.7 ps
   * - Wire at placement (its global route)
     - 930,833 um
     - 1,012,334 um
     - 1,032,470 um
   * - Wire at the route stage's global route
     - 1,057,409 um
     - 1,079,909 um
     - 1,102,477 um
   * - Global-route edges over capacity, first route
     - 182, worst 3 over
     - 9, worst 1 over
     - 8, worst 1 over
   * - After the repair on global routes
     - 188, worst 3 over, x 78 to 106 um, y 6 to 114 um (pair 1 and
       ``b1_hi``, as in pbd's r09 and r20)
     - 7, each 1 over, all on M6 at ``b2_lo``: six at its west edge
       (x 221.7 um, y 22 to 77 um; the lowest, at y 22.2 um, lies in the
       bank-register band) and one at its east edge (x 238.3 um)
     - 8, each 1 over, over ``b3_lo``'s east side (x 203 to 210 um,
       y 97 to 121 um), two of them vertical edges partly in pair 3's
       channel
   * - Detailed routing
     - not started (the stage stops above 2 tracks over)
     - 0 violations
     - a detailed-routed DEF was written; its violation count was not
       kept (a later rebuild of that folder overwrote the log)

M6 over the two macros
~~~~~~~~~~~~~~~~~~~~~~

Nets on M6 across the middle of each macro, summed over the gcell rows of
each band over its foot, with the number of rows at 7 or more (7 tracks is
full over a macro after the router's reserve):

.. list-table:: M6 demand by band (nets, rows at 7 or more)
   :header-rows: 1

   * - Macro and band
     - ``south_row``
     - ``split_pairs``
   * - ``b1_hi``, lowest 20 um (bank-register band)
     - 171, 16 rows
     - 141, 0 rows
   * - ``b1_hi``, 40 to 84 um (write band)
     - 425, 34 rows
     - 284, 1 row
   * - ``b2_lo``, lowest 20 um
     - 172, 13 rows
     - 144, 1 row
   * - ``b2_lo``, 40 to 84 um
     - 328, 4 rows
     - 430, 35 rows

.. list-table:: Nets across the macro's back edge, all horizontal layers, by class
   :header-rows: 1

   * - Class
     - ``b1_hi`` ``south_row``
     - ``b1_hi`` ``split_pairs``
     - ``b2_lo`` ``south_row``
     - ``b2_lo`` ``split_pairs``
   * - The macro's own pins
     - 44
     - 214
     - 109
     - 242
   * - Scan
     - 96
     - 21
     - 5
     - 5
   * - Clock tree
     - 101
     - 16
     - 6
     - 8
   * - Repair buffers
     - 256
     - 116
     - 103
     - 225
   * - Other logic
     - 286
     - 253
     - 324
     - 366
   * - Hold buffers and vertex data
     - 2
     - 10
     - 2
     - 0
   * - Total
     - 785
     - 630
     - 549
     - 846

.. figure:: ../doc/images/pbd_compact_r22_congestion_b1_hi.png
   :width: 90%

   M6 nets across each gcell's east edge around ``b1_hi`` in
   ``south_row`` (left) and ``split_pairs`` (right), each at its own place
   of the macro, with each layout's own over-capacity edges as black bars
   (``make congestion-region``, bands only).

.. figure:: ../doc/images/pbd_compact_r22_congestion_b2_lo.png
   :width: 90%

   The same around ``b2_lo``.

What the figures show
---------------------

- ``south_row`` is r20's hot spot made worse. Banks 0 and 1 sit west of
  the vertex gap, so the read data of both banks and the write data of bank
  0 cross ``b1_hi`` on M6; with 25.9 um less width the gap and the pair 1
  region hold the same logic in less room: 785 nets cross ``b1_hi``'s back
  edge, among them 192 from the transpose and 256 repair buffers, and 34
  gcell rows of the write band are full. 188 edges stay over after repair,
  up to 3 tracks, so the route stage does not start detailed routing. Its
  worst placed path is in the unpacker under the staging macros, where the
  band between the macro rows is only 48.5 um.
- ``split_pairs`` takes the bank 0 and bank 3 traffic off the south macros:
  their channels open into the middle region, and only the bank's own read
  and write data cross ``b1_hi`` or ``b2_lo``. ``b1_hi``'s bands are below
  capacity in every row but one. ``b2_lo`` carries 242 nets of its own
  pair's pins and 225 repair buffers across its back: placement put 2,361
  cells in pair 2's channel below the macro's top, 353 of them of the
  prediction (``u_back.u_predict``) and most of the rest unnamed logic of
  the back end, whose nets cross ``b2_lo`` to the middle region, so 35 rows of ``b2_lo``'s upper band are full (44 rows
  over the whole macro, 8 of them between 20 and 30 um) and 7 edges end one
  track over, all at that macro. Detailed routing clears
  them with 0 violations. The arrangement costs wire (1.01 against
  0.93 Mum at placement, 9%; against pbd's 0.92 Mum, 9.7%): the north pairs' read data runs down to the
  vertex queue and the corner pairs' data across the corner macros.
- The write bands in pairs 1 and 2 push the logic that the channels held
  into the north-east, where the hot spot reappears over ``b3_lo`` (8
  edges), with more wire and a worse placed path. They are not kept.

The choice
----------

Of the three, ``split_pairs`` and the band variant come within the
global-route bar (at most 9 edges one track over; 7 and 8 edges), and
``split_pairs`` has the better placed setup at SS (+9.6 ps against -9.6
and -14.0 ps), with its worst path inside the prediction's carry chain
rather than across a macro. It was taken for the first sign-off of the
derivative. Its cost is 9% more wire and a near-full M6 band over ``b2_lo``
from 40 um up, where 6 of its 7 over-capacity edges lie.

Spare plan, M7 and power grid on the smaller core
-------------------------------------------------

- **Spares.** Run r15's plan (``flow/spares.txt``: the 17-cell cluster on a
  21.6 um grid that finds a free row segment within 8.64 um, 5.4 um inside
  the core's edges) on the smaller core gives 76 clusters (pbd: 97), on a
  grid of 12 columns and 8 lines of which 20 points fall on macros or
  their halos. On the split-pairs layout r15's method (``make
  CONFIG=pbd_compact spare-plan-figures``) finds every one of the 81,672
  standard cells within 29.38 um of a cluster (pbd: 30.2 um), 1,292
  spares in all.
- **M7.** The same rule gives 22 bands of 66 tracks, one every 195 tracks:
  1,452 of the 4,303 M7 tracks (33.7%) stay open for the chip
  (pbd: 25 bands of 63, 33.5%). The floorplan check found every band full
  height, evenly spaced and free of supply shapes.
- **Power grid.** The grid is pbd's, placed by the same rules on the
  smaller die: M7 straps between the bands, the M8 and M9 mesh on a
  21.6 um pitch, M5 straps over each macro.

The bars on the first layout, and three attempts
------------------------------------------------

The first sign-off run of ``split_pairs`` (commit b4b5976, final DEF sha256
3029bd30..., ``make CONFIG=pbd_compact signoff``) and the review of this
run (``doc/design_review.rst``, R42 to R51) found four of the release's
bars missed on that layout, all outside what placement and global routing
show: 2,195 hold buffers (bar 2,000), 81,672 placed cells with the spares
(bar 80,500), ``clk`` insertion at SS of 318.9 ps (bar 318) with a skew of
57.9 ps, and 94.10 mW in the workload (bar 94.01). Against pbd's s10 the
cells are 1,287 timing-repair buffers and 623 hold buffers more; the
timing repair after the clock tree removed 2,532 buffers and inserted 2,880
(pbd: 3,071 and 1,701), most of them on the long nets to the corner pairs,
and its failing ends were the write pins of ``b2_hi``. The wire is 9.5%
longer than pbd's.

Three attempts followed, each built from the same netlist with ``make
CONFIG=NAME THREADS=8`` to the final layout and judged on the flow's own
figures: placed setup and wire, the route stage's global route, the clock
balancing's mean arrival (``balance: mean arrival`` in the clock-tree log;
1.704 times it gave sign-off's insertion at SS within 1 ps on both s10 and
the first layout), and the hold buffers and placed cells of the final DEF
(``make scan-figures``, ``make cell-breakdown``).

1. **Write bands in pairs 1 and 2** (above): the logic leaves the channels
   for the north-east, and the counts stay (2,188 hold buffers, 81,663
   cells).
2. **Inner pairs** (``inner_pairs``, not kept): pairs 1 and 2 moved in
   beside the vertex gap, at pbd's south-row places (x 55.08 and 170.64
   um), pairs 0 and 3 kept on the north edge, so that the four channel
   mouths lie in one band at y 86 to 97 um and the write data's broadcast
   to the four pairs shortens, and the corners hold the tag array and the
   register block by their pins. The clock's mean arrival fell (172.0 ps,
   159.9 ps at density 0.72), but the 11.3 um between the north and the
   south pairs where they overlap cannot carry the traffic between the
   corner pockets and the middle: 728 and 896 edges over, up to 5 tracks.
3. **Placement density.** Global placement aims at a density of 0.6, which
   for pbd (50% of the core after placement) leaves the placer 1.2 times
   the average to cluster logic; on the compact core (60% after placement)
   it leaves almost none, so the logic is spread into the corner channels
   and columns and the nets grow. ``density 0.72`` in the layout
   configuration keeps pbd's ratio; 0.68 and 0.76 were built beside it to
   see how steep the figures are.

.. list-table:: The attempts (split pairs unless named; flow figures, THREADS=8)
   :header-rows: 1

   * - Build
     - Placed setup SS
     - Wire placed / route GR, um
     - GR edges over
     - Mean arrival (insertion at SS)
     - Hold buffers
     - Placed cells
   * - density 0.60 (first layout)
     - +9.6 ps
     - 1,012,334 / 1,079,909
     - 7
     - 187.6 ps (318.9 ps signed off)
     - 2,195
     - 81,672
   * - write bands, 0.60
     - -9.6 ps
     - 1,032,470 / 1,102,477
     - 8
     - 189.8 ps (323 ps)
     - 2,188
     - 81,663
   * - inner pairs, 0.60
     - -44.4 ps
     - 1,065,675 / --
     - 728, up to 3 over
     - 172.0 ps (293 ps)
     - --
     - --
   * - inner pairs, 0.72
     - -1.8 ps
     - 995,015 / --
     - 896, up to 5 over
     - 159.9 ps (272 ps)
     - --
     - --
   * - density 0.68
     - +29.2 ps
     - 970,317 / 1,029,971
     - 7
     - 170.1 ps (290 ps)
     - 2,405
     - 81,311
   * - density 0.72
     - +44.8 ps
     - 952,883 / 1,004,055
     - 4
     - 191.8 ps (327 ps)
     - 1,951
     - 80,582
   * - density 0.76
     - +14.1 ps
     - 940,580 / 1,007,354
     - 82, up to 2 over
     - 186.1 ps (317 ps)
     - 2,162
     - 81,268

The hold buffers follow how well the clock balancing lands the 322 gated
subtrees, not the latency: at 0.72 the sixth round ends with 182 gates off
by 2 ps or more and the worst 9.7 ps off, against 206 and 24.2 ps at 0.60
and 240 and 25.4 ps at 0.68, and the hold repair after the tree inserts
1,645, 1,712 and 2,123 buffers. The mean arrival does not follow the
density in one direction, and none of the builds that meet the hold bar
meets the insertion bar.

``density 0.72`` is taken: it meets the hold-buffer bar (1,951), the
global-route bar with the fewest edges (4), and the best placed setup
(+44.8 ps), with 5.9% less wire than the first layout; it misses the
placed-cell bar by 82 cells (80,582) and, by the estimate, the insertion
bar by about 9 ps.

Its first sign-off run (commit 0b3dce2, final DEF sha256 d658eaf0...) read
setup +52.7 ps at SS, hold +7.8 ps at FF, 93.65 mW, insertion 328.0 ps at
SS with a skew of 51.2 ps and a port skew of 17.0 ps, IR drop 1.65%, 805.5
mm of wire and 80,582 placed cells, and ended ``SIGNOFF FAIL`` on the slew
items alone: 46 scan-enable pins of the staging buffer
(``u_front.u_staging.buffer_data[72]`` and others) at 332.1 ps against
320 ps, all behind one ``INVx2`` (``rebuffer3881``) of fanout 388 that the
timing repair after the clock tree had left, where the routed parasitics of
the flow gave under 320 ps (27 pins over 288 ps; pbd's layout has 10). The
layout configuration of pbd_compact now sets ``eco_slew_limit 288``, and
the ECO round drives every pin over it again (its repair found 23 slew violations and left 0; 376
nets routed again with 0 violations; commit cf5f99e); pbd's configuration
has no such line, and its final DEF stays s10's. That layout, 80,622
placed cells and 1,951 hold buffers, is the one that sign-off run s11
records.
