================
pbd verification
================

pbd is verified at its ports by one self-checking testbench
(``tb/pbd_tb.sv``), which drives the tiler, L2, vertex and AHB-Lite ports
and compares everything the block returns with a reference model. It uses
no DPI, writes no files and overrides no parameter, so it checks the block
at ``LANES`` = 8. The project's own checks cover the targets that the
sign-off command does not measure.

Reference model
===============

The model (``tb/pbd_model_pkg.sv``) has two halves. The encoder builds a
block from its header fields and its integer values, packs the residuals
over random padding, and computes each expected vertex from those integers. The reference decoder reads only the
lines of a block and follows the specification step by step: header and
extent, unpacking in group and plane order, prediction with 32-bit
wrap-around and FP32 normalization. Every block the testbench places in
memory is decoded by the decoder and compared with the encoder's own values
before use, so a fault in either half stops the run.

.. list-table:: Block shapes
   :header-rows: 1
   :widths: 22 78

   * - Shape
     - Content
   * - Random
     - Random mask, lengths 0 to 32 and exponents, a quarter of the
       exponents between 100 and 150.
   * - Workload
     - Eight planes whose lengths sum to 244 to 252 bits, so at most 32
       lines.
   * - Full
     - Eight planes of 32 bits (33 lines), some with length fields above 32.
   * - One plane
     - One enabled plane of 1 to 32 bits, disabled planes with length
       fields above 32.
   * - No planes
     - Empty mask, some length fields above 32.
   * - Zero lengths
     - Enabled planes of length 0.
   * - Error
     - At least one enabled plane with a length field above 32.
   * - Corner
     - Eight planes of 32 bits whose values run through 0, -1,
       -2\ :sup:`31`, 2\ :sup:`31` - 1, rounding ties and carries, at
       exponents 0, 1, 127, 254, 255, 220 to 230 and 0 to 3.
   * - Small
     - Two adjacent planes of 1 to 8 bits, for blocks that decode quickly.

Residuals are drawn at random, with the extremes of their width, 0 and -1
drawn often.

The scoreboard (``tb/pbd_scoreboard_pkg.sv``) holds the L2 memory, the
expected vertices, the accepted commands and fetches, and the flushes. It
applies the interface's rules for requests that meet. A fetch must hit from
just after its block's decode-done until a later claim of the slot or the
address, or a flush, may have removed the block, and it must miss when no
ready block can hold its address. Where the interface leaves the outcome
free, either is accepted. The bench sees the claim only through
decode-done. A claim lies at least 34 edges before its block's decode-done
as the bench samples it (two edges before the first of 32 store writes, and
decode-done one edge after the last), and a fetch accepted at the claim's
edge or later is compared after it. A fetch accepted 34 edges or fewer
before the decode-done of a later block of its slot or address must
therefore miss the earlier block, as ``doc/interface.rst`` (Requests that
meet) states, and the scoreboard checks that outcome exactly
(``CLAIM_LEAD``). Before that edge the claim may already have come, so
either outcome is accepted there, and a hit must carry the old block's
vertex. Release 1.2's bench took the claim to be at most 32 edges before
decode-done and accepted either outcome at the two edges 34 and 33 before
it, where the interface left the outcome unstated; release 1.2.1 closes that
weakness (review finding R22).

Checks in every run
===================

* Every vertex is compared with the model in acceptance order. A hit
  carries the model's vertex and a miss carries zero data.
* Decode-done pulses come in command order with the command's slot.
* L2 requests follow the specified order, line 0 of each command and the
  data lines of each block, and every line is read once. The L2 model
  returns lines in request order after its latency, at most one a cycle,
  with random data while ``l2_rsp_valid`` is low.
