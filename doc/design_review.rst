=================
pbd design review
=================

The plan was reviewed twice before design work, each time from the
requirements and the plan alone, by working concrete cases through it. A
change of the architecture made during the design is recorded in the same
form after them. Each finding gives the failing case, its severity, the fix
or the reason for none, and the run or check that covers it. The
specification carries all fixes. A finding is serious when it returns wrong
data, loses a transfer or misses a target, and moderate when it gives a
wrong figure or leaves a rule open.

Bench runs are named by their plusargs. Every run and check named below
exists, and each row says where it last passed. Unless a row says otherwise,
that is sign-off run s06 of release 1.2.1 (commit f77205c, the frozen RTL of
commit 609040e with the bench of release 1.2.1), in which every bench run
passed on the RTL and, in gatesim, on the synthesized and the final netlist,
with the bench's clock at the grade's 0.833 ns, and ``make signoff`` ran the
floorplan and abstract checks after it. ``make bench-periods`` runs every
bench run at each core period from 0.80 to 0.943 ns (run r13).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Slot 5 (bank 1) holds block B, ready. A fetch of (B, 0) is accepted at
       edge W-1 and its hit is registered at W. At W the re-decode of block
       A writes its vertex 0 to word 32 of bank 1 and the tag becomes A. The
       fetch reads word 32 at W+1 and returns A's vertex 0 as B's with
       ``vx_miss`` low. In the other direction, ready set when the last
       write is issued, while a fetch holds that write back, lets a fetch
       sent on decode-done read the previous block's vertex 31.
     - Serious
     - A block claims its slot at least two edges before its first store
       write (three if the spare address stage were built). Ready and
       decode-done follow the edge at which the last vertex enters the
       macros.
     - ``+test=redecode`` fetches the old block in each cycle around the
       claim and first write of a re-decode, and fetches (A, 31) on A's
       decode-done while bursts of fetches on another slot of the bank hold
       A's writes back. ``+test=slots`` also runs decode writes against
       fetch reads on one bank.
   * - R2
     - ``hresetn`` is released synchronously, and the AHB master drives its
       first address phase at once. A two-flop synchronizer would hold the
       slave in reset for two more edges, and HREADYOUT high would end the
       data phase with OKAY and the write dropped.
     - Serious
     - ``hresetn`` is timed as an ``hclk`` input and applied directly.
       ``rst_n`` keeps its synchronizer.
     - ``+test=fabric_reset``, a write and a read of CTRL in the first
       ``hclk`` cycle after the release.
   * - R3
     - Twelve line reads are outstanding when ``rst_n`` falls, and the reset
       clears the request-tag FIFO. After the release the old block's line 1
       is taken as the next block's header, and all later blocks are shifted
       by twelve lines.
     - Serious
     - The L2 serves four blocks and is not reset with this one. CTRL.STOP
       stops new decode commands, STATUS.L2_IDLE shows that no read is
       outstanding, and ``rst_n`` is asserted only then. A reset with reads
       outstanding is outside the specification.
     - ``+test=core_reset``, two resets in mid-traffic after STOP has
       drained the link, with a decode and fetches offered across the
       release. ``+test=stop`` checks when L2_IDLE may read 1.
   * - R4
     - Software writes STOP = 1 and ``rst_n`` pulses alone. The core's copy
       returns to 0 while CTRL still reads 1, and nothing sends it again.
       After ``hresetn`` alone, CTRL reads 0 while the core still runs with
       STOP = 1.
     - Serious
     - The fabric side sends all control registers again when the core
       leaves reset, and sends the defaults after a fabric reset.
     - ``+test=core_reset`` (STOP set before the reset reads back as 1 and
       holds decodes off after it) and ``+test=fabric_reset`` (STOP set,
       then a fabric reset, after which decodes run on the default).
   * - R5
     - Eight planes, blocks back to back, L2 latency 60 cycles. A block's
       data lines can be requested only after its header returns, so its
       first residual comes about 2L + 10 cycles after the header request.
       With four entries held until decode the steady state is about 40
       cycles a block, or 0.79 vertices a cycle.
     - Serious
     - The descriptor queue has 8 entries. Line 0 is requested when the
       command is accepted and read once, with its upper 128 bits kept in
       the entry. This covers an L2 latency of up to about 80 cycles.
     - ``+test=workload`` with an L2 latency of 80 cycles prints
       ``FIGURE decode_vertices_per_cycle 1.000``.
   * - R6
     - With all planes at 32 bits a block is 8,320 bits in 33 lines, so one
       line a cycle gives 0.97 vertices a cycle, and 0.94 if line 0 is read
       twice. With all lengths at 17 to 32 bits, the step over a block's
       padding and the next header needs two new lines in one cycle, and one
       cycle is lost at each block.
     - Serious
     - At 8 lanes the decode rate is min(1, 32/lines), so 1.0 for blocks
       of 32 lines or fewer. Line 0 is read once, and at a block start
       the unpacker loads the entry's line 0 bits together with line 1
       through a one-line read-ahead register.
     - ``+test=workload``, on blocks of 244 to 252 bits of lengths in at
       most 32 lines, prints 1.000. ``+test=wide`` requires 32/33 to 1 on
       33-line blocks and measures 0.980.
   * - R7
     - ``vx_ready`` drops for two cycles while hits are in flight, and a hit
       accepted at E0 transfers at E7, so the latency figure reads 7.
     - Moderate
     - The limit of 6 applies to hits with ``vx_ready`` high from acceptance
       to transfer. A wait in the output queue is queueing, not latency.
     - Every run checks each hit with ``vx_ready`` high from acceptance to
       transfer and no back-pressured fetch ahead of it, and prints its
       largest, 5 in every run. ``+test=backpressure`` drops ``vx_ready``
       while hits are in flight. A hit queued behind a vertex held by
       earlier back-pressure, which can take 6, is not timed yet.
   * - R8
     - M6 and M8 both run horizontally. Without M7 straps the mesh meets the
       lower grid only where straps cross, with vias on reserved M7 tracks.
     - Moderate
     - M7 straps, only between the reserved bands, join M6 to M8. No supply
       shape or via lies in a band.
     - ``make check-floorplan`` finds no supply shape or via in a band
       (2,256 supply shapes on M7, none in a band). The grid check of
       sign-off passed, 7 of 7 items. Both last passed in s05.
   * - R9
     - The specified macro power is added to each macro's Liberty power, so
       the drop analysis sees about 7 mW per 256x128 macro and 8 mW per
       64x256, against the required 4 and 5.
     - Moderate
     - No change. The fakeram Liberty power is a placeholder with the same
       figures for both shapes, so the specified power is applied in full
       on top of it. The drop is then judged on at least the required power,
       about 30 mW more in all, and the grid is sized for that.
     - The IR-drop check of sign-off: 2.07% on VSS and 1.96% on VDD against
       3% at the grade's power, with the specified macro power added. Last
       passed in s05.
   * - R10
     - The locked cell limit of 100,000 lets synthesis reach about 150,000
       logic cells, three times the estimate, before the size check fails.
     - Moderate
     - No change. The 50,000 is an estimate, and synthesis settings alone
       move the count by half, so the limit is a ceiling at twice the
       estimate. The count at the first synthesis is recorded against
       50,000, ``LANES`` is set from it, and utilization is held by the
       fixed outline.
     - The run table records 65,006 cells at the first synthesis and 72,625
       at commit 7cb200b, and run r08 the frozen RTL at 6, 8 and 10 lanes
       (66,005, 73,699 and 85,496). ``LANES`` stays 8. The size check of
       sign-off passed at 73,699 synthesized cells in s04 and at 72,770,
       synthesized for the grade's 0.833 ns, in s05.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R11
     - Blocks A and B are decoded into slot 7 one after the other, and B's
       vertex 0 reaches the store the cycle after A's vertex 31. B's claim
       marks the entry (B, valid, not ready) before A's last write enters
       the macros. A's last write then sets ready on the entry, which now
       names B, so a fetch of B hits and returns A's vertices until B's
       writes replace them.
     - Serious
     - A block's last write sets ready only if no later block has claimed
       the slot, and no flush or claim of the same address has cleared the
       entry, since its claim. B becomes ready at its last write.
     - ``+test=slots``, back-to-back decodes into one slot with fetches of
       both addresses in each cycle, and ``+test=redecode``.
   * - R12
     - STOP is written while a command waits in the descriptor queue for its
       data-line requests. L2_IDLE can read 1 because no read happens to be
       outstanding, or because a status sent before STOP reached the core
       arrives after the write. The core reset then meets reads still to be
       issued, with the misalignment of R3.
     - Serious
     - L2_IDLE is 1 only after the core has applied STOP with
       ``tl_dec_ready`` low, and the descriptor queue, the pending request
       and the outstanding reads are all empty. A CTRL write clears the
       reported status at once, and only a status sent after the core
       applied the write sets it again.
     - ``+test=stop``, STOP written with more commands than descriptors and
       the L2 request port held, then reads let out slowly. Every STATUS read
       fails the run if L2_IDLE is 1 while a read is outstanding or a queued
       block has lines still to request, and L2_IDLE must read 0 in the
       transfer right after STOP is written.
   * - R13
     - The plan normalized with the plane exponent without saying whether
       the byte is biased, how values wider than 24 bits round, or what
       happens out of range. For V = 2\ :sup:`30` with E = 230, or
       V = 2\ :sup:`24` + 1, the reference model and the RTL could disagree.
     - Moderate
     - The result is V x 2\ :sup:`E-127`, rounded to nearest even at 24
       bits. Overflow gives infinity with the sign, underflow (only V = ±1
       at E = 0) gives zero with the sign, and V = 0 gives +0.0.
     - ``+test=random`` (seeds 1 and 2) with exponents over 0 to 255.
       ``+test=header`` with values that round, overflow and underflow at
       exponents 0, 1, 127, 254 and 255.
   * - R14
     - ``vx_ready`` is low and the output queue is full, so a hit that has
       been compared waits before its bank read. A re-decode meanwhile
       claims the slot and writes it, and the late read returns the new
       block's vertex as a hit for the old address.
     - Serious
     - The output queue entry is reserved when the fetch is accepted, before
       the compare, and ``tl_fet_ready`` is high only while fewer than six
       fetches are outstanding. Nothing stalls between the compare and the
       bank read.
     - ``+test=backpressure``, fetches with ``vx_ready`` dropped at random
       and held low until the output queue fills, and ``+test=random``,
       re-decodes under vertex back-pressure. ``redecode_stalled`` (run as
       ``+test=redecode,redecode_stalled``) holds ``vx_ready`` low from
       before the first fetch of the old block until after the new block's
       decode-done, with the output queue full from at most one edge after
       the claim, reached by construction in every round at every core
       period from 0.80 to 0.943 ns (R23). It passed on the RTL and, in
       gatesim, on the synthesized and the final netlist in s06, with the
       bench's clock at 0.833 ns. The planted fault ``queue_reserve`` fails
       it.
   * - R15
     - Routing blockages that keep the block's wires out of the reserved M7
       bands are written into the hand-off abstract as obstructions. The chip
       router then sees the bands closed, and the reservation serves no one.
     - Serious
     - The blockages exist only while the block is routed. The abstract
       obstructs M7 outside the bands and leaves the bands open.
     - ``make check-abstract`` on the hand-off LEF, run by ``make signoff``
       after sign-off runs s01 to s05, with ``make check-abstract-bad``
       as its bad case. ``make check-floorplan``
       finds no block shape in a band.
   * - R16
     - Software sets STOP, waits for L2_IDLE and pulses ``rst_n``. The
       core's STOP returns to 0, and the next decode command is accepted
       before the resent control arrives, starting L2 reads while software
       still holds the link stopped.
     - Serious
     - ``tl_dec_ready``, ``tl_fet_ready`` and ``l2_rsp_ready`` stay low
       after a core reset until the control registers have been received
       again.
     - ``+test=core_reset``, a decode offered across the release and
       accepted only after CORE_RESET reads 0 and STOP is cleared.

