r17: why release 1.4 needs its hold buffers, by clock-tree level
================================================================

The final layout of release 1.4 (sign-off run s08, final DEF sha256
b9714ed7...) has 5,130 hold buffers (``hold*``), against 2,501 in release
1.2, before release 1.3 put 322 clock gates into the RTL (review R27). This
record times that layout as sign-off does, at FF in both modes and at SS in
the functional mode, and places every hold path in the clock tree: where the
clock paths of its launch and capture register part, whether each sits behind
a clock gate, and what the 5% derates cost on the part of the two clock paths
that is not shared. From that it estimates what a tree that hangs each gate
at the local level of the free registers would leave. No flow step was
changed or run again.

Runs
----

- ``make hold-tree SIGNOFF_DIR=/var/cache/pbd/s08/signoff/pbd``
  (``scripts/hold_tree.tcl``, ``scripts/hold_tree.py``), with ``-o
  build/kit/asap7.stamp`` since the kit's stamp is older than this checkout.
  Each of three sessions of the open timer at 4 threads reads the libraries
  of its corner with sign-off's edited copies, the final database, the
  corner's parasitics and the mode's constraints. It first runs
  ``scripts/hold_cause.tcl`` unchanged (the worst hold path of each of the
  48,392 timed ends in one search, then the worst path through each of the
  612 logic pins that hold buffers feed), then writes every net of the
  ``clk`` tree with the early and late arrival at its driver, every clock pin
  on it with its place and arrivals, and the registers in the fan-in of each
  macro's inputs and the fan-out of its outputs. FF shift and FF func ran side
  by side and SS func after FF func: 257 s, 266 s and 237 s, and the whole
  target, with ``hold_tree.py`` (6 s), 8 min 33 s (7 min 40 s in an earlier
  run of the same sessions, with less other work on the machine).
- ``make hold-tree-bad``: ``tests/cases/hold_tree_bad`` holds the tables of a
  five-register design in which the capture clock of a buffered path is on a
  net that the tree table does not list. The script stops on it, as it must::

    hold tree: tests/cases/hold_tree_bad/FF/ends_func.csv: path to r3/D: capture clock on net clknet_leaf_9_clk cannot be traced to a clock port

The worst hold path at FF agrees with its full report in both modes, as in
r10 (10.32 ps into ``u_front.u_unpacker.low_line[19]`` in shift mode). The
parting point is the timer's own: on every path of ``clk`` (47,715 at FF in
each mode, 47,673 at SS), the reconvergence credit equals the late less the
early arrival at the driver of the lowest net that both clock paths share,
within 0.01 ps. A register that feeds itself shares its clock path up to its
own clock pin. Times are in ps and arrivals are the late ones unless named.

The tree
--------

``clk`` reaches 23,083 registers and the 10 macros. 18,304 registers sit
behind one of the 312 register gates and 4,779 do not (the free ones,
among them the 194 spare flops). Both kinds hang from leaf nets 7 or 8
levels below the port. Each gate hangs 3 to 6 levels below the port (5 at
the median) and has a tree of its own of 2 to 4 levels below it, so a gated
register and a free one on the same branch share little beyond the gate's
input net. At SS the first gate's
clock pin is reached 162.9 ps after the port and the last register 362.6 ps,
199.8 ps later; the tree builder gave 180.2 ps on placement parasitics.

Hold buffers by what they feed
------------------------------

Each hold buffer is followed through the hold buffers after it to the pins
it finally drives, as in r10.

.. list-table::
   :header-rows: 1

   * - Final loads
     - Hold buffers
   * - scan-in pins only
     - 284
   * - D pins only
     - 3,892
   * - logic gates only
     - 626
   * - logic gates and scan-in pins
     - 3
   * - macro inputs
     - 325
   * - all
     - 5,130

Review R27 gave 3,958 on data, 520 into macros, 306 on logic and 290 on scan
for s07, with another rule. The 520 are not reproduced here: by paths rather
than final loads, 736 buffers serve paths that end at a macro (below).

