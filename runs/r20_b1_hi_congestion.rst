r20: the global-route hot spot at the east edge of b1_hi
=======================================================

Release 1.5 (s09) ends global routing with 12 gcell edges one track over
the router's derated capacity, all at the east edge of store macro
``u_store_b1_hi`` (x 88.02 to 104.74 um, y 2.16 to 86.16 um), against 8 at
the same place in release 1.4 (s08) and a bar of 9. This record finds what
makes the demand there, on both layouts and before any change to the flow,
and gives the fix and the tries that led to it.

How it was measured
-------------------

``make congestion-region`` reads the route stage's database of each layout
(``scripts/congestion_region.tcl``: the route guides that the router keeps
after its last incremental pass, every net with a guide within 12 um of the
macro, each such net's driver and loads, and the cells in the channel on
the macro's pin side) and measures each layout on the over-capacity edges of one
reference report, here s09's ``congestion_repaired.rpt``
(``scripts/congestion_region.py``). An edge's demand is the number of nets
whose guide on a horizontal layer spans it; for every one of the 12 edges,
the nets that the router's report names are exactly the nets that the
guides put on M6 across the gcell's east side, which fixes the layer. The
guides carry no pins, so on two of the 12 edges (those at and above the
macro's top, where M2 and M4 count too) the demand by guides is at or under
the capacity that the report gives as exceeded. The gcell grid (0.57 um)
is taken as the router's, as its log and the report's boxes give it.
``scripts/congestion_picture.py`` draws each layout's M6 demand around the
macro, with 7 as full everywhere, although the rows beside the M6 power
straps hold 5 or 6 tracks. ``make congestion-region-bad`` stops on a
reference report with no edge beside the macro, on an edge whose nets the
guides do not carry there, and on a macro that the layout lacks; continuous
integration runs it.

The cause tables come from::

    make congestion-region CONGESTION_REFERENCE=s09 \
      CONGESTION_LAYOUTS="s08=S08/route/pbd.odb=S08/route/congestion_repaired.rpt \
                          s09=S09/route/pbd.odb=S09/route/congestion_repaired.rpt"

with S08 and S09 the build folders of the sign-off runs s08 (release 1.4,
the layout of commit 789b654) and s09 (release 1.5, the layout of commit
3b17d5f), whose final DEFs are those that the sign-off runs read (s09's
rebuilt bit for bit by ``make`` at the start of this run, final DEF sha256
2b007b81...). Placement is
the same file in both (place DEF sha256 8066e610...): release 1.5 changed
the flow only from the clock tree on. The comparison with ``u_store_b2_lo``
used ``CONGESTION_BANDS_ONLY=1 CONGESTION_MACRO=u_store.u_store_b2_lo.u_macro``
on the route databases of s09 and s10. The channel of a macro is taken on
the side of its signal pins, and its back edge on the other side.

.. figure:: ../doc/images/pbd_congestion_s08_s09.png
   :width: 90%

   Nets on M6 across the east edge of each gcell around ``u_store_b1_hi``
   (outlined; the outline at the left is ``b1_lo``), from the route guides of
   s08 (left) and s09 (right). Over the macro M6 is the only horizontal
   layer, with 7 tracks a gcell after the router's reserve; the white rows
   are the M6 power straps. Black bars mark the edges of each layout's own
   congestion report. Drawn by ``make congestion-region``.

The 12 edges
------------

.. list-table:: s09's edges over capacity, and the same edges in s08
   :header-rows: 1

   * - Edge (east boundary x, gcell row y), um
     - Layer
     - Capacity
     - Demand s08
     - Demand s09
   * - x 104.88, y 60.99
     - M6
     - 7
     - 7
     - 8
   * - x 103.74, 104.31 and 104.88; y 63.27
     - M6
     - 7
     - 7, 7, 7
     - 8, 8, 8
   * - x 103.74, 104.31 and 104.88; y 69.54
     - M6
     - 7
     - 7, 7, 8
     - 8, 8, 8
   * - x 104.88; y 71.82, 75.81, 82.08
     - M6
     - 7
     - 7, 7, 7
     - 8, 8, 8
   * - x 104.88, y 86.07 (at the macro's top)
     - M2, M4, M6
     - 22
     - 22
     - 21 (23 in the report, which counts pins too)
   * - x 104.31, y 90.06 (above the macro)
     - M2, M4, M6
     - 24
     - 24
     - 24

On 9 of the 10 edges over the macro, s08 already used all 7 tracks, and on
one it used 8: the band was full in release 1.4, and s09 overflowed where
s08 had just fitted. s08's own report lists 8 edges, 7 of them over the
same macro between y 55 and 81 um.

The nets on the edges and across the macro
------------------------------------------

A net's class is taken from the loads that stand across the macro from its
driver, since those make it cross: a clock net (the root net of a gate's
subtree, or any other), a net to one of the macro's own pins, vertex data,
a net whose far loads are all scan inputs, spare ties, hold buffers, timing
repair buffers, and other logic, the first rule that holds.

.. list-table:: Nets across the macro's east side (x 104.88 um, y 2.2 to 86.2 um, all horizontal layers)
   :header-rows: 1

   * - Class
     - s08
     - s09
     - Crossings of the 12 edges, s08
     - Crossings of the 12 edges, s09
   * - Clock: roots of gated subtrees
     - 47
     - 47
     - 9
     - 11
   * - Clock: other tree nets
     - 25
     - 36
     - 4
     - 6
   * - The macro's own pins
     - 66
     - 68
     - 8
     - 5
   * - Vertex data
     - 3
     - 3
     - 0
     - 0
   * - Scan (far loads all scan inputs)
     - 78
     - 69
     - 15
     - 11
   * - Spare ties
     - 0
     - 0
     - 0
     - 0
   * - Hold buffers
     - 18
     - 0
     - 7
     - 0
   * - Timing-repair buffers
     - 234
     - 269
     - 59
     - 74
   * - Other logic
     - 233
     - 214
     - 15
     - 18
   * - Total
     - 704
     - 706
     - 117
     - 125

Most nets on the 12 edges have their driver east of the macro, in the middle
gap, and loads on both sides. Of the 15 clock nets on them in s09, 7 are
driven from the middle gap, 7 from the north band just above the macro's
top (the class rule reads these as over the macro, by x alone), and one
from the west. By the origin of the
ends across the macro, the largest groups are the transpose buffer's
registers (172 in s08, 166 in s09), the bank register ``pair_data`` (159,
158), and the write pins of the four store macros of banks 0 and 1 (267,
263 net ends).

The band was already full in release 1.4, and release 1.5's stages after
placement pushed it over. Across the whole east side the nets are 704 in
s08 and 706 in s09, but the changes only cancel there:

- The gates that ``flow/clock_balance.tcl`` hangs again, and their
  ``ICGx4`` pins, add none: the roots of gated subtrees across the edge are
  47 in both layouts.
- The tree's other nets across it rose from 25 to 36.
- The hold repair's new choice of ends took its 18 hold-buffer nets away.
- The post-tree setup repair put in 35 more buffer nets, with 19 fewer of
  other logic.

On the 12 edges themselves the crossings went from 117 to 125, repair
buffers from 59 to 74 and clock nets from 13 to 17, and the rows at 7 of 7
in the write band from 35 to 41.

Where the demand comes from
---------------------------

.. list-table:: M6 nets across the middle of the macro (x 96.33 um), by 10 um band: sum over the band's gcell rows, and rows at 7 or more
   :header-rows: 1

   * - Band, y um
     - What the macro has on its pin edge there
     - b1_hi, s08
     - b1_hi, s09
     - b1_hi, s10
     - b2_lo, s09
     - b2_lo, s10
   * - 2.2 to 22.2
     - read pins (``rd_out``)
     - 173 (11 rows)
     - 172 (13)
     - 176 (15)
     - 170 (13)
     - 169 (17)
   * - 22.2 to 42.2
     - read pins
     - 36 (0)
     - 39 (0)
     - 18 (0)
     - 8 (0)
     - 8 (0)
   * - 42.2 to 82.2
     - write pins (``wd_in``, from 41.4 um)
     - 402 (35)
     - 407 (41)
     - 280 (2)
     - 243 (0)
     - 277 (2)
   * - 82.2 to 86.2
     - address and clock pins
     - 36 (4)
     - 34 (2)
     - 9 (0)
     - 26 (0)
     - 29 (0)

The write data of all four banks is driven from the middle gap and reaches
each store macro's write pins on its channel side, so it crosses ``b1_hi``
(for banks 0 and 1) and ``b2_lo`` (for banks 2 and 3) on M6 at the height of
the write pins. Over ``b2_lo`` that band carries 58 to 65 nets in 10 um, with
no row full. Over ``b1_hi`` it carries 96 to 109, with most rows at 7 of 7.

The difference is the cells in pair 1's channel (x 71.80 to 88.02 um)
beside that band. Placement, the same in s08 and s09, puts there 2,003
cells below the macro's top (s09). From 42 um up, 679 of them are registers
of the transpose buffer, 469 are logic from synthesis and 190 are repair
buffers, all spilled from the middle gap, where the rest of the transpose
buffer stands. Their wires back to the middle cross ``b1_hi`` beside the
write data: data, scan steps, and 32 clock leaf nets of gated subtrees
whose registers straddle the macro. Pair 2's channel holds no
as large a spill at that height: in s09 it holds 334 cells from 42 um up,
most of them above 72 um (logic of the prediction stage and from
synthesis), against about 1,430 in pair 1's channel. The channels of pairs 0 and
3 hold only taps. Below 41 um, pair 1's channel holds the bank register ``pair_data``
(182 cells), whose outputs cross the macro to the vertex queue in the
lowest 20 um.

Against run r09
---------------

Run r09 found four edges over at the macro's west edge in the lowest 11 um,
made by the bank register's bus on its way to the vertex queue. This hot spot
has the same mechanism, only M6 across the macro, but a different band,
different nets and a different edge. The bank register's band, the lowest
20 um, is still near capacity in both layouts (11 and 13 rows at 7), but no
edge there is over in s08 or s09.

The fix
-------

The stage that makes the demand is placement: the clock tree and the
repairs only add to a band that placement fills. ``flow/write_band.tcl``,
sourced by the placement stage before global placement, puts a soft
placement blockage over pair 1's channel from the lowest write pin
(41.38 um) to the macro's top (86.16 um). Global placement then leaves the
band to the store's own cells. The spare plan and the spare cells, which
the placement stage puts in after global placement, stay as in 1.5,
including the two clusters inside the band. The repairs may still put
buffers there (102 cells in the final layout). The macro places, the
outline, the pins and the M7 bands are unchanged.

The tries below each ran the whole flow at 4 threads from synthesis in a
scratch checkout that differed from commit 863eb94 as the row says. Global
route is the route stage's count before and after its repair, and setup
and hold are the ECO stage's own figures at SS and FF. Power is sign-off's
power check alone (``signoff run --only power``) on each try's final DEF.

.. list-table:: Tries, judged at global route first
   :header-rows: 1
   :widths: 6 34 8 8 8 8 8 8

   * - Try
     - Change
     - Edges over (before / after repair)
     - Hold buffers
     - Placed cells
     - Setup SS, ps
     - Hold FF, ps
     - Power, mW
   * - s09
     - release 1.5
     - 14 / 12
     - 1,810
     - 80,111
     - +45.6
     - +10.1
     - 93.993
   * - E1
     - soft blockage over pair 1's band, made in the floorplan stage
     - 4 / 3
     - 1,770
     - 79,699
     - +27.5
     - +10.1
     - 94.003
   * - E2
     - as E1 in all four pair channels
     - 0 / 0
     - 1,574
     - 79,451
     - +19.7
     - +10.1
     - 94.292
   * - E3
     - as E1, made in the placement stage
     - 6 / 2
     - 2,010
     - 80,710
     - +40.1
     - +10.1
     - 94.933
   * - E4
     - as E3 in all four pair channels
     - 1 / 1
     - 2,243
     - 81,000
     - +30.8
     - +10.1
     - 93.888
   * - S1
     - no blockage; the scan stitch prices a step across a store macro at
       200 um more
     - 12 / 12
     - 1,792
     - 80,961
     - +43.8
     - +10.1
     - not run
   * - T3
     - E3, and the clock tree builder given ``BUFx4f``, ``BUFx6f`` and
       ``BUFx8`` beside ``BUFx12``, ``BUFx12f`` and ``BUFx16f``
     - 2 / 3
     - 1,572
     - 80,303
     - +35.3
     - +10.0
     - 93.500
   * - T0
     - s09's flow with T3's buffer sizes, no blockage
     - 12 / 7
     - 1,586
     - 80,590
     - +42.9
     - +10.1
     - 93.691

A blockage made in the floorplan stage (E1, E2) also moves the spare
plan, which is listed from the floorplan: the two clusters inside the band
drop out, 95 clusters instead of 97. So the blockage is made in the
placement stage. The scan stitch alone (S1) cannot move the demand: only 52
scan steps cross the macro at all, 20 of them between registers of one
leaf. Blocking all four channels (E2, E4) was not kept, because in s09 the
map gives no reason for the other three: ``b2_lo``'s write band carries 243
nets with no row full.

E3, the fix alone, took the 12 edges to a demand of 4 to 6 tracks, but
missed three of 1.5's other bars: hold buffers 2,010 (at most 2,000),
placed cells 80,710 (at most 80,500) and the workload's power, 94.933 mW
(at most 94.01). E1 to E4 differ only in where and when the same kind of
blockage is made, yet their clock power spread over 1.2 mW and their hold
buffers over 670, so E3 is partly an unlucky sample. Its clock took
0.88 mW more than s09's, 0.83 mW of it in the free-running part, which had
318 leaf buffers against 234, and 75 leaf buffers that drive a single
clock gate against 27. In s09, the free-running buffers that drive fewer
than eight loads, or clock gates alone, are 172 cells of ``BUFx12`` and
larger at the full clock rate, 2.4 mW of the workload's power. The tree
builder sizes each buffer by its load, but only among ``BUFx12`` and
larger. Given ``BUFx4f`` to ``BUFx8`` as well, it took them for 773 of
T3's 1,509 tree buffers, on trunk nets of fanout 1 as well as on light
leaves. The only clean comparison is T0 against s09, on the same
placement, where the clock's power fell 0.39 mW and the total 0.30 mW. T3
against s09 is 0.53 mW less for the clock.

T3 is what the flow now builds (commit cc7f60c), and sign-off run s10 is
its layout. Its margins to the bars of 1.5, 0.51 mW of power, 428 hold
buffers and 197 placed cells, each rest on this one layout and are within
the spread that E1 to E4 show between layouts, so a later change to the
placement can take any of them back over.

What the fix left
-----------------

.. figure:: ../doc/images/pbd_congestion_s10.png
   :width: 90%

   The same map for s08, s09 and s10, the layout of the fix (the count in
   each title is of the edges over capacity within the view). Drawn by
   ``make congestion-region`` with s10's route database added.

Over ``b1_hi`` the write band now carries 280 M6 nets, with 2 rows at 7
(s09: 407 and 41), and on s09's 12 edges the demand is 3 to 7. One of them
(x 104.88, y 71.82) still uses all 7 tracks. Global routing ends with 3
edges over (2 before repair), none at the east edge, and the router's
tightest area fell from 108% to 104%. The total wire fell from 803.4 to
795.7 mm.

All three edges left lie in the lowest 10 um, where the bank registers'
output bus crosses the store macros to the vertex queue (run r09's
mechanism): two at ``b1_hi``'s west edge (x 87.78 um at y 1.14 and 7.41)
and one over ``b2_lo`` beside its pin edge (x 212.04, y 8.55). Two of them
are in rows beside the M6 straps, with 6 and 5 tracks. That band is full
and a little fuller than in s09: 176 nets with 15 rows at 7 over ``b1_hi``
(172 and 13) and 169 with 17 over ``b2_lo`` (170 and 13).

The displaced transpose logic went into the middle gap and the band north
of it, but part of the logic there moved on into pair 2's channel: from
42 um up it holds 615 cells in s10 against 334 in s09, mostly prediction
(111) and unpacker (83) logic above 62 um. Over ``b2_lo`` the write band
rose from 243 to 277 nets, with 2 rows at 7. No edge there is over, but it
is the same mechanism that this record cleared at ``b1_hi``.

In the flow's own ECO-stage report, setup at SS fell from +45.6 to
+35.3 ps. That session loads both corners. In a session of SS alone the
same layout reads +38.5 ps on the worst path (``vx_ready`` into
``u_store.u_queue.count[1]``), and sign-off reads +39.7 ps (s09: +42.2).
On that path the launch and capture clocks are 49.4 ps apart in both
layouts. The 2.5 ps come from the data path, which now runs through a
28.6 ps hold buffer (``hold14150``), and from the register's setup time.

Two tries that did not help are not kept. Hanging the gates of the
free-running buffers that drove gates alone on those buffers' input nets,
before balancing, gave 2,936 hold buffers on E3's placement. The same on
s09's placement gave 22 edges over.

A review of this record against the map and the paths (review R34 to R41
in ``doc/design_review.rst``) corrected two statements of its draft and
added the measurements of ``b2_lo`` after the fix.