Change during design
====================

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R17
     - The decode back was built with two transpose buffers, as planned. The
       unpacker takes a credit at a group's first beat and gets it back when
       the store has accepted the group's eighth vertex, about 27 cycles
       later (about 29 since prediction takes 7 cycles). Two buffers cover
       16 cycles of that loop. At 8 lanes with every plane active, decode
       measured 0.70 vertex per cycle with the credit counted at once and
       0.60 with the cycles through the unpacker, against the required 1.0
       (run record r01, transpose buffers against the credit loop).
     - Serious
     - Four buffers, one for each group of a block (8,192 flops), and four
       credits in the unpacker. They cover 32 cycles of the loop.
     - ``+test=workload`` prints ``FIGURE decode_vertices_per_cycle 1.000``.
   * - R18
     - Each bank had its own 256-bit output register in its pair channel,
       and the bank select stood in the middle gap. The read data of banks
       0 and 1 then crossed macro b1_hi as two buses on M6, the one
       horizontal layer over the macro, and global routing ended 40 gcell
       edges over capacity there (run r06).
     - Moderate
     - One register a side behind a two-bank select, in the inner pair's
       channel, and a side select in front of the vertex queue. One bus a
       side crosses the inner pair, the bank registers fall from 1,024 to
       512 flops, and the hit latency stays at five edges.
     - Run r07: 4 gcell edges one track over, in the halo at the pin edge of
       b1_hi, with detailed routing clean (the cause and the changes tried
       are in run r09). The layout of s04 ends with 9 such edges beside
       b1_hi, one track each, and detailed routing clean (run r11). Every
       bench run passed in s04, and the routing check passed there.

