=================
Integration notes
=================

pbd is hardened flat and placed four times in the GPU. This note gives what
the chip needs to place, route and time a copy. The ports, registers and
reset sequences are specified in ``doc/interface.rst``.

Views
=====

``make handoff`` rebuilds the hand-off set from the repository into
``build/pbd/final``, after ``make`` has built the final layout
(``CONFIG=pbd_compact`` for the derivative, into ``build/pbd_compact/final``,
below). The sets of release 1.6 were built from a fresh clone in the release
run (``runs/release_1.6.rst``), which also signed both off; pbd's layout is
release 1.5.1's.

.. list-table:: Hand-off manifest
   :header-rows: 1
   :widths: 26 44 30

   * - File
     - Contents
     - Made by
   * - ``pbd.gds``
     - Layout with the kit's cells merged. The SRAM macros are placed as
       their LEF abstracts and are merged by the chip.
     - ``make handoff`` (``flow/gds.py``)
   * - ``pbd.lef``
     - Abstract: pins on their edges, ``VDD`` and ``VSS`` on M8 and M9, and
       obstructions over the block on every layer but M7, where only the
       space outside the 25 reserved bands is obstructed, so the bands stay
       open for the chip's router. ``make check-abstract`` holds the LEF to
       this.
     - ``make finish`` (``flow/final.tcl``)
   * - ``pbd_ss.lib``, ``pbd_ff.lib``
     - Timing views with the block's arcs at SS 0.63 V 100 C and FF 0.77 V
       0 C, each written in a session of its own and from the SDC without
       its driving cells.
     - ``make handoff`` (``flow/view.tcl``)
   * - ``pbd.v``
     - Netlist, without fill, decap and tap cells.
     - ``make finish``
   * - ``pbd_spares.csv``
     - The spare cells (release 1.4 on): instance, cell, place, the net that
       ties its inputs and the clock net of a spare flop. ``doc/eco.rst``
       says how a metal-only change uses them.
     - ``make finish`` (``flow/final.tcl``)
   * - ``pbd_ss.spef``, ``pbd_tt.spef``, ``pbd_ff.spef``
     - Parasitics, extracted as sign-off extracts them. The kit has one set
       of extraction rules, so the three files hold the same values.
     - ``make handoff`` (``flow/spef.tcl``)
   * - ``pbd_func_ss.sdc`` to ``pbd_shift_ff.sdc``
     - Constraints of each mode (``func``, ``shift``) at each corner (``ss``,
       ``tt``, ``ff``), described below.
     - ``make handoff`` (``flow/handoff_sdc.tcl``), checked by
       ``make check-handoff-sdc``

Pins, supplies and layers
=========================

The die is 301.32 x 200.88 um. The 287 L2 pins are on the north edge over
the staging channel (M5), the 74 tiler pins, 71 core scan pins
(``scan_en`` among them), ``clk`` and ``rst_n`` on the west edge (M4), the 259
vertex pins on the south edge between store pairs 1 and 2 (M5), and the 86
AHB-Lite pins, the two fabric scan pins, ``hclk`` and ``hresetn`` on the
east edge (M4).
``VDD`` and ``VSS`` are the block's M8 and M9 straps, 1.6 um wide on a
21.6 um pitch: on M8, 9 horizontal straps each, ``VSS`` at y = 5.36 um and
``VDD`` at y = 8.96 um plus multiples of 21.6 um; on M9, 14 vertical straps
each, ``VSS`` at x = 6.44 um and ``VDD`` at x = 10.04 um plus multiples of
21.6 um (lower edges, from the die's lower-left corner). The block's signals
use M2 to M7, and it draws nothing in the reserved M7 bands: 25 bands of
4.032 um every 12.032 um, the first from x = 4.208 um, 1,575 of the 4,708
M7 tracks (33.5%).

Four copies on the chip
=======================

The GPU places four copies, one for each shader cluster. Every copy is the
same block with the same views.

The M7 bands must stay vertical, on the vertical M7 tracks, and the supply
straps on their layers' directions, so a copy may be placed R0, MX, MY or
R180, never rotated by 90 degrees. MX and R180 put the L2 pins on the south
edge and the vertex pins on the north edge, and MY and R180 swap the tiler
and AHB edges. The timing views hold for every allowed orientation. The
block's M7 tracks start 0.016 um from its west edge on a 0.064 um pitch, as
the kit's tracks do from the chip's origin, so an R0 or MX copy must stand
at an x that is a multiple of 0.064 um. The die width is not one, so an MY
or R180 copy must stand at x = 0.024 um plus a multiple of 0.064 um. The
bands are not symmetric about the die's centre: in a mirrored copy they lie
0.104 um east of where an unmirrored copy above or below has them, so a
route that crosses both keeps 3.928 um of common band.

No cell, wire or supply shape of the block lies outside its die, and its
outer 2.16 um (north and south) and 3.24 um (east and west) hold pins and
straps but no cells. Every edge carries pins, so copies must not abut. The
space between two copies is the chip's routing channel for those pins, and
its width follows from the chip's routing, not from a rule of the block.

The chip's grid joins the block's M9 straps, at their pitch and positions
above, or its M8 straps. The block's own static drop is 1.78% on ``VSS`` and
1.73% on ``VDD`` at the grade's power (sign-off run s10, with the supply held
ideal at all 14 M9 straps of each net and the specified macro power), against
the specification's 3% for each rail. The chip's grid down to the block's M9
straps may therefore drop at most 1.22% of the supply at each copy, since the
two drops add. Release 1.5 dropped 1.76%, release 1.4 1.84%, release 1.3 2.12%, and release 1.2.1 2.07% at
120.5 mW. At 1.06 GHz the block draws
less, and its own drop is smaller (1.89% in s04 of release 1.1).

