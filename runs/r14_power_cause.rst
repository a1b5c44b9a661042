r14: where the workload's power goes in release 1.2.1
=====================================================

Release 1.2.1 (commit e8b3120, sign-off run s06 at f77205c) draws 120.5 mW in
the bench's workload at TT and 0.833 ns. The specification's target is at
most 100 mW. Before any change, this record takes s06's figure apart by unit,
macro and register, from sign-off's own power table and activity, and prices
each fix.

Runs
----

- ``make power-cause POWER_CAUSE_SIGNOFF=<s06 folder> POWER_CAUSE_NETLIST=<s06
  final netlist>`` (``scripts/power_cause.py``, 43 s at 8 threads). It reads
  s06's ``report.json``, ``power/instances.tsv``, the activity that sign-off
  simulated on the final netlist (``activity/activity.tcl``), the macro
  Liberty that sign-off wrote, and the final netlist for the clock of each
  flop. It then runs the bench's ``workload`` run on the RTL in the two-state
  simulator at 0.833 ns with a value-change dump, and counts for each wide
  register the core edges at which its value changes. ``make
  power-cause-bad`` gives it a report without ``clock_power_mw``, and it
  stops with ``has no figure clock_power_mw``, as it must.
- ``make power-idle`` on the same layout: the routed netlist simulated idle
  after reset, and the power tool run on its activity (Idle, below).

The workload
------------

Sign-off's figures of s06, 3,950 core cycles (3,290 ns):

.. list-table::
   :header-rows: 1

   * - Figure
     - mW
   * - ``power_mw``
     - 120.492
   * - macro, of which 42.000 specified
     - 75.911
   * - sequential
     - 24.257
   * - combinational
     - 11.556
   * - clock
     - 8.769
   * - internal / switching / leakage
     - 60.740 / 16.379 / 1.374
   * - energy of the workload
     - 396.4 nJ, 100.4 pJ a cycle

By unit (the Liberty figures of sign-off's table; a synthesized or repair
cell is counted with the first named cell it feeds, so shared logic is split
by estimate):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - mW
   * - SRAM macros, Liberty part
     - 10
     - 33.911
   * - SRAM macros, specified part
     - 10
     - 42.000
   * - prediction reversal (``u_back``)
     - 21,860
     - 11.971
   * - clock tree buffers and clock gates
     - 1,698
     - 8.769
   * - unpacker (``u_front``)
     - 14,786
     - 7.450
   * - transpose (``u_back``)
     - 15,418
     - 4.543
   * - fetch path (``u_store``)
     - 6,837
     - 3.700
   * - decoded-block store (``u_store``)
     - 6,873
     - 2.529
   * - fetcher (``u_front``)
     - 4,543
     - 2.142
   * - port buffers, ties, cells feeding only ports
     - 4,211
     - 1.914
   * - register block (``u_regs``, ``u_ctrl``)
     - 1,765
     - 0.532
   * - hold buffers
     - 2,222
     - 0.454
   * - staging logic (``u_front``)
     - 464
     - 0.412
   * - header parser (``u_front``)
     - 349
     - 0.159
   * - scan-only cells
     - 1,871
     - 0.006

Cause
-----

Each macro's clock pin costs 1.345 pJ at every edge, rising and falling, in
the macro Liberty, whether or not ``ce_in`` is high. At 1.2 GHz that is
3.229 mW a macro, 32.3 mW for the ten, against 1.9 mW for all their other
pins. No macro clock was gated. The workload's activity has each macro
enabled in this share of the cycles:

.. list-table::
   :header-rows: 1

   * - Macros
     - Enabled
     - Clock pin, mW each
     - Gated, saves mW each
   * - ``u_stage_even``, ``u_stage_odd``
     - 0.507, 0.506
     - 3.229
     - 1.592, 1.593
   * - ``u_store_b0_lo``, ``_hi``
     - 0.596
     - 3.229
     - 1.306
   * - ``u_store_b1_lo``, ``_hi``
     - 0.259
     - 3.229
     - 2.392
   * - ``u_store_b2_lo``, ``_hi``
     - 0.255
     - 3.229
     - 2.406
   * - ``u_store_b3_lo``, ``_hi``
     - 0.251
     - 3.229
     - 2.418

