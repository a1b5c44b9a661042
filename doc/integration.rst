=================
Integration notes
=================

pbd is hardened flat and placed four times in the GPU. This note gives what
the chip needs to place, route and time a copy. The ports, registers and
reset sequences are specified in ``doc/interface.rst``.

Views
=====

``make handoff`` rebuilds the views from the repository into
``build/pbd/final``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``pbd.gds``
     - Layout with the kit's cells merged. The SRAM macros are placed as
       their LEF abstracts and are merged by the chip.
   * - ``pbd.lef``
     - Abstract: pins, and obstructions over the block on every layer but
       M7, where only the space outside the 25 reserved bands is obstructed,
       so the bands stay open for the chip's router. ``make check-abstract``
       holds the LEF to this.
   * - ``pbd_ss.lib``, ``pbd_ff.lib``
     - Timing views at SS 0.63 V 100 C and FF 0.77 V 0 C, each written in a
       session of its own and from the SDC without its driving cells.
   * - ``pbd.v``
     - Netlist, without fill, decap and tap cells.
   * - ``pbd_ss.spef``, ``pbd_tt.spef``, ``pbd_ff.spef``
     - Parasitics, extracted as sign-off extracts them. The kit has one set
       of extraction rules, so the three files hold the same values.
   * - ``pbd_func_ss.sdc`` to ``pbd_shift_ff.sdc``
     - Constraints of each mode (``func``, ``shift``) at each corner (``ss``,
       ``tt``, ``ff``), described below.

Pins, supplies and layers
=========================

The L2 pins are on the north edge over the staging channel, the tiler and
core scan pins on the west edge, the vertex pins on the south edge between
store pairs 1 and 2, and the AHB-Lite and fabric scan pins on the east edge.
``VDD`` and ``VSS`` are the M8 and M9 mesh of 1.6 um straps on a 21.6 um
pitch, which the chip's grid joins from above. The block's signals use M2 to
M7, and it draws nothing in the reserved M7 bands (a third of the tracks, one
band of 4.032 um every 12.03 um).

Clocks and timing
=================

``clk`` (1.06 GHz) and ``hclk`` (400 MHz) are asynchronous. The port budgets
of the SDC are the chip's side of each interface. The timing views carry the
block's clock insertion delay, about 0.28 ns on ``clk`` and 0.07 ns on
``hclk`` at SS in sign-off run s01, so the chip balances its own registers at
the ports against them. ``rst_n`` is asynchronous and enters a two-flop
synchronizer, and ``hresetn`` resets the register block on ``hclk``.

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
follows the corner (about 0.31 ns on ``clk`` at SS and 0.19 ns at FF), so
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

Scan
====

36 chains: 35 on ``clk`` (``scan_in[34:0]`` to ``scan_out[34:0]``) and one
on ``hclk`` (``scan_in[35]`` to ``scan_out[35]``). ``scan_en`` high selects
shift, at 100 MHz on both clocks, and opens every clock gate. Chains of
the kit's scan flop invert at each stage that uses its inverted output, so
some chains return their pattern inverted.