Where the clock paths part
--------------------------

The buffered pins are timed as r10 times them: scan-in pins in shift mode,
every other pin in functional mode, each with the worst path that ends at it
or, for a logic pin, the worst path through it. Of the 3,479 paths, 3,053 run
between registers or macros of ``clk`` and 426 start or end at a port. Levels
are counted from the registers up to the lowest shared net (0 is one leaf
net, 1 two leaves under one buffer), on the deeper side:

.. list-table::
   :header-rows: 1

   * - Levels up
     - Func ends without buffers
     - Func ends with buffers
     - Func logic pins with buffers
     - Scan-in pins without buffers
     - Scan-in pins with buffers
   * - 0
     - 2,006
     - 0
     - 0
     - 21,638
     - 0
   * - 1
     - 827
     - 1
     - 0
     - 856
     - 15
   * - 2
     - 54
     - 0
     - 7
     - 27
     - 52
   * - 3
     - 1,424
     - 138
     - 0
     - 54
     - 173
   * - 4
     - 1,207
     - 164
     - 2
     - 6
     - 8
   * - 5
     - 6,289
     - 1,195
     - 25
     - 13
     - 10
   * - 6
     - 10,260
     - 689
     - 573
     - 1
     - 1
   * - all
     - 22,067
     - 2,187
     - 607
     - 22,595
     - 259

Counted from the port, the 689 and 573 paths 6 levels up part at level 2,
on one of the two branches below the root buffer, and the 1,195 five levels
up at level 3. Levels 7 and above are empty. By launch and capture
register (the gated side behind a register gate, a macro behind its own):

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Paths without buffers
     - Median levels up
     - Paths with buffers
     - Median levels up
     - With buffers, 5 or more up
     - Hold buffers
   * - free to free
     - 7,076
     - 0
     - 50
     - 5
     - 39
     - 71
   * - free to gated
     - 11,344
     - 6
     - 49
     - 6
     - 48
     - 58
   * - gated to free
     - 1,218
     - 5
     - 509
     - 6
     - 507
     - 843
   * - gated to gated
     - 23,330
     - 0
     - 1,811
     - 5
     - 1,272
     - 2,463
   * - free to macro
     - 85
     - 2
     - 7
     - 2
     - 0
     - 7
   * - gated to macro
     - 1,287
     - 6
     - 627
     - 6
     - 627
     - 729
   * - all (with 322 paths into gate enables)
     - 44,662
     - 0
     - 3,053
     - 5
     - 2,493
     - 4,172

Of the other buffers, 958 serve a path from or to a port (one of them also
a register path), and one feeds pins of two classes. The suspicion of R27
holds in its first half: 2,493 of the 3,053 buffered paths (82%) part five or
more levels up, and 3,003 have a gated register or a macro at one end or
both. It does not separate buffered from unbuffered paths,
though: 16,549 of the 22,067 functional ends without buffers also part five
or more levels up. Whether a path needs a buffer is decided by its data
delay as much as by where it parts. The scan chains, stitched along the
leaves since r11, part on one leaf in 21,638 of 22,854 steps.

What the derates cost
---------------------