* ``vx_valid`` and ``l2_req_valid`` hold their payload until taken.
* No more than six fetches are outstanding after any edge.
* Every timed hit takes at most 6 edges, and the run prints its longest as
  ``FIGURE hit_latency_cycles <n>``. A hit is timed when ``vx_ready`` has
  been high from its acceptance to its transfer and no fetch still ahead of
  it has met ``vx_ready`` low. The interface also counts a hit queued behind
  a vertex held by earlier back-pressure, which can take six edges. The
  testbench does not time that case.
* In a core reset, with ``rst_n`` first sampled low at edge 1, the ready
  outputs must be low from edge 5 and the valid outputs from edge 6. No ready
  output may be high in the first three edges after the release, and no L2
  request may be made during the reset.
* Register reads must return the last CTRL written, 0 for CMD and unmapped
  offsets, and 0x00000808 for CONFIG. Every STATUS read with STOP set fails
  the run if L2_IDLE is 1 while an L2 read is outstanding or a queued block
  still has lines to request. Every response must be OKAY.
* Each run ends with isolated and back-to-back hits with ``vx_ready`` high,
  then compares BLOCKS, HITS, MISSES and HDR_ERRORS with the scoreboard's
  counts, and checks that no L2 read is left.

The AHB master issues back-to-back transfers, and in some runs places
transfers to another slave between them, whose data phases can hold
``ahb_ready`` low. A watchdog fails a run that goes past 80,000 core
cycles.

Runs
====

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 24 76

   * - Plusargs
     - Covers
   * - ``+test=workload``
     - 64 workload blocks decoded back to back into the slots of bank 0 at an
       L2 latency of 80 cycles, while hits on banks 1 to 3 are offered every
       cycle. Decode and fetch rates are measured from the 8th to the last
       decode-done. The last block of each slot is then read back whole.
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Random shapes, slots and re-decodes of recent addresses, random
       fetches including addresses never decoded, gaps on every link and
       vertex back-pressure, register reads with other slaves' transfers.
   * - ``+test=wide``
     - 33-line blocks back to back, whose decode rate must lie between 32/33
       and 1, then random shapes read back whole.
   * - ``+test=header``
     - Every shape, blocks whose lines wrap past the top of the address
       space, header errors, and one plane at each length from 1 to 32.
   * - ``+test=slots``
     - Two decodes into one slot back to back with fetches of both in every
       cycle, fetches before and after decode-done, one address decoded into
       two slots, and decode writes against fetch reads on one bank.
   * - ``+test=redecode,redecode_stalled``
     - ``redecode``: a slot re-decoded while its old block is fetched every
       cycle, in some rounds with the new block and another slot of the
       bank. The new block's vertex 31 is fetched on its decode-done while
       bursts on the other slot hold its writes back.
       ``redecode_stalled``: see below.
   * - ``+test=flush``
     - A flush at rest, a flush that lands between a block's first and last
       store write, and flushes in traffic with vertex back-pressure.
   * - ``+test=core_reset``
     - Two core resets in traffic after STOP and L2_IDLE, with ``rst_n``
       changing off the clock edge. CORE_RESET is read during the reset,
       fetches and a decode are offered across the release, and decodes
       must stay held off while STOP is set.
   * - ``+test=fabric_reset``
     - A fabric reset with STOP set, after which the core must run on the
       default, and a second one with a write and a read of CTRL in the
       first cycle after the release.
   * - ``+test=stop``
     - The register map, byte and halfword writes taken as words, STOP with
       more commands than descriptors and the L2 request port held, STOP
       cleared and set back to back, and STOP in traffic at an L2 latency of
       60 to 90 cycles. Last, STOP while fetch hits on bank 3 in every cycle
       hold the decode back, so that staging is full and queued blocks have
       lines left to request with no read outstanding.
   * - ``+test=backpressure``
     - ``vx_ready`` dropped for one to three cycles while hits are in
       flight, stalls on every link, and long sink stalls that fill the
       vertex output queue.

``+test`` takes one test or several separated by commas, which then run
one after another after a single start-up, with the random traffic of the
first. The sign-off bench takes at most twelve runs, so ``redecode_stalled``
runs after ``redecode`` in one simulation. It can also be run alone.