A gated macro's clock pin costs 3.229 mW x the enabled share, and its gate
about 0.5 uW (the mean of the design's 287 gates in the table), so the ten
gates should save 20.23 mW. The two staging macros are written and read in
alternation, and the store touches at most two of its four pairs in a cycle.

Of the 23,069 flops, 11,875 (51.5%) sat behind a clock gate and drew
3.5 mW; the other 11,194 drew 20.7 mW. Of those, 71 registers of 32 bits or
more hold 9,592 flops. ``SDFHx1`` costs 0.566 fJ a cycle at its clock pin
(Liberty, rise plus fall at 20 ps, the mean over its conditions) and
0.241 fJ on its clock net (0.492 fF at 0.7 V), 0.968 uW a flop at 1.2 GHz. A
gate on a register of *n* bits that loads in a share *s* of the cycles
should save *n* x 0.968 uW x (1 - *s*) - 0.5 uW, leaf clock buffers behind
it not counted. The share at which a register takes a new value is a lower
bound of *s*. With it, the 70 registers under 0.9 would save at most
4.81 mW, and the largest are:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - mW
     - New value
     - Gate saves, mW
   * - ``u_store.u_queue.entry_data``
     - 1,280
     - 1.920
     - 0.639
     - 0.446 (one gate), 1.08 (one per entry, each 0.128)
   * - ``u_store.u_tags.tag_addr``
     - 864
     - 1.277
     - 0.023
     - 0.817
   * - ``u_front.u_unpacker.selected_chunk``
     - 512
     - 1.272
     - 0.575
     - 0.210
   * - ``u_store.pair_data``
     - 512
     - 0.845
     - 0.634
     - 0.181 (0.34 with one gate per side)
   * - ``u_front.u_fetcher.response_data``
     - 256
     - 0.703
     - 1.000
     - none
   * - ``u_front.u_unpacker.ahead_line``
     - 256
     - 0.363
     - 0.024
     - 0.242
   * - ``u_back.u_predict.row_q``, ``addr_q``
     - 168, 189
     - 0.253, 0.276
     - 0.002, 0.158
     - 0.162, 0.154
   * - ``u_front.u_unpacker.next_line``, ``low_line``
     - 256 each
     - 0.536, 0.532
     - 0.507, 0.517
     - 0.122, 0.119
   * - prediction pipeline words (``value_q``, ``residual_q``,
       ``lane_sum``) and ``lane_residual``
     - 256 each
     - 0.54 to 0.69
     - 0.59
     - 0.100 each

``make power-cause`` prints all 71.

Fixes
-----

The macro gates, and a gate on each register where the enable is already a
register or one gate away from one, so that no gate comes near a port or
the running-base loop:

.. list-table::
   :header-rows: 1

   * - Fix
     - Should save, mW
   * - a gate per macro on ``ce_in``
     - 20.2
   * - queue entries, one gate each; tag addresses on a claim; bank output
       registers, one gate a side on a hit; accept and write data on a vertex
     - 1.08 + 0.82 + 0.34 + 0.14
   * - unpacker window lines (four gates), selected chunks, lane residuals
     - 0.24 + 0.12 + 0.12 + 0.21 + 0.10
   * - prediction tags per stage (7 gates), stage 1 residuals, stage 3 lane
       sums, stage 4 values
     - 0.45 + 0.10 + 0.10 + 0.10
   * - all
     - 24.1, giving 96.4 mW

Not gated, with the reason: ``response_data`` and the other port registers
(``l2_rsp_data`` and ``tl_fet_addr``), since the enable would be a port with
a budget; ``vx_data``, whose load depends on ``vx_ready`` at the port that
limits the grade; the running bases and plane totals, which sit in the
one-cycle loop; the status registers of the crossings, whose held-data
structure sign-off checks; the normalization stages and the prefix trees'
own registers, at 12 uW or less each.

Idle
----

The power with both clocks running and the block idle is the project's own
measurement, not sign-off's figure. ``make power-idle THREADS=4
POWER_IDLE_NETLIST=<s06 final netlist> POWER_IDLE_SPEF=<s06 typical SPEF>``
(``scripts/power_idle.py``, about 8 minutes at 4 threads) ran on s06's layout,
rebuilt from commit e8b3120 (final DEF sha256 592c01c3..., that of s05 and
s06). It simulates the routed netlist with the kit's cell models from reset:
``clk`` at 833 ps and ``hclk`` at 2,500 ps, both resets released, every
request input low and every ready input high, then 400 core cycles to settle
and a window of 2,000 core cycles (1,666 ns) in which no output asks or
answers. The timer then takes each net's toggle rate and duty from that window
at TT with the typical parasitics and the functional constraints' port
drivers and loads, and defines no clock, so that the simulated activity, and
not the clock's own, reaches the clock pins behind the gates. 99.12% of the
pins carry simulated activity; 34 full-adder outputs that drive nothing and
the 37 held input ports have no parasitics. ``make power-idle-bad`` gives it
a report with no Macro line and 9 of 12 annotated pins, and it fails on both,
as it must.

.. list-table::
   :header-rows: 1

   * - Figure, mW at TT
     - Workload (sign-off, s06)
     - Idle (own run)
   * - all, with the specified macro power
     - 120.492
     - 100.513
   * - macros: Liberty part, specified part
     - 33.911, 42.000
     - 33.582, 42.000
   * - registers (sequential)
     - 24.257
     - 16.869
   * - clock tree buffers and clock gates
     - 8.769
     - 8.022
   * - other logic
     - 11.556
     - 0.040
   * - leakage, within the above
     - 1.374
     - 1.377

Idle, the block draws 83% of its workload power. Each macro's clock pin draws
its 3.229 mW whether or not it is enabled, 32.3 mW of the 33.6, and 16.9 mW
go to register clock pins, most of them on the free clock. Both are what the
gates of this release remove; the specified 42 mW stays whatever the block
does, since sign-off adds it per instance. The same run on the gated layout of
s07 is in ``runs/signoff_s07.rst``.
