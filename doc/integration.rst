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
   * - ``pbd.v``, ``pbd.sdc``, ``pbd_ss.spef``, ``pbd_ff.spef``
     - Netlist, functional constraints and parasitics. The kit has one set of
       extraction rules, so both SPEF files hold the same values.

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

Scan
====

36 chains: 35 on ``clk`` (``scan_in[34:0]`` to ``scan_out[34:0]``) and one
on ``hclk`` (``scan_in[35]`` to ``scan_out[35]``). ``scan_en`` high selects
shift, at 100 MHz on both clocks, and opens every clock gate. Chains of
the kit's scan flop invert at each stage that uses its inverted output, so
some chains return their pattern inverted.