Stalled re-decode
-----------------

``redecode_stalled`` covers review case R14, a re-decode of a slot while
fetches of its old block wait at the vertex port. It first decodes a workload
block alone at a fixed L2 latency of 12 cycles and takes its decode time
(90 edges from command to decode-done). Each of its twelve rounds then runs
as follows.

1. The old block is decoded into a random slot, and ``vx_ready`` is held
   low.
2. One or two fetches of the old block are accepted. They must hit with the
   old block's data.
3. The new block's decode command for the same slot is accepted. Its claim
   lies 56 edges after the command and exactly 34 edges before its
   decode-done here. The other fetches, six in all, follow. The last is
   offered from an edge between four edges before the claim and the claim,
   in turn over the rounds from a start drawn per run, so every run offers
   it at the claim in at least two rounds. With five fetches outstanding
   ``tl_fet_ready`` is high at least at every other edge, so the last is
   taken at the edge it is offered or the next, between four edges before
   and one edge after the claim. The others are drawn at random edges up to
   the last one's, and one planned at or after the edge of the next is
   moved to the edge before it, so that each is taken at its own edge,
   before the last. Each fetch is queued at a falling clock edge, so the
   order in which the processes of a rising edge run does not move it. In
   odd rounds the first is for the new block and must miss. Two more
   fetches, of the new and the old block, then wait at a closed
   ``tl_fet_ready``.
4. One to six edges after the new block's decode-done, ``vx_ready`` rises.
5. A fetch of the old block accepted after the new command and more than 34
   edges before the new block's decode-done may hit with the old data or
   miss, as the interface allows; one accepted later must miss. A hit with
   any other data fails the run. The waiting fetch of the new block must hit
   and that of the old block must miss.
6. The new block is read back whole as hits and the old block as misses.

The run fails a round in which ``vx_ready`` was high at any edge from the
first fetch's acceptance to the check after decode-done, fewer than six
fetches were outstanding at decode-done, the sixth fetch was accepted later
than one edge after the latest possible claim (34 edges before
decode-done), or the vertices transferred do not number exactly the eight
fetches accepted. A fetch of the old block hits only if its compare came
before the claim, so the run also fails unless, over all rounds, at least
one fetch of the old block accepted during the re-decode hit and one
missed. In the bench check given under Results, 44 of them hit and 3
missed.

Planted faults
--------------

Sign-off's fault check plants each patch of ``tests/faults/`` in a copy of
the project and expects the check or test named in ``signoff/pbd.toml`` to
fail. The four faults below are caught by the testbench, and each undoes a
fix of the design review. A fifth, ``withdrawn_macro``, plants the withdrawn
store macro for ``make check-macros`` and needs the synthesized and placed
netlists. A sixth, ``skid_reset``, is caught by ``make check-xreset`` (see
`Power-up state`_).

.. list-table:: Planted faults
   :header-rows: 1
   :widths: 16 36 18 30

   * - Fault
     - Change
     - Caught by
     - First error
   * - ``stale_claim``
     - A block's last write sets ready even after a later block has claimed
       the slot (R11).
     - ``slots``, also ``flush`` and ``core_reset``
     - A fetch of the new block hits before its decode-done.
   * - ``queue_reserve``
     - The fetch admission leaves out the fetch ahead of the tag compare, so
       no output queue place is reserved for it (R14).
     - ``backpressure``, and six more runs including ``redecode_stalled``
     - Seven fetches outstanding. Without that check the stalled re-decode
       fails on vertices that no longer match their fetches.
   * - ``l2_idle``
     - L2_IDLE no longer waits for an empty descriptor queue (R12).
     - ``stop``, and only its full staging case
     - L2_IDLE reads 1 with 118 line reads still to issue.
   * - ``ports_open``
     - The tiler ports open as the core leaves reset, before the control
       registers arrive (R16).
     - ``core_reset``
     - A decode command is accepted while STOP is set.

