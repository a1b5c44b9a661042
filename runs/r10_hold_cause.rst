r10: why release 1.0 needs its hold buffers
===========================================

The final layout of release 1.0 (sign-off run s03, commit 1c1f0c1) has
18,994 hold buffers (``hold*``) among its 100,059 placed standard cells.
This record times that layout at FF, as sign-off does, and follows each hold
buffer to the paths it serves. The timer reads the FF libraries with
sign-off's edited copies, the FF parasitics and the constraints of one mode.
It finds the worst hold path of every timed end (48,357 ends) in one search,
then the worst path through each of the 562 logic pins that hold buffers
feed. A session took 3.4 to 4.2 minutes at 4 threads. No flow step was
changed or run again.

The two sessions ran side by side on the folder of s03, as ``make hold-cause``
runs them::

    make hold-cause SIGNOFF_DIR=build/signoff/pbd

The same two sessions were run at SS (``CAUSE_CORNER=SS``, with the SS
libraries) to see which corner binds. Every figure here comes from these runs, at FF
unless SS is named. Times are in ps.

Launch, capture and reconvergence
---------------------------------

A hold path starts at the output of its start register, so the launch is
read at the clock pin of that register, the pin that follows the data pins
in the path's pin list. The reconvergence credit is the capture clock plus
the hold uncertainty and the library hold time, less the required time.
``hold_cause.py`` reads the full report of the worst path back and compares
it with the table row:

.. list-table::
   :header-rows: 1

   * - Worst hold path, shift and func
     - Full report
     - Table row
   * - launch clock at ``u_front.u_unpacker.ahead_line[64]/CLK``
     - 179.63
     - 179.63
   * - clock-to-output to QN
     - 30.29 (209.92 - 179.63)
     - 30.30
   * - capture clock at ``ahead_line[14]/CLK``
     - 206.59
     - 206.59
   * - reconvergence credit
     - 21.88
     - 21.88
   * - uncertainty and library hold time
     - 8.00 and 7.10
     - 8.00 and 7.10
   * - slack
     - 10.16
     - 10.16

On all 48,509 register and macro starts of each mode, the clock-to-output
equals the library's CLK to QN delay at the slews seen times the early
derate (0.95, macros 0.90) within 0.01 ps.

The repair works against these numbers. The hold uncertainty is 8 ps, cells
and nets are derated by 0.95 early and 1.05 late (macro cells 0.90 and 1.10),
and inputs have a minimum delay of 0 after the clock arrival at a register
chosen near the mean arrival. After the clock tree the flow repairs hold to
a margin of 10 ps, in shift mode and then in functional mode, with SS and FF
loaded, on placement parasitics. After global routing it repairs to 3 ps and
puts a delay cell before each end of an input path below 15 ps. The ECO
stage repeats that with 5 ps and 15 ps if the routed layout falls short. The
layout does not tell which step placed which buffer (18,987 are named
``holdN``, 7 ``hold_delay``).

Hold buffers by what they feed
------------------------------

Each hold buffer is followed through the hold buffers after it to the pins
it finally drives.

.. list-table::
   :header-rows: 1

   * - Final loads
     - Hold buffers
   * - scan-in pins only
     - 16,210
   * - D pins only
     - 2,002
   * - logic gates only
     - 296
   * - logic gates and scan-in pins
     - 193
   * - macro inputs
     - 293
   * - all
     - 18,994

The s03 record counted with another rule, which the repository does not
keep. Its 2,298 on data inputs are the D and logic classes here (2,002 +
296), and its 293 on macros agree. It has 415 feeding both and 15,988 scan
only, 222 more and 222 fewer than here. Counting every hold buffer hanging
from one driver as a group gives 476 and 15,951, so that was not its rule
either.

Scan shift paths
----------------

Of the 23,069 scan-in pins, 23,033 are fed from a flop and 36 from a
``scan_in`` port. In shift mode 11,518 of their paths carry hold buffers,
16,406 in all. The flop-to-flop paths (median, with 5% and 95%):

