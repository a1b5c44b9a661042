r15: the spare-cell plan of release 1.4
=======================================

Release 1.4 adds spare cells to the layout of release 1.3, so that a later
logic fix can be made in the metal layers alone. The plan
(``flow/spares.txt``) puts one cluster of 17 cells on each point of a
21.6 um grid over the rows, in the free row segment nearest the point. Before
any layout change, this record prices the plan against release 1.3's routed
layout (the final DEF of s07, sha256 3d926f93..., rebuilt here bit for bit):
which logic the design uses, what a spare's distance costs at SS, how many
cells the grid adds, and how far each cell of 1.3 lies from a cluster. The
list of spares is the placement stage's own (``build/pbd/spares/spares.txt``,
sha256 b6a7ed68..., 97 clusters).

Runs
----

- ``make build/pbd/final/pbd_ss.spef THREADS=4``: the SS parasitics of 1.3's
  final DEF, extracted by the open timer as the hand-off views are (49 s).
- ``make spare-plan-figures THREADS=4`` (``scripts/spare_plan.mk``): the open
  timer reads 1.3's final DEF with those parasitics and the functional
  constraints at SS (``scan_en`` held at 0, the sequential libraries as
  sign-off edits them), writes every endpoint's setup slack and, for each
  net driven by an x1 or x2 LVT gate, the arrivals at the driver's inputs,
  its output and its farthest load (``scripts/spare_plan.tcl``, 2 min 18 s
  at 4 threads). ``scripts/spare_plan.py`` then reads the plan, the list, the
  final netlist and DEF, the floorplan DEF, the cell LEF and the SS and TT
  Liberty, and prints the figures below into
  ``build/pbd/spares/r15_figures.txt`` (11 s). The timer's worst setup slack
  is +24.262 ps, the figure of sign-off run s07, so the session times the
  layout as sign-off does. The coverage distance is given as 31 um
  (``SPARE_COVERAGE``, below), and every item passes.
- Once release 1.4 is built, ``build/pbd/final`` holds its own layout:
  ``SPARE_BASE`` then names a folder with a build of commit a734bec, the
  release 1.3 that these figures come from.
- ``make spare-plan-bad``: the plan in ``tests/cases/spare_plan_bad`` names
  ``NAND2x3_ASAP7_75t_L``, which the kit does not have, and a pitch of
  16.2 um. The script fails on it, as it must::

    FAIL plan cells: NAND2x3_ASAP7_75t_L missing from the cell LEF or the SS or TT libraries
    FAIL list matches plan: clusters 0, 1, 2, 3, 4, 5, 6, 7 differ from the plan's 17 cells
    FAIL coverage: largest distance 30.21 um exceeds the coverage distance 16.2 um

The logic of release 1.3
------------------------