``l2_idle`` passed every run until the full staging case was added to
``stop``. In the other runs a queued block with lines still to request has
reads outstanding whenever STATUS is read. ``ports_open`` is caught only
through STOP. With STOP at 0 its only effect is that the ports open a few
edges early after a core reset, which the testbench cannot tell from a fast
control transfer.

Power-up state
~~~~~~~~~~~~~~

``skid_reset`` removes the core reset of ``skid_valid``, the flag of the
second L2 request register in ``pbd_fetcher`` (line 184). A flag that
powers up at 1 then survives the first reset, and at the first edge after
it ``l2_req_valid`` rises with an address that no command asked for. The
testbench cannot show it. The two-state simulator starts every flop at 0,
and the interface document allows a core reset only while STATUS.L2_IDLE
reads 1. In the RTL, ``l2_idle`` needs as many L2 returns as requests, and a
request in the skid has been counted and not returned, so the skid is empty
at every core reset that the interface allows.

``make check-xreset`` catches it. Its four-state simulation starts every
flop unknown, and runs twice: with ``l2_req_ready`` high from time 0, and
with it low until 200 ``clk`` edges after ``rst_n`` rises (``+l2_stalled``).
The reset itself is unknown at its first edges, and an ``if`` on an unknown
reset takes its else branch. With the L2 ready, those edges clear the
unreset flag, so the first setting passes the fault. In the second setting
the flag stays unknown through the reset, and ``l2_req_valid`` is unknown at
196 of the 600 samples after it (run r25). ``make check-xreset-bad`` plants the patch
in a copy of the RTL and passes only if ``l2_req_valid`` is then the one
item that fails.

Results
=======

All twelve runs pass on the frozen RTL of commit 609040e in sign-off run
s06 (commit f77205c), at the grade's 0.833 ns, on the RTL and, in gatesim, on
the synthesized and the final netlist from four start states each. That
includes the stalled re-decode, the outstanding-fetch check and the full
staging case of ``stop``. The fault check of s06 caught all five planted
faults, the four above in the bench and ``withdrawn_macro`` in the macro-set
check. Coverage and mutants in s06 give the results below, the same as in
s02 to s05, where the bench ran at 0.943 ns. ``make bench-periods`` passes
all twelve runs at each of 17 periods from 0.80 to 0.943 ns (run r13).

.. list-table:: Bench figures, RTL of commit 609040e
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run
     - Measured
     - Target
   * - ``decode_vertices_per_cycle``
     - workload
     - 1.000
     - At least 1.0
   * - ``fetch_vertices_per_cycle``
     - workload
     - 1.000
     - At least 1.0
   * - ``hit_latency_cycles``
     - every run
     - 5
     - At most 6
   * - Decode rate on 33-line blocks
     - wide
     - 0.980
     - 32/33 to 1

Speed grade and core periods
----------------------------

The bench counts in core cycles, so its figures do not depend on the clock
period. Sign-off runs each bench run with ``clk`` at the first clock's
``period_ns`` of ``design.json``, which since release 1.2.1 is the 1.20 GHz
grade's 0.833 ns: sign-off's bench, gate simulation, coverage, mutants and
power workload all run at the grade. Release 1.2 ran them at the
specification's 0.943 ns, because its bench's ``redecode,redecode_stalled``
run failed its own scenario check at 0.833 ns.

``make bench-periods`` builds the bench once in the two-state simulator, as
sign-off builds it, and runs all twelve runs at each core period from 0.80
to 0.943 ns (every 0.01 ns, and 0.833 and 0.943 ns). It fails on any
failing run or missing BENCH line, and CI runs it. On the bench of 1.2.1
all 204 runs pass (run r13). ``make bench-periods-1.2`` runs release 1.2's
bench (commit 422596e) over the same periods and passes only if that bench
fails there at 0.82 to 0.84 ns: it fails 8 of 204 runs, all
``redecode,redecode_stalled``, at 0.82, 0.83, 0.833, 0.84, 0.88, 0.92, 0.93
and 0.94 ns, each with ``stalled re-decode case not reached``. ``make
bench-grade`` runs the twelve runs at 0.833 ns in the four-state simulator.