.. list-table::
   :header-rows: 1

   * - Figure
     - 11,542 paths without hold buffers
     - 11,491 paths with hold buffers
   * - capture minus launch clock
     - 28.2 (26.3, 29.8)
     - 29.0 (24.6, 33.2)
   * - reconvergence credit
     - 27.3 (21.5, 29.1)
     - 15.9 (8.0, 21.2)
   * - capture minus launch after the credit
     - 0.6 (0.0, 6.4)
     - 12.5 (7.4, 23.1)
   * - of which midpoint skew
     - 0.0 (-1.1, 0.7)
     - 0.0 (-4.1, 4.3)
   * - of which early and late spread
     - 0.5 (0.2, 6.0)
     - 12.9 (8.6, 21.2)
   * - clock-to-output, CLK to QN
     - 33.5 (28.9, 50.5)
     - 28.0 (26.8, 32.7)
   * - library hold time at SI
     - 6.6 (4.3, 7.1)
     - 5.2 (4.5, 7.4)
   * - delay of the hold buffers
     - none
     - 15.7 (14.7, 36.3)
   * - slack as built
     - 18.1 (13.4, 38.2)
     - 22.2 (16.9, 31.6)
   * - slack, direct connection as placed
     - 18.1 (13.4, 38.2)
     - 2.6 (-8.0, 8.4)
   * - slack, direct connection on one leaf
     - 19.1 (15.5, 39.7)
     - 14.7 (13.3, 18.7)

The midpoint skew compares the two clock pins at the middle of their early
and late arrivals. The spread is the rest: the early and late arrivals on
the unshared parts of the two clock paths, which the derates pull apart. A
direct connection as placed has the slack less the delay of the hold buffers
and of the wires they drive. A direct connection on one leaf has the
clock-to-output plus the wire from QN, less the hold time and the
uncertainty. Both keep the hold time at the slew the pin sees now, which on
buffered pins is about 1.4 ps below that of the unbuffered ones, so they
are estimates.

.. list-table::
   :header-rows: 1

   * - Flop-to-flop paths (23,033) with a slack of at least
     - 0
     - 3
     - 5
     - 10
   * - direct connection on one leaf
     - 23,033
     - 23,033
     - 23,033
     - 23,008
   * - direct connection as placed
     - 19,604
     - 16,786
     - 14,297
     - 11,728
   * - of these, paths with hold buffers now
     - 8,062
     - 5,244
     - 2,755
     - 186

The connections as stitched, by the lowest net of the clock tree that the
clock paths of both flops share (1,301 leaf nets carry scan flops, 10 at
the median):

.. list-table::
   :header-rows: 1

   * - Launch and capture flop
     - Connections
     - With hold buffers
     - Hold buffers
     - Skew after credit, median
     - Lowest direct slack as placed
   * - on one leaf
     - 9,698
     - 0
     - 0
     - 0.5
     - 12.9
   * - on sibling leaves
     - 1,843
     - 283
     - 283
     - 5.6
     - 2.6
   * - sharing a net 2 levels up
     - 882
     - 736
     - 747
     - 8.5
     - -3.5
   * - 3 levels up
     - 3,463
     - 3,419
     - 3,480
     - 10.0
     - -7.2
   * - 4 levels up
     - 3,790
     - 3,765
     - 5,602
     - 13.3
     - -12.7
   * - 5 or more levels up
     - 3,357
     - 3,288
     - 6,256
     - 19.0
     - -21.8
   * - from a ``scan_in`` port
     - 36
     - 27
     - 35
     - 29.2
     - -27.2

The clock tree is balanced: between the flops of a buffered scan path the
midpoint skew is 0.0 at the median. What the check sees is the spread. The
launch clock is timed early and the capture clock late, and the credit
returns only the shared part. On one leaf it returns 27.3 ps, between flops
that share a net 5 or more levels up only 8.0 ps, and 19.0 ps stay. A direct
scan path has about 15 ps of room (28.0 clock-to-output, 5.2 hold time and
8 uncertainty at the median of the buffered paths), and the repair after the
clock tree asks for 10 ps of it. So paths with more than about 5 ps of skew
after the credit got a buffer: 24 of 9,795 paths between 0 and 5 ps, 2,694
of 3,776 between 5 and 10 ps and 8,773 of 8,886 above 10 ps. One HB1xp67
adds about 15 ps.

The stitch follows the placement, not the tree. Only 9,698 of the 23,069
connections stay on one leaf, and 16,085 of the 16,403 hold buffers on scan
paths serve flops that share no parent clock buffer. The worst scan path
(10.2 ps, no buffer) runs between sibling leaves (``clkbuf_leaf_310_clk`` to
``clkbuf_leaf_311_clk``, 5.1 ps after the credit), and on one leaf the same
pair would have 15.2 ps, more than the 10 ps that the repair asks for. On
one leaf every flop-to-flop direct connection meets hold, the lowest at 8.7
ps and all but 25 at 10 ps or more. The 9,698 that are on one leaf now have
12.9 ps or more without a buffer. As placed now, 8,062 of the buffered paths
would meet hold without their buffers, but only 186 of them the 10 ps
margin. SS has more room: on one leaf the lowest direct slack is 29.1 ps,
and as placed 654 direct paths fall below 0 (3,429 at FF), so FF sets the
count.