Size and power
==============

A copy holds 80,303 placed standard cells (14,664 um2), 1,649 of them spare
cells (``doc/eco.rst``), besides its taps, end caps and fill, and the ten
macros (14,348 um2). In the bench's workload at TT and the grade's 0.833 ns
it draws 93.5 mW, of which 55.7 mW in the macros, an estimate from their
typical views with the specification's macro power added, and 1.376 mW of
leakage (sign-off run s10). The four copies draw about 374 mW. Idle, with
both clocks running and no command or fetch, the layout of release 1.3 drew
55.5 mW, of which 42 mW is the specified macro power (the project's own run,
``make power-idle``, not a sign-off figure; ``runs/signoff_s07.rst``); it was
not run again on 1.4, 1.5 or 1.5.1. Release 1.2.1 drew 120.5 mW in
the workload and 100.5 mW idle, before the macro and register clocks were
gated.

Clocks and timing
=================

``clk`` (1.20 GHz in the grade's constraints, 1.06 GHz in the specification) and ``hclk`` (400 MHz) are asynchronous. The port budgets
of the SDC are the chip's side of each interface. The timing views carry the
block's clock insertion delay, measured in sign-off run s10 as the mean
arrival at the registers:

.. list-table:: Clock insertion delay, sign-off run s10
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 293 ps
     - 223 ps
     - 184 ps
   * - ``hclk``
     - 75 ps
     - 56 ps
     - 45 ps

Sign-off's skew figure for the ``clk`` registers is 48.1 ps at SS, and the
port registers lie within 18.2 ps of the mean, so the chip balances its own
registers at the ports against the mean. The mean rose by 27 ps from release
1.2.1 to 1.3 (268 to 295 ps at SS), because the gated branches of the tree
are deeper, and by 23 ps more in 1.4, since the tree also reaches the 194
spare flops; release 1.5's tree, with every gate hung again by timing, took
it back to 300 ps, and release 1.5.1's smaller tree buffers to 293 ps. The
macros are clocked 16 to 25 ps before the mean at FF and 17 to 32 ps at SS
(``doc/spec.rst``, Clock tree). Inside the block setup is met at 0.833 ns
with 39.7 ps to spare at SS and hold with 8.4 ps at FF (s10). Flat timing of the four copies with the chip
has not been run here, and the block keeps no hold margin beyond that
figure.

Speed grade
===========

Release 1.2 signs the block off as a 1.20 GHz speed grade: ``clk`` at
0.833 ns at SS in the functional mode, in place of the specification's
0.943 ns (1.06 GHz). The committed constraints and the hand-off SDC are the
grade's; nothing else in them changed. The grade's sign-off covers 1.06 GHz,
as the constraints show:

- Every ``clk`` setup check is against the next edge, with no multicycle
  path, so at 0.943 ns its required time is 110 ps later and its arrival the
  same: each register-to-register, macro and clock-gate setup slack grows by
  110 ps.
- The port budgets are fixed in ps (L2 425, tiler 375, vertex port 470) and
  count from the mean clock arrival, which does not depend on the period, so
  each input and output setup slack also grows by 110 ps. The scan ports in
  ``func`` take 40% of the period, 44 ps more at 0.943 ns, and still gain
  66 ps.
- The crossings and ``rst_n`` are bounded by one core period
  (``set_max_delay``), 0.833 ns in the grade's constraints, so the bound only
  widens at 0.943 ns.
- Hold, ``hclk``, shift, the slew, capacitance and fanout limits and the
  clock tree checks do not depend on the core period; the clock's pulse
  width only widens.

A chip that runs the block at 1.06 GHz may time it with the hand-off SDC as
it stands or with its core period set to 943 ps; the slacks then are at
least those of the grade. The grade's power and IR drop are at 1.20 GHz and
so bound those at 1.06 GHz.

Hand-off constraints
====================

The project's constraints in ``constraints/`` count the port budgets from
the clock's mean arrival at the block's registers, and find that arrival
with a helper of the sign-off tool, which a chip team does not have. The
hand-off files hold the same constraints in standard SDC commands alone:
clocks, uncertainty, propagated clocks, case analysis, drivers, loads,
derates, port delays and exceptions, each exception under the comment that
gives its reason. ``flow/handoff_sdc.tcl`` writes them in a timing session
on the final layout with the hand-off parasitics and one corner's Liberty.
It reads the mode's constraints, takes the register nearest each clock's
mean arrival, and writes each port delay as a number in ps: the budget plus
that register's late arrival for ``-max`` and its early arrival for
``-min`` on inputs, and the budget less the same on outputs. The arrival
follows the corner (about 0.27 ns on ``clk`` at SS and 0.17 ns at FF), so
a file is true at its own corner only and there is one file for each mode
and corner.

``make check-handoff-sdc`` reads ``pbd.v``, the SPEF and each hand-off SDC
with the kit's Liberty in a fresh OpenSTA session, one mode and corner at a
time. It compares the worst setup and hold slack, the worst slack to output
ports and the worst slack of each path group with the sign-off run named by
``SIGNOFF_RUN`` (by default ``build/signoff/pbd``), within 2 ps, and fails
when the run timed another DEF or other constraints. Its sessions, and the
writer's, read the sequential libraries as sign-off reads them, with the
enabling condition taken off the clock arc of the clock gates
(``flow/timer_liberty.sh``): with the kit's own libraries OpenSTA passes no
clock through a gate held open by ``scan_en``, and shift mode loses the
registers behind every gate. Other timers read the kit's libraries as they
are. ``make check-handoff-sdc-bad`` shortens the core clock in a copy of
the functional SS file by 10 ps and passes only when exactly its three
setup items fail.

Resets
======

Each clock domain has its own reset, specified in ``doc/interface.rst``
(section Resets). ``rst_n`` is asynchronous and enters a two-flop
synchronizer on ``clk``. The L2 is shared and is not reset with the block,
so a core reset follows this sequence: write CTRL.STOP = 1, read STATUS
until L2_IDLE is 1, hold ``rst_n`` low for at least eight ``clk`` cycles,
read STATUS until CORE_RESET is 0, then write CTRL.STOP = 0. ``hresetn`` is
released synchronously to ``hclk``, is timed as an ``hclk`` input, and
returns the registers to their defaults, which are then sent to the core. At
power-up the first ``rst_n`` is held as long as any later one.

Registers
=========

The AHB-Lite register map (CTRL, CMD, STATUS, CONFIG and the counters) is
specified in ``doc/interface.rst``, section Registers.

Scan
====

36 chains: 35 on ``clk`` (``scan_in[34:0]`` to ``scan_out[34:0]``), of 654
flops each but chain 7, which has 653, and one on ``hclk`` (``scan_in[35]``
to ``scan_out[35]``) of 180 flops, 23,069 scan flops in all. The chains
follow the clock trees, so a chain's flops lie where its part of the tree
lies, not in a band beside its ports. ``scan_en`` high
selects shift, at 100 MHz on both clocks, and opens every clock gate. Chains
of the kit's scan flop invert at each stage that uses its inverted output, so
a chain of odd length returns its pattern inverted (chain 7 does, the others do not).
The lengths are those that the scan check of s10 shifted through. The spare
flops are on no chain. ``scan_en`` also opens the ten macro clock gates.

The derivative pbd_compact
==========================

``pbd_compact`` is the same block, netlist, pins by edge, clocks,
constraints and limits on a smaller outline (``doc/spec.rst``, The
derivative pbd_compact). ``make CONFIG=pbd_compact`` and ``make
CONFIG=pbd_compact handoff`` build its final layout and hand-off set into
``build/pbd_compact``, with the same file names as pbd's. The figures below
are those of its recorded sign-off run s11 (final DEF sha256 577934db...,
``runs/signoff_s11.rst``).

Outline, pins and supplies
--------------------------

The die is 275.40 x 183.60 um (50,563 um2, 16.5% less than pbd's), the core
268.92 x 179.28 um. The 287 L2 pins stand on the north edge over the
staging channel (M5, x 119.7 to 147.1 um from the die's lower-left corner),
the 259 vertex pins in the middle of the south edge (M5, x 134.6 to
159.3 um), the 147 west pins (tiler, core scan, ``clk``, ``rst_n``) and the
90 east pins (AHB, fabric scan, ``hclk``, ``hresetn``) on M4 above the
corner store pairs (y 87.3 to 181.4 um). ``VDD`` and ``VSS`` are M8 and M9
straps as in pbd, 1.6 um wide on a 21.6 um pitch at the same offsets (on M8
8 ``VDD`` and 9 ``VSS`` straps, on M9 13 each). The 22 reserved M7 bands are
4.224 um wide every 12.48 um, the first from x = 4.464 um: 1,452 of the
4,303 M7 tracks (33.7%) open for the chip. An R0 or MX copy stands on the
chip's 0.064 um M7 grid as pbd's does; the die width, 275.40 um, is not a
multiple of 0.064 um either, so an MY or R180 copy stands at x = 0.024 um, as pbd's does,
plus a multiple of 0.064 um.

Macro places and pairing
------------------------

The pairing is pbd's (below, Rebank note). Pairs 1 and 2 stand in the
south-west and south-east corners, pairs 0 and 3 on the north edge beside
the staging macros (lower-left corners in um from the core's, which lies
3.24 um in from the die's west edge and 2.16 um up from its south edge):

.. list-table::
   :header-rows: 1

   * - Macro
     - Place (die coordinates, um), orientation
   * - ``u_store_b1_lo``, ``u_store_b1_hi``
     - (3.24, 2.16) MY, (36.18, 2.16) R0
   * - ``u_store_b2_lo``, ``u_store_b2_hi``
     - (222.48, 2.16) MY, (255.42, 2.16) R0
   * - ``u_store_b0_lo``, ``u_store_b0_hi``
     - (34.56, 97.44) MY, (67.50, 97.44) R0
   * - ``u_store_b3_lo``, ``u_store_b3_hi``
     - (191.16, 97.44) MY, (224.10, 97.44) R0
   * - ``u_stage_even``, ``u_stage_odd``
     - (86.40, 134.64) MY, (155.736, 134.64) R0

Clocks, power and drop
----------------------

.. list-table:: Clock insertion delay of pbd_compact, sign-off run s11 (pbd's s10 in brackets)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 328 ps (293)
     - 246 ps (223)
     - 200 ps (184)
   * - ``hclk``
     - 71 ps (75)
     - 54 ps (56)
     - 44 ps (45)

The ``clk`` mean is 328 ps at SS, over the 318 ps that the release
asks (``README.md``, open items), and the chip balances its port registers
against it. Sign-off's skew figure is 51.2 ps and the port registers lie
within 17.0 ps of the mean. Inside the block setup is met at 0.833 ns with
+53.0 ps at SS and hold with +7.8 ps at FF. A copy draws 93.65 mW in the
bench's workload at TT and 0.833 ns (8.02 mW of it clock), with
1.374 mW of leakage; its own static drop is 1.65% on the worse rail, so the
chip's grid may drop 1.35% of the supply down to the block's M9 straps.
It holds 80,622 placed standard cells, 1,292 of them spares in 76 clusters.
The hit latency is pbd's: five cycles with ``vx_ready`` high (bench, every
run of s11).