Run r13 traced the cause. In 1.2's bench the last of the six fetches was
planned for an edge between three edges before and one edge after the claim.
With five fetches outstanding and the sink stopped, ``tl_fet_ready`` is high
and low at alternate edges, since the fetch port decides it an edge ahead
and counts a fetch that it might take. A fetch planned for a low edge is
taken one edge later, so one planned for the edge after the claim was taken
two edges after it, where the case needs at most one. The period decides
only which rounds draw that plan: the bench's generator is drawn at every
core edge by the L2 driver, so a round's draws depend on the edge at which
it makes them, and the start-up and every register access take a number of
core edges that depends on the ratio of the two clocks. With seeds 1 to 60
the run ``redecode_stalled`` alone failed 677 of 1,020 times over the 17
periods on 1.2's bench, at every period, and passes all 1,020 on 1.2.1's.

The crossings: 1.2's ``hclk`` ran at 2.5 ns from 0.37 ns in every run. At
0.80 ns, where 2.5 ns is 3.125 core periods, the AHB transfers of all twelve
runs started at 8 phases of ``clk``, 100 ps apart, and at 0.90 ns at 9; at
0.833 ns the ``hclk`` edges move 1 ps a cycle against ``clk``, so the eight
transfers of ``redecode,redecode_stalled`` all started between 355 and
387 ps after a ``clk`` edge. In 1.2.1 ``hclk`` starts at an offset drawn per
run and each of its cycles lasts 2.501 to 2.509 ns, drawn from the same
generator; at every period from 0.80 to 0.943 ns the transfers of the
twelve runs start at 309 to 362 distinct phases, with the largest gap
between them 11 to 18 ps (run r13).

Changes to the bench against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every check, assertion, scenario check, scoreboard rule and run of 1.2's
bench stays with its bounds; no run is removed or shortened, and the runs
stay twelve. The changes, each with its reason:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Change
     - Reason
   * - ``redecode_stalled``: the last fetch is offered from an edge between
       four edges before the claim and the claim, in turn over the rounds
       from a start drawn per run, where 1.2 drew its edge between three
       before and one after the claim.
     - ``tl_fet_ready`` alternates with five fetches outstanding, so a fetch
       is taken at the edge it is offered or the next. Offered no later
       than the claim, the last is taken no later than one edge after it,
       which the case needs, and in at least two rounds of every run at or
       after it, so that the old block's fetches fall on both sides of the
       claim by construction. The edges at which it is taken cover those
       of 1.2's plan and one more before them.
   * - ``redecode_stalled``: a fetch planned at or after the edge of the
       next is moved to the edge before it, from the last down.
     - Two fetches planned for one edge are taken one after the other, and
       could push the last past its edge. The draw is 1.2's (each up to the
       last one's edge).
   * - ``redecode_stalled``: fetches are queued at a falling clock edge
       (``offer_after``), not at a rising edge.
     - At a rising edge the driver may run before or after the test, which
       moved a fetch by one edge according to the simulator's process
       order.
   * - ``hclk`` starts at an offset of 0 to 2.499 ns and each of its cycles
       lasts 2.501 to 2.509 ns, both drawn per run from the seed and every
       character of the test names.
     - The register crossings then meet ``clk`` at every phase at any core
       period. The mean cycle of 2.505 ns is 0.2% longer than the 2.5 ns
       maximum, within the 1% by which sign-off lets a run's clock differ
       from its period.
   * - Each run prints ``clocks:`` with the core period and ``hclk``'s
       start.
     - The record of what each run drew.
   * - The period without ``+period_ns`` is 0.833 ns, in place of 0.943 ns.
     - The grade's clock; sign-off always gives ``+period_ns``.
   * - The scoreboard takes a later claim to end a block 34 edges before
       the later block's decode-done (``CLAIM_LEAD``), in place of 32.
     - ``doc/interface.rst`` now gives the outcome there (a miss), so the
       bench checks it exactly. This only tightens a check.