Data, macro and port inputs
---------------------------

The 2,784 hold buffers that feed D pins, logic or macros were timed in
functional mode, each pin with the worst path that ends at it, or for a
logic pin the worst path through it (medians):

.. list-table::
   :header-rows: 1

   * - Class
     - Paths
     - Hold buffers
     - Meet hold direct as placed
     - Skew after credit
     - Path without buffers
     - Hold time
     - Direct slack on one leaf
   * - from an input port
     - 331
     - 774
     - 9
     - 29.7
     - 16.3
     - 6.5
     - .
   * - flop to macro, meets on one leaf
     - 525
     - 462
     - 184
     - 22.0
     - 38.5
     - 50.0
     - 12.7
   * - flop to macro, fails on one leaf
     - 92
     - 91
     - 0
     - 23.0
     - 24.1
     - 50.0
     - -3.9
   * - flop to flop
     - 1,067
     - 1,456
     - 872
     - 20.3
     - 6.8
     - 6.7
     - 25.2

One buffer feeds pins of two classes. Every flop-to-flop data path behind a
hold buffer meets hold on one leaf (lowest 15.6 ps), and none of them runs
between flops on one leaf or on siblings. 872 of the 1,067 share a net only
5 or more levels up. At the median they have 20.3 ps after the credit, with
2.2 ps of midpoint skew and 19.8 ps of spread. These 1,456 buffers have
their cause in the clock tree, as the scan buffers do.

The fakeram Liberty gives every macro input a hold time of 50 ps, against a
clock-to-output of 31 ps, so a path to a macro needs about 27 ps of its own
even with no skew. 92 paths fall short of that on one leaf, and their 91
buffers are owed to the macro model. The other 462 also pay 22.0 ps of skew
after the credit (19.1 of it spread), because a macro's clock buffer hangs
beside one leaf buffer while its launch flops share only a net 5 or more
levels up with it on 574 of the 617 paths. The two staging macros take 253
of the 293 buffers on macro pins.

The input paths, 256 of them from ``l2_rsp_data``, start at the early clock
arrival of the reference register (177.9 ps) with a minimum input delay of
0, and end at the capture flop's late arrival (207.6). No credit applies
between the two. The capture flop's own early arrival is 179.7, so its 29.7
ps are nearly all its own early and late spread, not its place in the tree.
These 774 buffers have no cause in the tree's layout. A larger minimum input
delay from the chip, or a shorter insertion delay, would remove some of
them. They carry more than the margins ask (31.6 ps slack at FF, 98 at SS);
which step placed them was not traced.

What a fix must do
------------------

The scan chains have to be stitched again after the clock tree, along its
leaves. Within a chain the flops of one leaf should follow each other, which
needs no hold buffer (12.9 ps or more now). Where a chain leaves a leaf, it
should go to a sibling leaf (5.6 ps after the credit at the median, and 1,560
of 1,843 such steps carry no buffer now) or to a leaf whose late arrival,
less the credit, comes no later than the launch flop's early arrival plus
about 5 ps. In practice that is a leaf that is clocked earlier by at least
the spread of the unshared path. With 1,301 leaves carrying scan flops, a
chain order that visits each leaf once has about as many crossings, against
13,371 now. Where a chain must cross to a later or distant leaf (from the
``scan_in`` port, at the turn of a band, between branches), one HB1xp67
(about 15 ps) covers the median of even the most distant class (19.0 ps
after the credit, less the 5 ps of room). A lock-up latch there (DLLx1, open
while the clock is low) would give half a shift period instead. It was not
tried, and the scan checks would have to accept it.

Restitching touches only the 16,403 buffers on scan paths. The 1,456 on
flop-to-flop data paths and the 462 on macro paths that meet hold on one
leaf also come from the tree: their flops share only high nets, so a tree
that clusters such flops, or a shorter unshared insertion delay, would
remove them. The 91 macro buffers come from the macro's 50 ps hold time and
the 774 input buffers from the input constraint, neither from the tree.

Not checked
-----------

The direct-connection slacks are estimates from the present slews, loads
and hold times, with the wire from QN to the first buffer standing for the
direct wire; no restitch was built or timed. TT was not run. The rule of the
s03 count could not be reproduced. The flow's repair ran on placement and
global-route parasitics, which were not looked at here, so the figures show
why the final layout needs its buffers, not the exact count each step
placed.
