r18: a clock tree whose gates hang by timing
=============================================

Run r17 found that release 1.4's 5,130 hold buffers were not set by the
height at which gated and free clock paths part alone. The gated registers
arrived 5.8 ps before the free ones near them at FF, up to 30.7 ps in the
north middle, and the derates on the unshared part of the clock paths cost
the median buffered path 10.7 ps at FF. This record gives the trees that were
built from that finding, on release 1.4's placement, and what each left.

Every try below ran the clock-tree, routing and ECO stages of the layout
flow at 4 threads from release 1.4's placed database (DEF md5 6a7769..., the
same file as s08's), with a scratch copy of the flow scripts that differed
from the committed ones as the row says. Hold buffers are the ``hold*``
instances among the components of the ECO stage's DEF (``hold_delay``
cells included; the messages of commits f18d956 and 3b17d5f counted net
names too, 1,707 and 1,877), and setup
and hold are the ECO stage's own figures on its extracted parasitics, which
in s08 lay within 0.5 ps of sign-off's. Before the hold repair of the
clock-tree stage, the stage's hold TNS at FF is given as well.

.. list-table:: Trees built on release 1.4's placement
   :header-rows: 1
   :widths: 6 44 10 10 10 10 10

   * - Try
     - Tree and repair
     - Hold buffers
     - Tree stage's hold TNS at FF before repair, ps
     - Hold buffers of the tree stage
     - Setup at SS, ps
     - Hold at FF, ps
   * - 1.4
     - the tree builder alone, each stage's hold repair as in 1.4
     - 5,130
     - -33,806
     - 2,738
     - +20.5
     - +10.5
   * - B
     - gates sized to ``ICGx4`` and given to the builder as leaf gates,
       so that they drive their registers directly
     - not routed
     - -24,033
     - 3,622
     - 
     - 
   * - I
     - gates of 32 registers or fewer sized to ``ICGx4`` and their nets
       left unbuffered, the rest as F below
     - 3,420
     - -13,154
     - 3,000
     - +21.4
     - +5.2
   * - F
     - the builder's tree, then every gate hung again by timing: onto the
       tree net, within 60 um of its driver, whose arrival lands the gate's
       registers at the mean; macro gates 40 ps ahead
     - 4,049
     - -9,264
     - 2,025
     - +37.1
     - +10.2
   * - H
     - 1.4's tree, each hold repair at the ends under its margin only
     - 2,884
     - -33,806
     - 2,655
     - +20.9
     - +5.2
   * - G
     - F, and the repairs as H
     - 2,140
     - -11,661
     - 1,946
     - +31.9
     - +5.4
   * - J
     - G with every gate sized to ``ICGx4``, reach up to 160 um and a
       linear wire delay from the net's driver
     - 2,822
     - -23,821
     - 2,580
     - +19.6
     - +5.2
   * - K
     - J with each tap judged at its load nearest the gate (within 30 um,
       0.1 ps a micron of stub), one gate onto a net a round
     - 1,760
     - -11,090
     - 1,535
     - +49.6
     - +5.5
   * - K2
     - K with macro gates 20 ps ahead, from nets within 60 um
     - 1,732
     - -10,279
     - 1,656
     - +41.0
     - +5.5
   * - L
     - K2 as committed (``flow/clock_balance.tcl``, f18d956)
     - 1,638
     - -10,078
     - 1,564
     - +45.6
     - +6.2
   * - M
     - L with 10 ps of hold kept in hand after routing (3b17d5f)
     - 1,810
     - as L
     - as L
     - +45.6
     - +10.1

B and I, the two tries at a gate that drives its registers with no buffer
below it, failed on the spread of the gated groups: the median group of 32
transpose-buffer registers spans 72 um (half perimeter), and an ``ICGx4``
driving it gave clock slews of 311 ps at a register and 72.7 ps of skew in
the builder's own report. Sizing the gates alone changed little: the builder
still put a buffer below every gate and hung the gate four to six levels
below the port.

Hanging each gate again by the timer's arrival (F) took the stage's hold TNS
at FF before repair from -33,806 to -9,264 ps and the macro write paths out
of the hold-critical set. It left two sources of hold buffers that the tree
does not set:

- The hold repair pads ends that meet the margin narrowly, for crosstalk and
  variation that sign-off does not model. After global routing, one call
  that found 3 ends under its 3 ps margin put in 1,544 hold buffers. On
  1.4's tree, repairing the ends under the margin alone (H) cut 5,130 to
  2,884; on F's tree (G) it cut 4,049 to 2,140.
- The balancing itself drifted: moving many gates in one round onto nets
  judged by their drivers' places slowed those nets' other loads, and J
  ended with a mean miss of 11.2 ps after six rounds, worse than its first.
  Judging each tap by its load nearest the gate and moving one gate onto a
  net a round (K) kept the mean miss at 2 to 3 ps.

With 40 ps asked of them, the store macros' gates found no tap early enough
within 30 um and stayed 32 to 45 ps short. At 20 ps and 60 um (K2) every
macro lands within 8 ps of its target.

L, the committed tree, signed off at +4.5 ps of hold at FF in a first
sign-off run of its layout (not recorded). The ECO round's margin was then
raised from 5 to 10 ps (M), which adds 172 hold buffers and keeps the hold
in hand that release 1.4 had. M is the layout of s09.

What the paths show
-------------------

The remaining hold-critical paths, at the tree stage before its repair, are
register to register paths between two gates' subtrees: the pipeline stages
of the prediction (``addr_q``, ``exponent_q``, ``row_q`` and the like, each
stage behind its own gate), the transpose buffer's write data into the
store's accept register, and the fetcher's descriptor entries into the
planner's table. Two gates' registers share the tree only above both gates,
so the derates on each subtree's two or three levels stay on these paths
whatever net the gates hang from. Paths from the input ports keep their
delay cells: with a minimum input delay of 0 after the mean arrival and no
credit for a shared clock path, the 5% derates alone cost about 20 ps at
FF.

Not tried: gate copies near each part of a spread group (which the
equivalence checks would have to follow), and a lead for the input
capture registers, which the port-skew limit of 41.6 ps at SS would bound
to about 20 ps at FF.