The sign-off mutant check and coverage passed on the RTL of commit 31d5453,
the gated RTL of release 1.3, in s07 and again in the release run of 1.3,
with the same results; release 1.2.1's figures (RTL of commit 609040e, s06)
are beside them.

.. list-table:: Mutants and coverage, RTL of commit 31d5453
   :header-rows: 1
   :widths: 30 30 25 15

   * - Measure
     - Release 1.3
     - Release 1.2.1
     - Bar
   * - Mutants, all
     - 29 of 30 caught (96.7%), 2 more proved equivalent, 1 set aside
     - 29 of 30 caught (96.7%), 2 more proved equivalent
     - 85%
   * - Mutants, control
     - 17 of 20 caught (85%), 4 more proved equivalent
     - 18 of 20 caught (90%), 4 more proved equivalent
     - 70%
   * - Line coverage
     - 803 of 803 (100%)
     - 787 of 787 (100%)
     - 90%
   * - Branch coverage
     - 244 of 246 (99.2%)
     - 252 of 254 (99.2%)
     - 90%

The two branches not covered are in ``rtl/pbd_beat_planner.sv`` (lines 213
and 214). They place lanes in a third plane segment of a beat, which occurs
only when ``LANES`` is not 8.

Four mutants survive, and no legal traffic can show any of them. The control
draw fell from 90% to 85% because it now holds mutant 98 of the gated
prediction stage; the bench is locked at release 1.2.1's and is not changed,
and ``tb/pending`` lists mutant 98 with the reason below.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 26 74

   * - Mutant
     - Reason
   * - ``rtl/pbd_staging.sv`` line 55, the term
       ``incoming_write & ~write_index[0]`` of ``even_we`` stuck at 1
     - The even macro's chip enable is unchanged, so the mutant only adds a
       write in cycles in which that macro is enabled for a read. The macro
       reads before it writes, and the word overwritten holds the line just
       read, whose staging credit returns in that cycle. The next access to
       that word is the legal write of the line 128 positions later, so no
       port can see the difference.
   * - ``rtl/pbd_predict.sv`` line 103, ``row_q[123]`` stuck at 1 (stage 6,
       lane 1, row bit 0), new in release 1.3
     - With ``LANES`` = 8 a beat starts at row 0 (``ALIGNED`` in
       ``pbd_beat_planner``), so lane 1 carries row 1 in every valid beat.
       The stage's tags are now gated and load only with a valid beat, so
       the bit is 1 whenever it is read, and the mutant changes no value
       that is read.
   * - ``rtl/pbd_fetcher.sv`` line 151, bit 5 of ``data_remaining - 1``
       stuck at 0
     - ``data_remaining`` is loaded with at most 32 data lines, since a block
       has at most 33 lines, and is decremented only from values of 1 to
       32. Bit 5 of the result is therefore always 0.
   * - ``rtl/pbd_transpose.sv`` line 68, ``row_hit`` of lane 2 and row 4
       stuck at 1
     - At 8 lanes every beat is one plane segment of eight vertices, so lane
       *i* always writes row *i*. The extra write to row 4 carries the value
       that lane 4 writes to the same word in the same cycle, or 0 in a
       block without an active plane, whose planes all read as +0.0.

Project checks
==============

Each check is a make target, and each has a ``-bad`` target that runs it on
a bad case kept in ``tests/cases/`` (or generated from one) and passes only
if the check fails there on every item named.