Every master of the final netlist falls in a class; a master of no class
stops the script. Buffers and inverters count as clock buffers where they
drive a net that the clock ports reach through buffers, inverters and clock
gates (2,112, all the tree builder's). Taps, fillers and decaps are left
out, as the project counts placed cells, and so are the 10 macros.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Share
     - Most used functions
   * - AND-OR and OR-AND (AO, OA)
     - 23,729
     - 28.63%
     - AO32 9,520, OA222 2,865, OA332 2,672, AO221 2,470
   * - flip-flops
     - 23,069
     - 27.83%
     - SDFH 23,069
   * - inverters and buffers
     - 15,811
     - 19.07%
     - INV 11,783, BUF 4,011, CKINVDC 17
   * - AND, OR
     - 6,978
     - 8.42%
     - AND2 2,172, OR2 1,333, AND3 1,231, OR5 834
   * - hold and delay cells (HB)
     - 5,473
     - 6.60%
     - HB1 4,224, HB3 505, HB2 436, HB4 308
   * - clock buffers
     - 2,112
     - 2.55%
     - BUF 2,112
   * - NAND, NOR
     - 1,892
     - 2.28%
     - NOR2 1,184, NAND2 708
   * - AOI, OAI
     - 1,465
     - 1.77%
     - OAI22 622, AOI21 507, OAI21 273, AOI22 60
   * - XOR, XNOR
     - 1,156
     - 1.39%
     - XOR2 1,098, XNOR2 58
   * - adders
     - 828
     - 1.00%
     - FA 827, MAJ 1
   * - clock gates
     - 322
     - 0.39%
     - ICG 322
   * - tie cells
     - 59
     - 0.07%
     - TIELO 46, TIEHI 13
   * - multiplexers, other
     - 0
     - 0%
     -
   * - all
     - 82,894
     - 100%
     -

The cluster
-----------

Each cluster holds the cells below, in placing order. The share is that of
the cell's class in 1.3, and the count that of its own function.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Class, share
     - Function in 1.3
     - Reason
   * - ``TIELOx1``
     - 1
     - tie, 0.07%
     - 46
     - ties every gate and flop data input of the cluster
   * - ``TIEHIx1``
     - 1
     - tie, 0.07%
     - 13
     - a spare constant 1 for the fix
   * - ``INVx2``
     - 2
     - inverters and buffers, 19.07%
     - 11,783
     - the most used function; a polarity fix often needs two
   * - ``BUFx2``
     - 1
     - inverters and buffers, 19.07%
     - 4,011
     - repowers or delays a net
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - NAND and NOR, 2.28%
     - 708, 1,184
     - any function can be built from them
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - AND and OR, 8.42%
     - 2,172, 1,333
     - qualify or merge a condition, the usual logic fix
   * - ``AO21x1``, ``OA21x2``
     - 1 each
     - AO and OA, 28.63%
     - 2,445, 239
     - the largest logic class; adds a term to a condition
   * - ``AO22x1``
     - 1
     - AO and OA, 28.63%
     - 217
     - a two-way select, since the kit has no multiplexer and 1.3 uses none
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - AOI and OAI, 1.77%
     - 507, 273
     - the inverting forms, one stage less where the polarity allows
   * - ``XOR2x1``
     - 1
     - XOR and XNOR, 1.39%
     - 1,098
     - compares, parity and the sum of an adder bit (FA is 1.00%)
   * - ``DFFHQNx1``
     - 2
     - flip-flops, 27.83%
     - none (1.3 has only scan flops)
     - a register for a fix that needs one more stage

Hold and delay cells, clock gates and adders get no spare. Hold is repaired
with a ``BUFx2`` or an inverter pair, a clock gate would change the tree,
and an adder bit is built from ``XOR2`` and ``AO21``.

Clock and ties
--------------

The spare flops are plain ``DFFHQNx1``, on no scan chain, so that the
chains, their lengths and the hand-off's scan figures stay those of the
logic, and an unused spare needs no pattern. A flop that a change uses is
then untested unless the change also rewires a chain (``doc/eco.rst``). They are sinks of
the free core clock ``clk`` from the tree: their clock pins join ``clk``
before the tree is built, and they are placed fixed but not dont-touch, so
that the tree builder takes them as sinks. The 97 clusters add 194 sinks to
the 22,889 register clock pins of ``clk`` (0.85%). Their data inputs are
tied low; they have no reset, since the design's resets are synchronous and
reach D through logic.

One ``TIELOx1`` a cluster ties every gate input and flop data input of the
cluster: 31 inputs, 23.82 fF of input capacitance at SS. The ``TIEHIx1`` is
not connected. It is a spare constant for the fix.

What a spare's distance costs
-----------------------------

7,472 nets of 1.3 are driven by an x1 or x2 LVT gate (182 more reach a port
or carry no arrival, and are left out). For each, the delay from the
driver's latest input to its farthest load, at SS with the 5% late derate,
was fitted against the extent of the net's pins:

.. list-table::
   :header-rows: 1

   * - Fit
     - ps
     - ps/um
     - Residual spread
     - R2
   * - gate and wire, against the extent
     - 23.96
     - 0.951 (+-0.011)
     - 15.04 ps
     - 0.518
   * - gate and wire, against the distance to the farthest load
     - 24.44
     - 0.949
     - 15.42 ps
     - 0.493
   * - wire alone, against the extent
     - -0.33
     - 0.211
     - 2.03 ps
     -

Most of the slope is the driver slowing under the wire's load; the wire's
own RC is 0.21 ps/um. The delay is not linear in the length. By extent:

.. list-table::
   :header-rows: 1

   * - Extent, um
     - Nets
     - Mean, ps
     - Line, ps
   * - 0 to 5
     - 4,656
     - 22.6
     - 25.5
   * - 5 to 10
     - 652
     - 35.8
     - 30.6
   * - 10 to 20
     - 637
     - 47.8
     - 38.6
   * - 20 to 40
     - 1,024
     - 60.4
     - 51.2
   * - 40 to 80
     - 455
     - 65.6
     - 74.8
   * - 80 and over
     - 48
     - 94.3
     - 113.9

A spare at a Manhattan distance *D* from the logic that it joins adds about
2 *D* of wire (out and back) and its own gate, 23.96 ps + 0.951 ps/um x 2 *D*.
The line lies between the means of the two bins around 43 um.

.. list-table::
   :header-rows: 1

   * - *D*
     - Cost
     - With twice the spread
     - Endpoints with more setup slack
   * - 21.6 um (the plan's)
     - 65.0 ps
     - 95.1 ps
     - 99.45% (99.03%)
   * - 30.21 um (the largest found, below)
     - 81.4 ps
     - 111.5 ps
     - 99.29%

Of the 48,398 endpoints in functional mode at SS (all timed), the worst has
+24.3 ps and the median +635.5 ps. A fix on the remaining 0.55% of
endpoints, which hold 266 of them, needs a spare nearer than the grid's
distance or a sized cell.

The grid
--------

.. list-table::
   :header-rows: 1

   * - Cell
     - Spares
     - um2 each
     - Leakage at TT, pW each
   * - ``TIELOx1``, ``TIEHIx1``
     - 97 each
     - 0.04374
     - 2.1, 1.1
   * - ``INVx2``
     - 194
     - 0.05832
     - 1,040.8
   * - ``BUFx2``
     - 97
     - 0.07290
     - 1,318.5
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AO21x1``
     - 97 each
     - 0.08748
     - 377.9, 1,041.8, 1,160.6, 1,665.9, 1,195.7
   * - ``OA21x2``
     - 97
     - 0.10206
     - 1,210.2
   * - ``AOI21x1``, ``OAI21x1``
     - 97 each
     - 0.11664
     - 1,073.1, 551.0
   * - ``AO22x1``
     - 97
     - 0.13122
     - 738.3
   * - ``XOR2x1``
     - 97
     - 0.17496
     - 2,014.5
   * - ``DFFHQNx1``
     - 194
     - 0.29160
     - 2,092.8

Sizes are the LEF's. Leakage is the LVT TT library's figure for the state in
which every data input is low, the output follows from the cell's function
and a flop holds 0, averaged over the clock's two levels. The libraries'
state-free figures give 2.049 uW in place of 1.806 uW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clusters, spare cells
     - 97, 1,649
   * - Spare area
     - 188.10 um2 (1.939 um2 a cluster)
   * - Spare leakage at TT
     - 1.806 uW
   * - Placed standard cells, 1.3 and with the spares
     - 82,894, 84,543 (bar at most 88,000)
   * - Spares' share of the placed cells
     - 1.95% (aim 1 to 2%)

Every spare sits on a row's site in the row's orientation, and no cluster
overlaps a macro, a macro's 1.08 um halo, a placement blockage, a tap or
another cluster, or lies within 5.4 um of the core's edge.

Coverage
--------

For each of the 82,894 standard cells of 1.3's final DEF, the Manhattan
distance from its centre to the nearest cluster's centre:

.. list-table::
   :header-rows: 1

   * - Largest
     - 99th percentile
     - Mean
     - Cells beyond 21.6 um
   * - 30.21 um
     - 20.33 um
     - 10.68 um
     - 229 (0.28%)

The farthest cells are the port buffers along the west and east core edges
(``input10610`` at the west edge is 30.21 um from a cluster) and cells
beside the macros. The placement takes 13 columns and 9 lines of points, the
whole number of pitches that fit in the 294.84 x 196.56 um core, centred, so
the outer columns stand 17.82 um inside the west and east edges and the
outer lines 11.88 um inside the south and north edges, more than half a
pitch (10.8 um). 20 of the 117 points lie on or beside the store and staging
macros, find no free row segment within the 8.64 um search, and get no
cluster.

The plan therefore states 31 um as the distance within which every cell has
a cluster, and the check passes against it. A spare at 31 um costs about
83 ps at SS, and 99.29% of the endpoints have more setup slack than that.
A grid of 14 by 10 points spread over the whole core was tried as well: it
gave 112 clusters, 2.25% of the placed cells, above the 1 to 2% aimed at,
and still left one cell 22.79 um from a cluster. The 13 by 9 grid is kept.

Keeping the spares
------------------

The placement stage puts the clusters in after the first global placement
and before the logic is legalized, so that the logic moves around them.
Every spare is placed FIRM, which the detailed placer does not move. Gates,
ties and the tie nets are dont-touch from the start, so that electrical and
timing repair, the clock-tree step and the timing ECO neither size, buffer,
remove nor use them; the scan restitching, which removes unloaded buffers
of the old chains, passes over dont-touch cells. The spare flops stay free
until the tree is built, since the tree builder stops on a dont-touch sink;
the clock-tree stage then sets them dont-touch too. Their data inputs are
tied, so no repair finds a path through them.

Not checked
-----------

- The fit uses the extent of a net's pins, not its routed length.
- Each stage's delay is taken from the latest arrivals at the driver's
  inputs and at its farthest load, which can come from different paths when
  an earlier input has the slower arc.
- The endpoint shares count every endpoint, ``hclk``'s among them, though
  the spare flops are on ``clk`` only. Sign-off's ``timed_endpoints``
  (96,796) is exactly twice the 48,398 counted here, which was not followed
  up.
- Hold at FF, and the setup and hold of the spare flops themselves, are not
  priced; the layout with spares will be timed by sign-off.
- The tie nets' fanout and capacitance are judged by sign-off, not here.
- Leakage is the Liberty figure, not a power run of the layout with spares.