Findings on release 1.1, settled in release 1.2
===============================================

The 1.20 GHz grade (release 1.2) came with three findings on release 1.1.
Release 1.2 changed no RTL: synthesis built for 0.833 ns closed every path
class that run r12 lists, so no row below names an RTL change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R19
     - Global routing of 1.1 ended 9 gcell edges one track over beside
       b1_hi, against 4 in 1.0, with M6 over b1_hi full in every layout
       since 1.0 (run r09). The grade adds repair and wire near the store
       buses, which could raise the count.
     - Moderate
     - None needed: the grade's layout ends global routing with 8 such
       edges, one track each, beside b1_hi, and detailed routing is clean.
       The count did not rise, so the floorplan around b1_hi is unchanged;
       the bar of 1.0's four edges stays missed (README, Open).
     - The route stage of the layout of s05; the routing check of s05.
   * - R20
     - The chains along the clock tree carry 84.8 mm of scan wire on the
       flops' functional outputs. At the grade that wire loads launch
       registers of long paths.
     - Moderate
     - None needed: the start registers of the 279 ends within 30 ps at
       0.833 ns have scan steps of 0.7 to 2.9 um, and none of the 9 failing
       ends starts at one whose step exceeds 20 um (run r12). The restitch
       weighs no step.
     - Run r12 (``make grade-cause`` on s04).
   * - R21
     - 1,875 hold buffers stand before D pins. Where such an end also ends a
       long path, the buffer is in series with it.
     - Moderate
     - Counted in run r12: 220 of the 279 ends within 30 ps have one on
       their worst path (215 of them ``vx_ready`` into the vertex queue's
       data register), 1 of the 9 failing ends. In the grade's layout 9 of
       the 45 ends within 60 ps have one (at most 82.1 ps), all from
       ``vx_ready``, whose worst end keeps +38.9 ps. They stay, listed in
       the README as what limits the grade.
     - Run r12; setup of s05.

Findings on release 1.2, settled in release 1.2.1
=================================================

Release 1.2 signed the grade off with the bench at 0.943 ns. Two findings
on its bench were settled in release 1.2.1, which changes the bench, the
interface document and ``design.json``, and no RTL, constraint, floorplan or
flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R22
     - A fetch of the old block is accepted 34 or 33 edges before the new
       block's decode-done (as the bench samples it), after the claim. The
       interface did not say whether it hits or misses, and the bench,
       seeing the claim only through decode-done, accepted either. A fault
       that let such a fetch hit the old block's data would pass.
     - Moderate
     - The outcome is specified: the claim lies at least 33 edges before
       the edge at which ``tl_done_valid`` rises, and a fetch accepted at
       the claim's edge or later is compared after it, so such a fetch
       misses (``doc/interface.rst``, Requests that meet). The scoreboard
       checks it exactly (``CLAIM_LEAD`` 34 in place of 32), for the slot
       and for the address. No RTL change.
     - Every bench run in s06 and in ``make bench-periods`` (run r13); in
       ``redecode_stalled`` the last fetch is taken at the claim or the
       edge after it in at least two rounds of every run.
   * - R23
     - ``redecode,redecode_stalled`` missed its own case at 0.82 to 0.84 ns
       (and 0.88, 0.92 to 0.94 ns): the last fetch, planned up to one edge
       after the claim, was taken one edge later when ``tl_fet_ready`` was
       low there. The register crossings met ``clk`` at few phases at some
       periods (8 phases, 100 ps apart, at 0.80 ns).
     - Moderate
     - The stimulus is mended, never the checks: the last fetch is offered
       no later than the claim, so it is taken no later than one edge after
       it, the others before it, each queued at a falling edge; ``hclk``
       starts at an offset and drifts against ``clk`` per run
       (``doc/verification.rst``, Changes to the bench against release
       1.2).
     - ``make bench-periods``: 204 of 204 runs at 17 periods; 1,020 of 1,020
       runs of ``redecode_stalled`` alone with seeds 1 to 60 (run r13).
       ``make bench-periods-1.2`` fails on 1.2's bench, as it must.