Below the parting point each clock path is timed alone, launch early and
capture late. The cost of the derates there is 0.05 times the sum of the
early launch and late capture delay below that point. Medians of the
buffered paths, and how many would miss 10 ps without their buffers, before
and after the cost is taken off:

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Paths
     - Launch below, early
     - Capture below, late
     - Cost at FF
     - Cost at SS
     - Skew after credit, FF
     - Slack at FF
     - Slack without buffers, FF
     - Slack without buffers, SS
     - Below 10 without buffers, FF
     - and without the cost
   * - free to free
     - 50
     - 102.0
     - 121.9
     - 11.2
     - 17.5
     - 17.6
     - 26.5
     - 8.5
     - 31.6
     - 32
     - 1
   * - free to gated
     - 49
     - 120.9
     - 144.4
     - 13.3
     - 21.5
     - 19.7
     - 20.4
     - 7.2
     - 24.0
     - 29
     - 0
   * - gated to free
     - 509
     - 115.5
     - 148.5
     - 13.4
     - 21.2
     - 29.2
     - 38.2
     - 3.9
     - 44.0
     - 267
     - 162
   * - gated to gated
     - 1,811
     - 95.6
     - 112.0
     - 10.4
     - 17.2
     - 15.4
     - 23.9
     - 7.2
     - 25.7
     - 1,282
     - 107
   * - free to macro
     - 7
     - 75.8
     - 76.6
     - 7.6
     - 22.0
     - 0.8
     - 39.6
     - 24.6
     - 53.3
     - 1
     - 0
   * - gated to macro
     - 627
     - 113.6
     - 151.3
     - 13.3
     - 21.9
     - 37.7
     - 31.2
     - -22.7
     - 39.8
     - 607
     - 555
   * - all
     - 3,053
     - 97.5
     - 117.7
     - 10.7
     - 17.6
     - 19.9
     - 26.0
     - 5.4
     - 28.3
     - 2,218
     - 825

The cost grows with the height of the parting, from 3.8 ps at FF one level
up to 13.3 ps six levels up (4.0, 6.0, 7.8, 10.5 at two to five). Without
their buffers 2,218 paths would miss the flow's 10 ps at FF, and the cost
alone accounts for 1,393 of them. FF binds: without buffers the same pins
keep 28.3 ps at SS at the median. The SS columns come from the worst path
through the same pin at SS, which may start at another register. Between
gated and free registers the cost is not all: the gated registers arrive
7.2 ps earlier than the free ones at FF on average (213.4 against 220.6)
but not at SS (344.0 against 343.8), so a path from a gated to a free
register pays a midpoint skew at FF that does not appear at SS. Into the macros, the library's 50 ps hold time leaves 555 of 607
paths short even without the cost.

Gated and free registers
------------------------

.. list-table::
   :header-rows: 1

   * - Module
     - Free flops
     - Gated flops
     - Gates
     - Sinks a gate, median
     - Free, FF
     - Gated, FF
     - Free, SS
     - Gated, SS
   * - ``u_back``
     - 2,629
     - 10,212
     - 266
     - 32
     - 218.7
     - 214.7
     - 341.9
     - 345.8
   * - ``u_front``
     - 1,261
     - 4,924
     - 38
     - 94
     - 224.8
     - 209.4
     - 347.3
     - 340.2
   * - ``u_store``
     - 423
     - 3,168
     - 18
     - 256
     - 220.5
     - 215.4
     - 346.1
     - 344.0
   * - ``u_ctrl``, ``u_reset_sync``
     - 272
     - 0
     - 0
     - .
     - 218.6
     - .
     - 342.6
     - .
   * - spare flops
     - 194
     - 0
     - 0
     - .
     - 221.1
     - .
     - 344.1
     - .
   * - all
     - 4,779
     - 18,304
     - 322
     - 32
     - 220.6
     - 213.4
     - 343.8
     - 344.0

The arrivals are the mean late arrivals at the registers' clock pins (the
``u_ctrl`` figure is that module's alone). Per gate (312 register gates and
the 10 macro gates, ``gates.csv``):

.. list-table::
   :header-rows: 1

   * - Register gates
     - 5%
     - Median
     - 95%
   * - sinks
     - 32
     - 32
     - 256
   * - level of the net on its clock pin, from the port
     - 5
     - 5
     - 6
   * - levels of its own tree
     - 2
     - 3
     - 3
   * - free flops within 30 um of the gate
     - 6
     - 26
     - 214
   * - clock pin arrival, FF
     - 141.1
     - 154.7
     - 174.8
   * - mean arrival of its sinks, FF
     - 209.7
     - 214.1
     - 219.6
   * - its sinks less the free flops within 30 um, FF
     - -20.8
     - -5.8
     - -1.6
   * - the same at SS
     - -11.9
     - +1.8
     - +8.2