.. list-table:: Checks
   :header-rows: 1
   :widths: 20 50 30

   * - Target
     - Holds
     - Bad case
   * - ``check-vt``
     - SLVT at most 25% of the standard cells of the final netlist, or of
       the placed one until it exists, and every cell of a known Vt flavour.
     - A netlist with a foreign cell and 37.5% SLVT.
   * - ``check-macros``
     - In the synthesized, placed and final netlists, no
       ``fakeram7_256x256``, the eight ``fakeram_256x128`` and two
       ``fakeram7_64x256`` under their instance names, and no other macro.
     - Netlists with the withdrawn macro, with a macro misnamed and one
       missing, and a truncated final netlist.
   * - ``check-latency``
     - The longest hit over all bench runs of the newest sign-off report, or
       of given logs, at most 6, and every run passing. A missing figure or
       an unparsed line fails.
     - Logs with a hit of 7, a garbled figure and no figure, and reports
       with a hit of 7 and without the figure.
   * - ``check-scan``
     - A shift simulation of the final netlist through every chain, with
       cell models made from the kit's Liberty. Every chain returns its
       pattern, every scan flop is on a chain, and the chains match the
       summary that the stitch along the clock tree writes to the
       clock-tree log.
     - A generated netlist with broken chains and flops off the chains.
   * - ``check-xreset``
     - A four-state simulation of the RTL from unknown state, in which
       every control output is known at every sample after reset, once
       with the L2 ready from time 0 and once with ``l2_req_ready`` low
       through the first reset. CI runs it.
     - A top that leaves ``vx_miss`` and ``ahb_resp`` unknown, and the RTL
       with the ``skid_reset`` fault, with the L2 stalled. CI runs both.
   * - ``check-floorplan``
     - The placed design and the flow's settings against the floorplan
       targets, and the final layout against the scan targets: utilization, 3:2 core and die, macro set, orientation,
       edges, channels and grid, pin sides, keep-outs, routing layers, the
       M7 reservation with no block shape in a band, and the scan flops,
       chains and domains.
     - A floorplan and placement with the wrong utilization, outline,
       macro orientations and pin sides, supply shapes in an M7 band, and
       broken scan flops and chains.
   * - ``check-spares``
     - The final layout's spare cells against the spare list: the count of
       each type, each spare fixed at its listed place and orientation, data
       inputs on their cluster's tie net, flop clocks on clock nets, and
       outputs open. The floorplan check keeps unused spare flops apart from
       the registers that must be scan flops.
     - A generated layout with a spare missing, one moved, one not in the
       list, and spares wired to logic.
   * - ``spare-plan-figures``
     - The spare plan against a final layout without spares (run r15): every
       cell of the plan in the libraries, every master classed, the list as
       planned, the bar on placed cells, clusters on legal sites and clear of
       macros, and every cell within the stated distance of a cluster.
     - A plan with a cell that the kit lacks and a distance below what the
       grid gives.
   * - ``eco-derive-bad``
     - The derivation of a metal-only change's edit stops on a change that
       needs more spares of a type than the layout holds.
     - A generated change of 98 ``XOR2`` against 97 spares.
   * - ``check-abstract``
     - The hand-off LEF obstructs M7 outside the reserved bands of the final
       layout and leaves the bands open. Runs at hand-off.
     - An abstract that closes a band, and one that leaves a strip outside
       the bands open.

Metal-only changes
==================

A change kept out of the released RTL under ``tests/eco`` carries its own
directed test. ``make eco-test-unpatched`` passes only if the test fails on
``rtl/``, ``make eco-test-rtl`` runs it on the patched copy and ``make
eco-test-netlist`` on a gate netlist, with cell models from the kit's
Liberty. The rehearsal ``tests/eco/l2_bubble`` fails on ``rtl/`` (a run of
388 transfers with no idle cycle) and passes on its patched copy and on its
routed netlist (run r16). The locked bench fails its run ``wide`` on that
change, as the change lowers the decode rate; the rows under
``pbd-l2_bubble`` in ``tb/pending`` say so.