Findings on release 1.2.1, settled in release 1.3
=================================================

Release 1.2.1 drew 120.5 mW in the workload against the target of 100 mW.
Run r14 found the cause before any change, and release 1.3 changes the RTL
for it in one step. Each row gives the reason from r14.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R24
     - No macro clock was gated. Each macro's clock pin costs 1.345 pJ at
       every edge, 3.229 mW a macro and 32.3 mW for the ten, although the
       store's banks are enabled in 25 to 60% of the workload's cycles and
       each staging macro in 51%.
     - Serious
     - Each wrapper gates its macro's clock with ``ce_in`` through
       ``pbd_clock_gate``, opened by ``scan_en``. A macro holds ``rd_out``
       while not enabled, so no port sees a change. The clock-tree step
       sizes each of these gates to ``ICGx4`` at the macro's clock pin and
       hangs it where the macro's own buffer was. The gate's delay now puts
       the macros' clock 35 to 43 ps after the registers' mean at SS, no
       longer one buffer ahead of it as from release 1.1 on; the store's
       read paths keep 360 ps or more (s07). r14 prices the ten gates at
       20.2 mW; s07 measured 20.2 mW less on their clock pins.
     - Every bench run, gatesim, rtl and equiv in s07; sign-off's power
       check in s07.
   * - R25
     - 11,194 flops sat on the free clock and drew 20.7 mW, among them wide
       registers that load in a few percent of the cycles (tag addresses
       0.023, read-ahead line 0.024) or only with a valid beat (queue
       entries, bank output registers, the unpacker's chunks and lanes, the
       prediction's tags and first stages).
     - Moderate
     - 25 more gates, each on a register whose enable is a register or one
       gate from one (``doc/spec.rst``, Clock gates). Registers read only
       with a valid beat now load only with one, which changes no port.
       Registers whose enable would come from a port with a budget, from
       ``vx_ready`` or from the running-base loop, and the crossings' held
       data, stay on the free clock. r14 prices the 25 gates at 3.9 mW;
       in s07 the four units that they sit in drew 6.5 mW less.
     - Every bench run, gatesim, rtl and equiv in s07; the hit latency of
       5 cycles in ``make check-latency``.
   * - R26
     - A register gated by its beat's valid holds its old value in idle
       cycles. The prediction's plane totals feed the running bases, which
       add them at every edge; gated, an idle cycle would add the last
       beat's totals again.
     - Serious
     - The plane totals stay on the free clock, where an invalid beat's
       totals are zero, and the bases are not gated. The lane sums, which
       only reach the lane values of a valid beat, are gated.
     - Every bench run in s07, whose decoded values the scoreboard
       compares with the reference model.
   * - R27
     - With most registers and the macros behind gates, many flop to flop
       and flop to macro paths run between a gated and a free branch of the
       clock tree, whose clock paths part five or more levels up (2,270
       paths in s07). The on-chip derates leave them short of hold, and
       the hold repair doubled its buffers, 2,501 to 5,074 (3,958 on data,
       520 into macros, 306 on logic, 290 on scan), 0.72 mW in the
       workload. The macros' clock, now behind each gate, comes 35 to 43 ps
       after the registers' mean at SS, which adds to the hold need at the
       macro inputs.
     - Minor
     - Settled in release 1.5. Run r17 found on s08's layout that the
       gated registers arrived 5.8 ps before the free ones near them at FF
       (up to 30.7 ps), that the derates below the parting cost the median
       buffered path 10.7 ps, and that the macros' clock stood within 12 ps
       of its writers (the 35 to 43 ps here were s07's). The clock-tree
       step now hangs every gate again by timing, macros 20 ps ahead, and
       the repairs pad only ends under their margin (run r18): 1,810 hold
       buffers, 3 of them into macros and 192 on scan paths. The parting
       stays five or more levels up on most buffered paths (R29).
     - s09 (``make hold-cause`` and ``make hold-tree`` on its folder), the
       release run of 1.5; r17 and r18.

Review of the clock-tree plan for release 1.5
=============================================

The clock tree of release 1.5 (``doc/spec.rst``, Clock tree) was reviewed by
working concrete paths through it on the layout built with it, whose final
DEF has sha256 2b007b81a6b3a61e... (before sign-off run s09). Each path was
timed in a session of the open timer of its own, one corner and one mode at
a time, with the final DEF, the corner's sign-off extract, the functional or
shift constraints read after the extract and before it again, and the
sequential libraries as sign-off edits them. The rows give where the launch
and capture clock paths part (levels counted from the registers up, and from
the port down), the early and late clock arrivals, what the 5% derates cost
below the parting point, the reconvergence credit and the slack, in ps. The
layout has 1,810 hold buffers (``hold*`` instances), against 5,130 in
release 1.4 and the 1,500 to 2,400 that run r17 estimated for this tree. The review script is not part of
the flow; rows that name the tree record r18 or s09 are to be covered there.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R28
     - A change takes spare flop ``spare_65_dff1`` and feeds it from the
       gated register ``u_front.u_unpacker.u_planner.staged_data_lines[2]``
       7.0 um away. Their clocks part at ``clknet_1_0__f_clk``, level 2 from
       the port and five levels up. At FF the launch arrives at 167.4 (early)
       and the capture at 209.8 (late), the derates cost 12.5 below the
       parting and the credit is 8.4, so with 33.4 of data the hold slack is
       -20.0, and at SS -16.4. From the free register
       ``u_planner.segment[1]``, 3.9 um away, it is -3.0 at FF. The plan says a spare flop is clocked as the registers
       near it are, but the spare flops are left out of the balancing, and
       the tree builder hangs them where it likes: against the gated
       registers within 30 um, the 168 spare flops that have some lie from
       -13.8 to +9.1 (midpoint arrivals at FF, median -0.3). A metal-only
       change cannot add a hold buffer, and the clusters hold one
       ``BUFx2`` and two ``INVx2``.
     - Serious
     - Open in release 1.5. Even from the free register beside it the
       spare flop misses by 3.0 ps, so a change that feeds a spare flop
       straight from a register is to put a spare ``BUFx2`` or the two
       ``INVx2`` of a cluster in the path. The change stage reports the
       worst hold at FF and SS through the spares that an edit uses
       (``make eco-change-paths``, commit 030d57b), so such a miss shows
       before the change's sign-off. Hanging the spare flops on the leaf of
       the free registers nearest them was not done. The pair here is the
       worst of the spare flops against gated registers within 10 um.
     - Review timing only: the connection was made in memory on the final
       layout, with no wire extracted on the new pins. s09 does not cover it,
       since no spare is connected.
   * - R29
     - The plan hangs each gate on a net near it so that a gate and the free
       registers near it share the tree down to a net of their own region.
       On the layout the gates' clock pins stand on nets 3 to 6 levels from
       the port (1, 22, 209 and 90 gates on levels 3 to 6), since the gate
       and its own subtree take two or three levels, while the registers'
       leaves are on levels 7 and 8. A free register and a gated one 1.5 um
       apart (``u_back.u_transpose.read_group[1]`` into
       ``u_back.u_transpose.wr_vertex[4]``) part at ``clknet_2_0__f_clk``,
       level 3 and five levels up. At FF the launch is at 174.1 (early) and
       the capture at 201.2 (late). The derates cost 9.5 below the parting,
       the credit is 12.5, and 40.1 of data keeps +11.0 of hold
       with no hold buffer (at SS a cost of 15.5 and +36.1). Setup keeps
       +662.2 at SS.
     - Moderate
     - The plan is to say what the balancing achieves: it lands gated and
       free registers on one mean, and does not lower the parting. Hold is
       met, and the buffer count fell by more than half. Lowering the parting
       would take gates hung from a net one level above the free leaves with
       their subtrees built for it, which was not tried.
     - Review timing (FF, SS); hold of s09; r18 should count the paths by
       parting level as r17 did.
   * - R30
     - The balancing keeps a gate within 2 ps of the target, but stops after
       six rounds: in the clock-tree stage the sixth round still moved 21
       gates, 117 of the 322 were 2 ps or more off and the worst 9.5, on
       placement parasitics. On the final layout at FF, 178 gates miss the
       mean early arrival by 2 ps or more, 58 by 5, and 4 by 10 or more, the
       worst ``u_back.u_transpose.g_buffer[3].g_row[3].g_plane[6]`` by +15.0.
       At SS, against the SS mean, 248 miss by 2 ps or more, 175 by 5 and 63
       by 10. 23 tree nets carry a gate among their other loads.
     - Moderate
     - The specification is to give the tolerance as the result (the worst
       gate at FF and at SS on the final layout), not as the rule that ends a
       round. The balancing could run until no gate moves, and check the
       routed arrivals once more after detailed routing.
     - r18 (the gates off by 5 ps or more at FF and SS on the final layout)
       and review timing.
   * - R31
     - The macros' lead is planned at 20 ps at FF and about 30 ps at SS. On
       the final layout the macro clock pins arrive 16.1 (``u_store_b0_hi``)
       to 25.6 (``u_store_b2_lo``) ahead of the registers' mean early arrival
       at FF, and 17.7 to 33.4 ahead at SS, or 21.1 to 39.0 by the midpoint
       arrivals that the port budgets use. The write paths keep their hold
       without buffers: at FF the worst store data input
       (``u_store.write_data[194]`` into ``u_store_b0_hi`` ``wd_in[66]``,
       56.7 um) parts at level 2, six levels up, pays 11.6 in derates and
       keeps +15.8, the worst store address input +39.1, and the worst
       staging data input (``u_front.u_staging.buffer_data[41]`` into
       ``u_stage_even``) +13.6. At SS they keep +77.0, +132.5 and +68.6 of
       hold and 437 to 556 of setup. The worst store read path
       (``u_store_b3_lo`` ``rd_out[120]`` into ``u_store.pair_data[376]``,
       121.7 um) keeps +391.9 of setup at SS. The
       section Memories of the specification still says that the macro clock
       comes 35 to 43 ps after the registers' mean (s07), which the plan
       reverses.
     - Minor
     - The Memories section is to give the lead as built, from s09. The
       spread of about 16 ps between the pairs at SS needs no change, since
       every write and read path above keeps its margin without a buffer.
     - Review timing (FF, SS); s09 for the lead at every corner.
   * - R32
     - Scan shift through two gates: ``word[17]`` of transpose buffer 1, row
       3, plane 4 shifts into ``word[31]`` of row 0, plane 4, 19.1 um away,
       each behind its own gate. Both gates' test enables reach the
       ``scan_en`` port through the ``scan_en`` buffer tree. The clocks part
       at ``clknet_3_3__f_clk``, level 4 and three levels up, the launch at
       172.9 and the capture at 205.4 at FF, a derate cost of 7.3 and a
       credit of 16.2. With 40.2 of data and no hold buffer the step keeps
       +9.4 at FF and +35.4 at SS. It is the worst of the shift steps that
       start or end behind a gate. In the same session the worst hold of
       the functional mode at FF is +8.0 (``u_back.u_transpose.wr_data[7]``
       into ``u_store.accept_data[7]``), where the change stage read 10.1 in
       its two-corner session and so kept it.
     - Minor
     - The 10 ps that the change stage keeps in hand is to be read in a
       session of one corner, as sign-off times it. ``scan_en`` itself is
       never timed, since each mode holds it by case analysis. Left free in
       the shift constraints, it keeps +172.4 of hold at the gates' test
       enables and +64.0 at the flops' scan enables at FF, so no change is
       needed there.
     - s09 (hold in shift and in the functional mode at FF); review timing.
   * - R33
     - The specification gives 41.6 ps (5% of the grade's period) as the
       offset that registers on port paths may have from the mean arrival,
       and the clock-tree step's comment gives 30 ps as sign-off's figure.
       Sign-off's rule for this kit reads "5% or 30". The 628 registers on
       port paths lie within -9.0 and +7.6 of the mean at FF and within
       -19.8 and +6.2 at SS (``u_store.u_queue`` data registers the
       earliest), so both bars hold today.
     - Minor
     - The specification is to state the bar as sign-off applies it, once,
       and the tree step's comment to refer to it.
     - The port-skew item of the clocks check in s09; review timing.

Review of the congestion fix of release 1.5.1
=============================================

Run r20 and the fix that it led to (commit cc7f60c, the write band of pair
1's channel and the smaller clock buffers) were read against the M6 demand
map, the net tables of ``make congestion-region``, the placed and final DEFs
of s09 and of the new layout (final DEF sha256 d7f89c57..., the layout of
s10), the sign-off timing reports of s09 and of a slack, clock and
electrical check on the new layout, and the per-instance power of every try.
The review's probe scripts are not part of the flow. It did not check the
free-running buffer counts, the scan steps across the macro, the spare
clusters of tries E1 and E2, or the shift mode.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R34
     - The draft of r20 said that release 1.5 added no demand at the hot
       spot, from the 704 and 706 nets across the whole east side. There the
       changes cancel. On the 12 edges that overflow, crossings rose from 117
       to 125 (repair buffers 59 to 74, clock nets 13 to 17), and the rows
       at 7 of 7 in the write band from 35 to 41.
     - Major
     - Corrected in r20: the band was full in release 1.4, and 1.5's stages
       after placement pushed it over.
     - r20 (tables of s08 and s09).
   * - R35
     - The draft said that every clock net on the 12 edges is driven from
       the middle gap. In s09, 7 of the 15 are, 7 are driven from the band
       just north of the macro's top, which the class rule reads as over
       the macro by x alone, and one from the west.
     - Major
     - Corrected in r20, with the rule's reading of "over" stated.
     - r20.
   * - R36
     - ``scripts/congestion_region.tcl`` took the channel on the macro's
       west side and its back edge on the east, right for ``b1_hi`` (R0)
       but not for the mirrored ``b2_lo``, whose comparison then measured
       the middle gap and the pin edge. The gcell grid of 0.57 um is fixed
       in the script, demand is counted from the guides (two of the 12
       edges are not over by that count, since guides carry no pins), and
       the picture takes 7 tracks as full in every row, though strap rows
       hold 5 or 6. The bad cases covered an empty window and a missing
       macro only.
     - Minor
     - The probe now takes the channel on the side of the macro's signal
       pins and the back edge on the other, and a third bad case (an edge
       whose nets the guides do not carry) stops the check. The fixed grid
       and the picture's threshold stay, and r20 states both.
     - ``make congestion-region-bad`` in CI; r20 (``b2_lo`` measured again
       on s09 and s10).
   * - R37
     - The transpose logic displaced from pair 1's band went into the
       middle gap and north of it, but part of the prediction and unpacker
       logic moved into pair 2's channel: from 42 um up it holds 615 cells
       in the new layout against 334 in s09. Over ``b2_lo`` the write band
       rose from 243 to 277 M6 nets, with 2 rows at 7 (none in s09). The
       blockage covers pair 1 alone and assumes an unrotated macro.
     - Minor
     - No edge over ``b2_lo``'s write band is over, so pair 2's channel
       stays open. A blockage in all four channels (try E4) was not kept,
       since the map of s09 gave no reason for it. The band is to be
       watched in every later layout (``make congestion-region
       CONGESTION_BANDS_ONLY=1`` with ``b2_lo``). The band script now
       stops on a macro that is not upright.
     - r20 (``b2_lo`` on s10); s10.
   * - R38
     - The three edges left over all lie in the lowest 10 um, r09's band of
       the bank registers' output bus: two at ``b1_hi``'s west edge and one
       over ``b2_lo``, two of them in strap rows of 6 and 5 tracks. The band
       is a little fuller than in s09 (15 rows at 7 over ``b1_hi`` against
       13, and 17 over ``b2_lo`` against 13).
     - Minor
     - Open. The bus has to cross the macros to the vertex queue (r09), and
       3 edges are within the bar of 9. Detailed routing closes them.
     - s10 (route stage's report); r20.
   * - R39
     - The power case for the smaller clock buffers quoted 1.42 mW, against
       E3, a try whose clock was partly unlucky. On the same placement (T0
       against s09) the clock fell 0.39 mW. The new layout's margins to 1.5's
       bars (0.51 mW, 428 hold buffers, 197 placed cells) each rest on one
       layout and are within the spread between E1 and E4.
     - Minor
     - Corrected in r20, which states the margins as they are. A later
       placement change is to be judged on power, hold buffers and cells
       before it is taken.
     - r20; s10.
   * - R40
     - The builder takes the smaller buffers on trunk nets of fanout 1 too,
       not only on light leaves (a ``BUFx6f`` at level 2 and two ``BUFx8``
       on the worst capture path at SS). The median clock-pin slew at SS rose
       from 28.6 to 32.5 ps, the 99th percentile from 41.9 to 43.1 ps, the
       worst stayed at 77.9 ps, and the spread of latencies fell (SS 49.5 to
       48.1, FF 35.9 to 28.0). Local random variation, which the flat 5%
       derate does not model, weighs more on small drivers, and
       electromigration is not checked.
     - Note
     - None needed at the signed-off corners, where slew, skew and the port
       skew pass. Listed as an unmodelled risk.
     - s10 (clocks and electrical checks).
   * - R41
     - The flow's ECO-stage report put setup at SS at +35.3 ps, 10.3 ps under
       s09's, which the draft did not reconcile with sign-off's +39.7.
     - Note
     - The stage reads both corners in one session. With SS alone the same
       layout reads +38.5 ps on the worst path (``vx_ready`` into
       ``u_store.u_queue.count[1]``). Against s09 the launch and capture
       clocks stand 49.4 ps apart in both, and the 2.5 ps lost come from a
       28.6 ps hold buffer on the data path and the setup time (r20).
     - r20; s10.

Review of the pbd_compact floorplan (run r22)
=============================================

Run r22 and the split-pairs floorplan that it chose
(``flow/config/pbd_compact.txt``, commit b4b5976) were reviewed by a
reviewer who did not draw the floorplan. The review read the route stage's
congestion reports and logs and the place logs of the three builds, the
placed paths at SS, the tables and pictures of ``make congestion-region``
for ``b1_hi`` and ``b2_lo``, and the layout picture, and it ran the
floorplan check on the split-pairs layout. The bars were read on that
layout's final DEF (sha256 3029bd30..., the DEF that both sign-off runs
below read), netlist and SPEF. Timing and clocks come from the first
sign-off timing run of pbd_compact (slack, corners, clocks and electrical,
``build/signoff/pbd_compact.quick``), and power from the per-instance table
of the power check of the full sign-off run that was under way
(``build/signoff/pbd_compact``). Each figure is counted as s10's is: placed
cells without taps and fillers, hold buffers as ``hold*`` instances,
insertion as the registers' mean clock arrival, and power as the instances'
sum with the specified 42 mW of macro power added, which gives s10's 93.50
mW. The review's probe scripts are not part of the flow. It did not check IR
drop, port skew, DRC, the shift mode beyond its worst slacks, or the
detailed route of the write-band try, whose route log a rebuild overwrote
during the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R42
     - The split-pairs layout has 2,195 hold buffers, against a bar of
       2,000 (s10: 1,572). 146 of them feed only scan inputs. The rise is
       spread over the data ends: prediction 861 (s10: 565), fetcher 548
       (386), unpacker 268 (206) and store 307 (244). The clock's spread at
       SS grew from 48.1 to 57.9 ps. r22 judged the layouts at placement and
       global route, and it read neither this bar nor those of R43 to R45,
       although this layout had been built.
     - Serious
     - Find the cause before closure, as r17 did for pbd (``make
       hold-cause`` and ``make hold-tree`` with ``CONFIG=pbd_compact``). r22
       is to give every bar of the chosen layout, or to say which were not
       read.
     - s11 (sign-off of pbd_compact), read by hand; a script is open (R46).
   * - R43
     - The layout has 81,672 placed cells, spares included, against a bar
       of 80,500 (s10: 80,303). Spare cells fell from 1,649 to 1,292 (76
       clusters), yet timing-repair buffers rose from 5,308 to 6,595 and
       hold buffers by 623. Clock-tree cells fell from 1,509 to 1,398.
     - Serious
     - Find the ends that the 1,287 added repair buffers serve, by class as
       r20 did, and close R42 to R45 on one layout, since each fix moves
       the repair.
     - s11, read by hand; a script is open (R46).
   * - R44
     - ``clk`` insertion at SS is 318.9 ps, the registers' mean arrival,
       against a bar of 318 ps (s10: 292.9 ps). The descriptor queue in the
       staging channel arrives last (2,512 registers, mean 330.1 ps,
       latest ``u_front.u_fetcher.g_entry[2].line[34]`` at 351.2 ps). The
       ``clk`` pin is at the south end of the west span (y 87.4 um), beside
       pair 1.
     - Serious
     - Find where the tree's delay to the staging channel is spent before
       anything is changed. The bar is missed by 0.9 ps, so any change to
       the tree or to placement has to be read again.
     - s11 (clocks check); the first timing run of pbd_compact.
   * - R45
     - Workload power is 94.10 mW against a bar of 94.01 mW (s10: 93.50
       mW). Timing-repair buffers draw 3.70 mW (s10: 2.64) and switching
       power is 15.95 mW (s10: 15.09). Routed wire is 871.6 mm against
       s10's 795.7 mm (+9.5%), and wire capacitance at SS is 148.4 pF
       against 128.0 pF. Of that, the store's write-data nets carry 14.5 pF
       (10.1) and its read-data nets 13.2 pF (7.0). Each write-data bit is
       one net from the middle region to the four banks, whose pins now
       stand in four corners. r22 gave the wire only against the south-row
       try (9%), not against pbd.
     - Serious
     - The arrangement fixes the write-data tree to the four corners, so
       a layout change can trim only the repair around it (timing-repair
       buffers draw 1.06 mW more). The buses are to be weighed in the choice of arrangement. A
       write-data register per side would be an RTL change, outside the
       derivative's frozen RTL. r22 is to give the wire and its capacitance
       against pbd.
     - s11 (power check); the full sign-off run under way, whose instance
       table gives this figure.
   * - R46
     - Five of pbd_compact's specified bars are held by no check and are
       read by hand: hold buffers, placed cells, power at 94.01 mW
       (sign-off's goal is 100 mW), ``clk`` insertion and the global-route
       count. The layout of R42 to R45 misses four of them, and no check
       failed.
     - Moderate
     - Add goals to ``signoff/pbd_compact.toml`` for the figures that
       sign-off reports (``placed_cells`` at most 80,500, ``power_mw`` at
       most 94.01, ``clock_arrival_clk_func_SS_ns`` at most 0.318). Add a
       short project check for the hold-buffer counts and the route
       stage's edges (at most 9, none over by more than 1).
     - Open.
   * - R47
     - The global route's margin is 7 edges against a bar of 9. With
       placement unchanged, r20 saw the stages after placement take
       ``b1_hi`` from 8 edges to 12, and the fixes for R42 to R45 change
       those stages. The ECO stage adds 148 hold buffers, but its
       congestion report only repeats the route stage's 7 edges (its log
       says that its own route stored none), so they are counted nowhere.
       The first route's ninth edge (x 224.58, y 88.35 um, 22 nets on 21
       tracks) and the router's tightest area (x 220.0 to 222.3, y 84.4 to
       86.6 um, 109%) lie in the 11.3 um passage between ``b2_lo`` and
       ``b3_lo``, above the region that the tables measure.
     - Moderate
     - No change to the arrangement yet. Count the edges again after every
       change to the clock tree or the repairs, with ``make
       congestion-region CONGESTION_BANDS_ONLY=1`` on ``b2_lo`` and the
       passage measured too. If the count rises, try a blockage in pair 2's
       channel alone, which r22 did not try.
     - s11 (route stage's report); open for the ECO stage.
   * - R48
     - r22 says that all 7 edges lie in ``b2_lo``'s band from 40 um up.
       The edge at x 221.73, y 22.23 um (6 tracks, 7 nets) lies 20.1 um
       above the macro's foot. It carries bank 2's read data (``rd_out[69]``
       to ``[71]`` of ``b2_lo``, ``[70]`` and ``[71]`` of ``b2_hi``), which
       crosses the macro at the height of its read pins (up to 36.6 um) to
       the bank select at x 208 to 221 um, beside prediction nets from pair
       2's channel. The band from 20 to 30 um has 96 nets and 8 rows at 7,
       so ``b2_lo`` has 44 full rows, not the 35 of the band table.
     - Moderate
     - r22 is to give every band over ``b2_lo`` and place the seventh edge
       in it.
     - r22.
   * - R49
     - The choice calls split pairs the only arrangement within the
       global-route bar. The write-band try also ended within it, with 8
       edges each one track over. Its route folder held a detailed-routed
       DEF (82,849 routed nets, written at 15:35), although the table says
       that detailed routing was not run to the end.
     - Moderate
     - Give the choice as the files support it: placed setup at SS (+9.6
       against -9.6 ps) and less wire (1,012,334 against 1,032,470 um at
       placement). Give the write-band try's detailed route, or say that it
       was not read.
     - r22.
   * - R50
     - The specification's section on the derivative says that the bank
       registers, the transpose, the queue and the prediction share the
       middle region, and that no other bank's write data crosses a store
       macro. As placed, the bank registers stand in the lowest 40 um of the
       middle region (y 6 to 40 um) for all four banks, not beside the
       pairs. The prediction spreads from x 19 to 271 um (median 194.5), 353
       of its cells in pair 2's channel. The write-data nets, shared by all
       banks, cross ``b2_lo`` (62 of the nets across its back edge have a
       pin on ``b3_hi``) and ``b1_hi`` (46 with a pin on ``b0_lo``).
     - Minor
     - The specification is to describe the placement as built. Timing
       needs no change.
     - The specification (The derivative pbd_compact); r22.
   * - R51
     - Figures of r22 that the files contradict. The south-row worst path
       has seven full adders, not eight. The 12.86 and 15.99 fF nets of the
       split-pairs path follow its eighth and ninth cells, not its fifth.
       The class table leaves out 10 hold-buffer nets (``b1_hi``, split
       pairs) and 2 vertex-data nets in each south-row column, so its totals
       do not add up. The lowest write pin is 39.2 um above the macro's
       foot, at 41.4 um in the die's coordinates. The spare coverage is
       promised "below" but not given. The tables' headings name the
       south-row positions (x 104.88 and 96.33 um, x 170.43 and 178.98 um)
       for both layouts, although the split-pairs columns are measured at
       their own macro.
     - Minor
     - Correct r22. The coverage on this layout is 29.4 um (``input11651``
       in the north-east corner, s10: 30.2 um), within 31 um. The headings
       are to name each layout's own x.
     - r22; ``make congestion-region``.

Found sound on the split-pairs layout, in the first timing run: setup at SS
+41.7 ps (``vx_ready`` into ``u_store.u_queue.count[2]``, bar +24.9, s10
+39.7); hold +8.6 ps at FF and +20.3 ps at SS; the north pairs' read data
into the bank registers +316.8 ps (``u_store_b0_lo`` ``rd_out[127]`` into
``u_store.pair_data[127]``, s10's worst +412.2); the tag compare +117.4 ps;
the bank address from the tag array in the north-west to the farthest pair,
``b2_lo``, +147.9 ps (s10's farthest +171.2), so the spare edge E6 is not
needed; the L2 return +107.2 ps (s10 +140.1); the vertex outputs +138.7 ps.
The floorplan check passes every item on this layout: pins on their edges
and spans, keep-outs, 22 M7 bands with 1,452 of 4,303 tracks (33.7%) and no
supply shape in them, and 35 core chains of 653 to 654 flops.

Status after sign-off run s11 (commit b8eb9c0, the layout at density 0.72
with the ECO round's slew limit): R42 is settled by run r22's third attempt
(1,951 hold buffers); R45 likewise (93.65 mW). R43 and R44 stay open after
the three attempts of r22: 80,622 placed cells and 328.0 ps of insertion at
SS, 122 cells and 10.0 ps over their bars (``README.md``, open items). R46
stays open: ``tb/pending`` takes only rows that name a sign-off check, and a
goal for these figures would turn the configuration's verdict to open, so
the bars are read from each run's figures and written in the README. R47:
s11's route and ECO stages end with 4 edges one track over, and the ECO
round now rerouted 378 nets and wrote a report of its own with the same 4
edges. R48, R49 and R51 are corrected in r22, and R50 in the
specification's section on the derivative.