Gated less free mean arrival at FF by region, an 8 by 8 grid over the core,
north row first, ``.`` where a region lacks one kind (``regions.csv`` has the
counts and SS)::

       .      .      .  -30.7  -30.7  -11.5      .      .
       .   +2.0   -3.2  -20.7  -19.8   -3.8   -1.3      .
    -1.0   +1.5   -3.7  -23.5  -19.2   -7.6   -4.8      .
   -14.5   -6.3   -5.5  -23.5   -9.1   -7.4   -7.2      .
   -11.3   -9.5   -6.8   -4.7   -1.8   -3.3  -10.7  -12.8
       .      .  -14.2   -2.0   -6.3   -8.3      .      .
       .      .   -5.4   -3.2   -4.0      .      .      .
       .      .   +1.5   -3.5   -6.6   +1.1      .      .

The gated registers lead most in the north middle, beside the staging
macros, by up to 30.7 ps at FF and 21.4 ps at SS.

The macro clocks
----------------

Each macro's clock pin against the registers that write it (in the fan-in of
its inputs) and read it (fed by its outputs). The banks of one store pair
share their writers.

.. list-table::
   :header-rows: 1

   * - Macro
     - Pin, FF
     - Writers, FF, mean (range)
     - Readers, FF, mean
     - Pin, SS
     - Writers, SS, mean (range)
     - Readers, SS, mean
   * - ``u_stage_even``
     - 224.7
     - 222.7 (205.8 to 240.5)
     - 205.5
     - 355.7
     - 349.4 (335.8 to 362.6)
     - 339.0
   * - ``u_stage_odd``
     - 225.1
     - 222.7 (205.8 to 240.5)
     - 205.5
     - 356.0
     - 349.4 (335.8 to 362.6)
     - 339.0
   * - ``u_store_b0_hi``
     - 215.9
     - 215.9 (207.4 to 230.7)
     - 217.5
     - 349.7
     - 349.2 (340.6 to 358.4)
     - 349.1
   * - ``u_store_b0_lo``
     - 216.3
     - 216.9 (206.4 to 230.7)
     - 217.2
     - 349.9
     - 350.0 (340.0 to 358.4)
     - 348.7
   * - ``u_store_b1_hi``
     - 219.3
     - 215.9 (207.4 to 230.7)
     - 217.5
     - 353.5
     - 349.2 (340.6 to 358.4)
     - 349.1
   * - ``u_store_b1_lo``
     - 218.1
     - 216.9 (206.4 to 230.7)
     - 217.2
     - 352.1
     - 350.0 (340.0 to 358.4)
     - 348.7
   * - ``u_store_b2_hi``
     - 213.8
     - 215.9 (207.4 to 230.7)
     - 219.4
     - 347.2
     - 349.2 (340.6 to 358.4)
     - 346.4
   * - ``u_store_b2_lo``
     - 207.7
     - 216.9 (206.4 to 230.7)
     - 216.2
     - 338.3
     - 350.0 (340.0 to 358.4)
     - 342.8
   * - ``u_store_b3_hi``
     - 213.5
     - 215.9 (207.4 to 230.7)
     - 219.4
     - 346.8
     - 349.2 (340.6 to 358.4)
     - 346.4
   * - ``u_store_b3_lo``
     - 212.4
     - 216.9 (206.4 to 230.7)
     - 216.2
     - 345.6
     - 350.0 (340.0 to 358.4)
     - 342.8

In s08 the macro pins arrive within -11.7 and +6.5 ps of their writers' mean
at SS and -9.1 and +3.4 ps at FF, and -7.1 to +12.0 ps from the mean of all
registers (220.6 at FF, 343.8 at SS). The 35 to 43 ps of R27, measured on
s07, are not seen here. Each macro gate is an ICGx4 at the macro's pin, hung
on the net that feeds the parent of the nearest leaf buffer (level 5 or 6
from the port), 9.5 ps ahead of the free flops within 30 um at FF. What its
write paths pay is their spread: the writers span 23 to 35 ps, the worst
hold path at each input starts at an early one, and the macro's own branch
parts from the writers' gated branches 6 levels up, at level 2 or 3 from
the port. So the
gated-to-macro paths have 37.7 ps after the credit at the median, against
the 50 ps hold time of the macro model.

The planned tree, an estimate
-----------------------------

In the planned tree each gate's clock pin is driven from the net that drives
the leaf buffers of the free registers nearest it, with its own tree landing
its sinks at their arrival, and each macro gate is hung so that the macro
pin arrives with the registers around it or slightly before. The estimate
replaces the clock part of each buffered path after the credit (its skew
after the credit) by that of free-to-free register pairs parting 1 or 2
levels up, in the same 8 by 8 region of the capture register and the same
class of launch-to-capture distance (below 10, 10 to 20, 20 to 40, 40 to
80 and over 80 um). Where a region has fewer than 5 such pairs, the distance
class over the whole core is used (1,903 of the 3,053 paths). There are 965
such pairs at FF, with a median of 3.4 to 4.9 ps in each distance class and a
90th percentile of 4.4 to 7.7 ps. The data path keeps its present delay less
the hold buffers and the wire after each.

.. list-table::
   :header-rows: 1

   * - Buffered paths
     - Paths
     - Below 10 ps at FF without buffers, today
     - on the planned tree, median reference
     - on the planned tree, 90th percentile
     - Below 0, planned
   * - free to free
     - 50
     - 32
     - 6
     - 8
     - 0
   * - free to gated
     - 49
     - 29
     - 0
     - 0
     - 0
   * - gated to free
     - 509
     - 267
     - 1
     - 1
     - 0
   * - gated to gated
     - 1,811
     - 1,282
     - 98
     - 151
     - 0
   * - free to macro
     - 7
     - 1
     - 1
     - 1
     - 0
   * - gated to macro
     - 627
     - 607
     - 290
     - 391
     - 97
   * - all
     - 3,053
     - 2,218
     - 396
     - 552
     - 97

On the planned tree 396 of the 3,053 paths would still miss 10 ps at FF (552
with the 90th percentile), 291 of them into the macros, where the 50 ps
hold time remains. At SS none of the 2,787 functional paths would fall below
10 ps. Clocked one buffer ahead of their writers, as the free-to-macro pairs
that part 1 or 2 levels up are (45 pairs, -1.8 ps after the credit at the
median), 123 of the 291 macro paths would remain.

A hold buffer is kept where a pin it feeds still misses, or where its path
starts or ends at a port:

.. list-table::
   :header-rows: 1

   * - Final loads
     - Kept, port path
     - Kept, still short
     - Removed by the planned tree
     - Not needed today
   * - scan-in pins only
     - 15
     - 111
     - 132
     - 26
   * - D pins only
     - 939
     - 0
     - 2,334
     - 619
   * - logic gates only
     - 4
     - 219
     - 198
     - 205
   * - logic gates and scan-in pins
     - 0
     - 3
     - 0
     - 0
   * - macro inputs
     - 0
     - 244
     - 63
     - 18
   * - all
     - 958
     - 577
     - 2,727
     - 868

The planned tree should so leave about 1,535 hold buffers, against 5,130
now and 2,501 before the gates. The last column counts buffers whose pins
all have 10 ps at FF without them even on today's tree. The repair placed
them on placement parasitics, at both corners and in two steps, and a rebuilt
layout would carry some of that kind again. The count is therefore about
1,500, or up to 2,400 if the repair again places as many that the routed
layout does not need. The estimate leaves out
how the planned tree itself is built: its insertion delay and skew, the
wire and buffers that hanging 322 gates at the leaf level would add, the
slews and hold times that change with them, setup, a repair that places
buffers on other pins, and the scan paths at SS (shift was timed at FF
only). It takes the reference from pairs that part locally today, which a
tree built for the gates need not reproduce.

Not run
-------

No tree was built or timed; the planned tree exists only in the estimate
above. TT and shift mode at SS were not run. The pictures of the gates were
not redrawn. Which repair step placed which buffer was not traced, as in
r10.
