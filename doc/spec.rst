=======================================================
Parameter-buffer decompressor and vertex fetch (pbd)
=======================================================

The design
==========

pbd decodes compressed vertex blocks from the parameter buffer into a store of
decoded vertices, and returns single vertices to rasterizer setup on request.
The tiler sends decode commands (block address and store slot) and fetch
requests (block address and vertex index). Compressed data comes from L2 over
a 256-bit request and return link, and a 32-bit AHB-Lite port on the fabric
clock holds control, status and counters. The GPU has four copies of the
block, one per shader cluster.

The block is implemented flat in ASAP7 as one level named ``pbd``, with ten
SRAM macros. The frozen RTL (commit 609040e) synthesizes to 73,699 standard
cells, of which 23,069 are registers. The ports and registers are specified in the
interface document, and the testbench, the checks and their results in the
verification document.

.. list-table:: Targets
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - Core clock ``clk``
     - 0.943 ns (1.06 GHz) at SS, 0.63 V, 100 C. Setup uncertainty 28 ps,
       hold 8 ps. Hold is also closed at FF. The 1.20 GHz speed grade
       (release 1.2) is signed off at 0.833 ns with the same uncertainties,
       derates, corners and port budgets; the committed constraints are the
       grade's, and its sign-off covers 0.943 ns (``doc/integration.rst``,
       section Speed grade).
   * - Fabric clock ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``. Setup uncertainty 60 ps,
       hold 8 ps.
   * - Scan shift
     - 10 ns on both clocks.
   * - Decode rate
     - ``LANES``/8 vertices per cycle at every accepted ``LANES`` (6 to 10),
       so at least 1.0 at the built 8 lanes on blocks of 32 lines or fewer
       (workload figure ``decode_vertices_per_cycle``). Met at 8 lanes only;
       6, 7, 9 and 10 lanes miss it (section Decode rate and LANES).
   * - Fetch rate
     - At least 1.0 vertex per cycle (workload figure
       ``fetch_vertices_per_cycle``).
   * - Fetch hit latency
     - At most 6 core cycles (figure ``hit_latency_cycles``, every run).
   * - Outline
     - 3:2 rectangle at 46% starting utilization, fixed at RTL freeze.
   * - Routing
     - Signals on M1 to M7, a third of the M7 tracks reserved for the chip.
       M8 and M9 carry power only.
   * - Static IR drop
     - 3% per rail, with 4 mW per 256x128 macro and 5 mW per 64x256 macro.
   * - Vt mix
     - SLVT at most 25% of the cells. LVT is unrestricted.
   * - Macros
     - No instance of the withdrawn ``fakeram7_256x256`` in any netlist.

Compressed block format
=======================

Memory is addressed in 256-bit lines (32 bytes) by a 27-bit line address. A
block starts on a line, and line *i* of the block at address *A* lies at
*A* + *i* modulo 2\ :sup:`27`. Bit *n* of a line is bit *n* of
``l2_rsp_data``. Block bit *b* lies in line floor(*b* / 256) at bit
*b* mod 256.

A block holds 32 vertices of eight 32-bit planes. Its header is bits 127:0 of
line 0.

.. list-table:: Block header
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - 7:0
     - Plane enable mask. Bit *p* enables plane *p*.
   * - 8+6\ *p*\ +5 : 8+6\ *p*
     - Residual length of plane *p* in bits, *p* = 0 to 7 (bits 55:8).
   * - 56+8\ *p*\ +7 : 56+8\ *p*
     - Exponent byte *E* of plane *p* (bits 119:56).
   * - 127:120
     - Reserved and ignored.

A length above 32 is taken as 32. A block whose header has an enabled plane
with a length above 32 is counted once in the header error counter and is
decoded with the clamped lengths. A disabled plane's length is not checked.
A plane is active when it is enabled and its clamped length is not 0. An
inactive plane takes no bits in the stream and decodes to +0.0
(``0x00000000``) at all 32 vertices.

The residual stream starts at bit 128 of line 0 and continues at bit 0 of
line 1, and each residual is packed lowest bit first. The stream holds four
groups of eight vertices (group *g* holds vertices 8\ *g* to 8\ *g* + 7). Each
group holds the active planes in ascending order, and each plane holds the
group's eight residuals in vertex order. With *S* the sum of the clamped
lengths of the active planes and *B*\ (*p*) the sum over active planes below
*p*, the residual of active plane *p* at vertex *v* = 8\ *g* + *j* starts at
block bit

   *o*\ (*p*, *v*) = 128 + 8 *S g* + 8 *B*\ (*p*) + *j* len(*p*)

and takes len(*p*) bits. A residual is a two's-complement number of len(*p*)
bits, sign-extended to 32 bits.

The extent of a block is 128 + 32 *S* bits, and it occupies
ceil(extent / 256) lines, from 1 to 33. Lines 1 and up are its data lines.
Bits after the stream in the last line are padding and are ignored, and no
line past the last is read. The largest block (eight planes of 32 bits) has
8,320 bits in 33 lines. A block fits in 32 lines when *S* is 252 or less.

Prediction and FP32 normalization
=================================

Each residual is the difference from the previous vertex of the same plane.
The value of plane *p* at vertex *v* is

   value(*p*, *v*) = value(*p*, *v* - 1) + r(*p*, *v*) modulo 2\ :sup:`32`,
   with value(*p*, -1) = 0,

so each plane's running base restarts at 0 with a new block.

The value *V* is a signed 32-bit integer, and the plane's result is
*V* x 2\ :sup:`E-127`, rounded to nearest even in FP32, with the one
subnormal result (2\ :sup:`-127`, *X* = 0) given as zero with its sign. The
steps below give the result bit for bit.

1. If *V* = 0 the result is +0.0 (``0x00000000``). This includes a zero sum
   of nonzero residuals.
2. The sign *s* is 1 when *V* < 0. *M* = \|\ *V*\ \| is taken as a 33-bit
   number, so *V* = -2\ :sup:`31` gives *M* = 2\ :sup:`31`. *k* =
   floor(log2 *M*) is 0 to 31.
3. For *k* up to 23 the significand is *M* x 2\ :sup:`23-k`. For *k* above
   23 the low *k* - 23 bits of *M* are dropped and the rest is rounded to
   nearest, ties to even. A carry out of rounding makes the significand
   2\ :sup:`23` and adds 1 to *k*.
4. The biased exponent is *X* = *k* + *E*. If *X* is 255 or more the result
   is infinity with the sign (``0x7F800000`` or ``0xFF800000``). If *X* is 0
   (only *k* = 0 with *E* = 0, the value 2\ :sup:`-127`) the result is zero
   with the sign (``0x00000000`` or ``0x80000000``). Subnormals are not
   produced.
5. Otherwise the result is {*s*, *X*\ [7:0], significand[22:0]}.

A decoded vertex is 256 bits, with plane *p* at bits 32\ *p* + 31 : 32\ *p*.

Decode rate and LANES
=====================

The parameter ``LANES`` is the number of residuals decoded per cycle. It is
legal from 6 to 10 and set at 8, and it sets the width of the unpacker,
the prediction stage and the transpose writes. One cycle of the unpacker
output (a beat) carries up to ``LANES`` residuals of one group. A beat never
spans two groups or two blocks. Where ``LANES`` is not 8 a beat can hold the
end of one plane and the start of the next, so each lane carries its plane
and vertex tags.

A group with *P* active planes takes ceil(8\ *P* / ``LANES``) beats, and one
empty beat when *P* = 0. Three limits then set the steady decode rate. The
store write port and the transpose read take one vertex a cycle, the
unpacker gives eight vertices per group of beats, and L2 returns one line a
cycle, so a block of *n* lines takes *n* cycles. In vertices per cycle the
rate is

   32 / max(32, 4 beats, *n*), with beats = max(1, ceil(8\ *P* / ``LANES``)).

With all eight planes active and ``LANES`` dividing 64 this is
min(``LANES``/8, 32/*n*). At 8 lanes the rate is 1.0 for any block of 32
lines or fewer and 32/33 (0.970) for the 33-line block. Where
``LANES`` does not divide 64 the last beat of each group is partly empty, and
the unpacker gives 8 / ceil(64 / ``LANES``) of a vertex per cycle.

.. list-table:: Decode rate with eight active planes and at most 32 lines
   :header-rows: 1
   :widths: 12 18 18 18 34

   * - LANES
     - Beats per group
     - Vertices per cycle
     - Required (``LANES``/8)
     - Result
   * - 6
     - 11
     - 0.727
     - 0.750
     - Miss: partly empty last beat of each group
   * - 7
     - 10
     - 0.800
     - 0.875
     - Miss: partly empty last beat of each group
   * - 8
     - 8
     - 1.000
     - 1.000
     - Met
   * - 9
     - 8
     - 1.000
     - 1.125
     - Miss: store write port
   * - 10
     - 7
     - 1.000
     - 1.250
     - Miss: store write port

Only the built value, 8 lanes, meets the required ``LANES``/8. The other
accepted values miss it, and the design does not mend either cause:

- At 6 and 7 lanes a beat never spans two groups or two blocks, so the last
  beat of each group is partly empty. All eight planes make 64 residuals a
  group and 256 a block, and the rate needs every lane filled in every
  beat, across group and block ends (42.7 cycles a block at 6 lanes, 36.6 at
  7). Beats that spanned groups alone would give 43 and 37 cycles a block,
  0.744 and 0.865, still short. Lanes of two blocks in one beat would need
  a second window source at the block start, a block-start clear and
  exponents per plane in prediction, and two transpose buffers written in
  one beat.
- At 9 and 10 lanes the store write port writes one 256-bit vertex a cycle
  into the bank of the block's slot, a macro pair 256 bits wide, and the
  transpose reads one vertex a cycle, so decode stays at 1.0. The L2
  stream, one line a cycle, also caps a block of *n* lines at 32/*n*, below
  1.125 for blocks of 29 lines or more and below 1.250 for 26 lines or more.

Values above 8 add no throughput, and ``LANES`` is not raised to reach a cell
count. The rates hold while fetches use banks other than the one being
written, since a fetch takes its bank ahead of the decode write, and while
the tiler keeps the descriptor queue filled. The descriptor queue covers an
L2 latency of up to about 80 cycles. The workload run measures the decode
rate at 8 lanes on blocks of at most 32 lines with an L2 latency of 80
cycles, and the fetch rate with ``vx_ready`` held high and a fetch offered
every cycle. ``make bench-lanes`` runs it at 6, 7, 9 and 10 lanes, reads
the table's rates, and fails on each value below ``LANES``/8.

Units and pipeline
==================

All logic except the register block runs on ``clk``. Inside the decode path
only the store write port pushes back. It holds the transpose, and the
transpose holds the unpacker through its buffer credits. Prediction has no
stall.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 56 26

   * - Unit (instance)
     - Function
     - Queues and depths
   * - Fetcher (``u_front/u_fetcher``)
     - Accepts decode commands and requests the block's line 0 at once.
       Line 0 is read once. Its header goes to the parser and its bits
       255:128 (the first residuals) stay in the descriptor entry. After the
       header returns, lines 1 and up are requested in block order into
       staging, one request a cycle, only against free staging lines. A
       descriptor entry is freed once all its data lines are requested and
       the unpacker has taken its fields at the block's first beat. L2
       returns lines in request order, so each line-0 request records its
       position in the request stream, and a count of returns steers each
       line to the parser or to staging.
     - Descriptor queue, 8 entries. Up to 136 reads outstanding (8 line-0
       reads and 128 data lines).
   * - Header parser (``u_front/u_parser``)
     - Clamps the lengths, forms the active mask and the line count from a
       multi-operand sum of the eight lengths (a compressor tree), and flags
       header errors. One cycle.
     - None.
   * - Staging (``u_front/u_staging``)
     - Two 64x256 macros, even lines in ``u_stage_even`` and odd lines in
       ``u_stage_odd``, as one circular buffer of 128 lines. The L2 return
       writes one macro while the unpacker reads the other, and a one-line
       write buffer takes a return whose macro is being read. The L2 return
       is not held off, since lines are requested only against free space.
     - 128 lines, one-line write buffer.
   * - Unpacker (``u_front/u_unpacker``)
     - Slides a 512-bit window over the stream, refilled a line at a time
       through a one-line read-ahead register, and extracts ``LANES``
       sign-extended residuals a beat at per-lane bit offsets. The coarse
       (word) and fine (bit) shifts are separate stages. At a block start
       the entry's 128 bits of line 0 and line 1 load in one cycle, so the
       jump over the previous block's padding costs no cycle.
     - Window 512 bits, read-ahead 256 bits. Transpose credits, 4.
   * - Prediction reversal (``u_back/u_predict``)
     - Per-lane prefix sums of the lanes of the same plane (compressor trees
       and one carry-propagate adder a lane), eight per-plane running bases,
       and FP32 normalization in three stages per lane (``pbd_normalize``).
       Fixed latency of 7 cycles, no stall.
     - None.
   * - Transpose (``u_back/u_transpose``)
     - Four buffers of 8 vertices x 8 planes x 32 bits in flops (8,192
       flops), one for each group of a block, written by the lane tags, each
       32-bit word clock-gated. Reads one 256-bit vertex a cycle in order with
       inactive planes forced to +0.0, and returns a credit to the unpacker
       when the store has accepted a buffer's eight vertices.
     - 4 buffers of 8 vertices.
   * - Decoded-block store (``u_store``)
     - 32 slots of 32 vertices in four banks, a fully associative tag array
       of 32 entries (27-bit address, valid, ready), write arbitration and
       the claim and ready rules below.
     - Write-data register per bank pair.
   * - Fetch path (``u_store``)
     - Request register, tag compare, bank read, bank and side select, vertex output
       queue and the vertex port.
     - Vertex output register and five queue entries, six in all.
   * - Register block (``u_regs`` on ``hclk``, ``u_ctrl`` on ``clk``)
     - AHB-Lite slave, control, status and counters, and the crossings
       between the clocks.
     - One transfer in flight per handshake.

Prediction
----------

Each plane has a separate 32-bit running base, updated as
base[*p*] += the total of this beat's lanes of plane *p*. This is the only
one-cycle loop in the block, and it has no plane select in it. A lane's
value is the base of its plane before the beat plus the prefix sum of the
beat's lanes of the same plane up to and including that lane. The lane
picks its plane's base through a registered one-hot select in the next
stage, so the fan-out to the lane adders is outside the loop.

The block-start clear is applied after the add. At the first beat of a
block the base loads the beat's plane total in place of base plus total,
and the lane selects are empty, so every lane adds zero. The start is held
in one register copy per byte of each base (32 copies), so that no select
net in the loop drives more than eight bits.

.. list-table:: Prediction stages
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Registered at its end
   * - 1
     - Residuals, and the plane compares of each lane against the others
       (the operand masks and the last lane of each plane).
   * - 2
     - Sum and carry of each lane's carry-save compressor tree.
   * - 3
     - Lane prefix sums, each from one carry-propagate adder, and the eight
       plane totals.
   * - 4
     - Lane values (lane base plus prefix sum). The running bases update at
       the same edge.
   * - 5
     - Magnitude, and beside it the leading-zero count, with the sign and
       the plane exponent.
   * - 6
     - Normalized magnitude shifted left by the count, kept as 24 bits with
       guard and sticky, and the biased exponent and the exponent one above.
   * - 7
     - FP32 result after rounding to nearest even, with infinity, signed
       zero and +0.0 applied.

The latency from the lane stream to the FP32 lanes is therefore 7 cycles,
and all tags travel alongside. The leading-zero count of stage 5 does not
wait for the magnitude. It is taken from the differences of neighbouring
bits of the value, which gives the count of the ones' complement. For a
negative value whose magnitude is a power of two that count is one too
large, so the single set bit is shifted out. Stage 7 detects the empty
significand and takes the exponent one above.

The base, lane and normalize adders are Sklansky parallel-prefix adders
whose nodes are kept through synthesis, because synthesis otherwise rebuilds
a written-out carry network as a ripple chain wherever the cycle seems to
have room. The leading-zero count is a tree with its nodes kept for the
same reason.

The lane prefix sums and the header length sum are carry-save compressor
trees with one carry-propagate adder at the end, the form surveyed in
*Accelerating Population Count with a Hardware Co-Processor for MicroBlaze*,
section 3.2 (Hardware Implementations of Population Count).

Transpose buffers
-----------------

The unpacker takes a credit at the first beat of each group, and the
transpose returns it when the store has accepted that group's eighth
vertex. A credit comes back about 29 cycles after it is taken. Of these, 24
run from the group's first beat to its release, one counts the release, and
four more pass through the unpacker before the credit can be used. At one
vertex a cycle a group takes 8 cycles, so *N* buffers keep that rate only
while 8\ *N* cycles cover the loop. Four buffers cover 32 cycles, 3 more
than the loop. Two buffers, as first built, cover 16. With them decode
measured 0.70 vertex per cycle with the credit counted at once, and 0.60
with the cycles through the unpacker, when the loop was about 27 cycles.
Group *g* of a block goes to buffer *g*, and every block sends its four
groups in order, including groups without an active plane, so the buffers
fill and drain in turn.

Store and fetch rules
---------------------

Slot *s* lies in bank *s* mod 4 at word {*s*\ [4:2], vertex} (8 bits, 256
words). Bank *b* is the pair ``u_store_b``\ *b*\ ``_lo`` (vertex bits 127:0)
and ``u_store_b``\ *b*\ ``_hi`` (bits 255:128), which share address, chip
enable and write enable and are read and written together.

A vertex accepted from the transpose at edge W0 is in the pair's write-data
register at W1 and reaches the macros at W2 at the earliest. The rules that
follow keep a fetch from returning the wrong block.

* Claim. When vertex 0 of a block is accepted (W0), its slot's tag entry is
  written with the address, valid and not ready, and every other entry with
  the same address is cleared. A fetch compared before the claim reads its
  bank before the block's first write, which comes two edges later at the
  earliest.
* Ready. Ready is set at the edge where vertex 31 enters the macros, not
  when it is issued. It is set only if the entry is still the one this block
  claimed, that is, no later block has claimed the slot, no later claim of
  the same address has cleared it and no flush has cleared it. The
  decode-done output pulses at that edge for each block, ready or not, in
  command order.
* Bank conflict. A fetch and a decode write that want one bank at one edge
  go in favour of the fetch. The write waits in the write-data register and
  the write stream stalls back to the transpose.
* Flush. A flush clears all valid bits at one edge. A block claimed at or
  before that edge ends invalid, and a block claimed after it ends ready as
  usual.

A fetch hits when an entry is valid, ready and holds the fetch address. The
claim rule leaves at most one such entry. A miss returns ``vx_miss`` with
zero data through the same pipeline, so the fetch pipeline does not wait on
the tags. The output queue entry is reserved when the fetch is accepted,
before the compare, and ``tl_fet_ready`` is high only while fewer than six
fetches are outstanding. Nothing stalls between the compare and the bank
read.

The vertex output queue holds six vertices, the vertex output register and
five entries behind it. Six places is the least that sustains one fetch a
cycle, because a fetch holds its place from E0 to E5 and the admission
decision is registered one edge ahead. A deeper queue would let a backlog
left by back-pressure persist at full rate.

Hit latency
-----------

Latency is counted in ``clk`` edges from the edge that accepts the fetch to
the edge that transfers its vertex. The measurement rule is given in the
interface document.

.. list-table:: Fetch pipeline
   :header-rows: 1
   :widths: 10 55 35

   * - Edge
     - Register boundary
     - Location
   * - E0
     - Fetch accepted into the request register
     - West edge
   * - E1
     - Hit and encoded slot from the tag compare
     - Beside the tag array
   * - E2
     - Bank address and chip enable sampled by the macro pair
     - Pair pins
   * - E3
     - 256-bit read data in the bank output register of its side: west for
       banks 0 and 1, east for banks 2 and 3
     - Channel of the inner pair
   * - E4
     - Side select into the vertex output register (``vx_valid`` high)
     - Gap between pairs 1 and 2
   * - E5
     - Transfer on the vertex port when ``vx_ready`` is high
     - South edge

A hit takes five edges, and six when a vertex left by earlier back-pressure
is still in the queue ahead, within the limit of 6. A spare stage (an
address register beside each pair) was kept in the plan for the case where
the path from the tag compare to the farthest pair does not close. It is not
built. Taking it would add an edge to both figures, which puts the case
after back-pressure at 7, and would move the claim to three edges before the
first write, so it is an architecture change that needs a new review.

Memories
========

.. list-table:: Macros
   :header-rows: 1
   :widths: 34 20 16 10 20

   * - Instance
     - Macro
     - Size (um)
     - Orient.
     - Use
   * - ``u_store/u_store_b{0..3}_lo/u_macro``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - MY
     - Bank *b*, vertex bits 127:0
   * - ``u_store/u_store_b{0..3}_hi/u_macro``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - R0
     - Bank *b*, vertex bits 255:128
   * - ``u_front/u_staging/u_stage_even/u_macro``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - MY
     - Staging, even lines
   * - ``u_front/u_staging/u_stage_odd/u_macro``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - R0
     - Staging, odd lines

The architecture's store used four ``fakeram7_256x256`` (33.25 x 84.0 um),
one per bank. The current memory release withdraws that shape, and the
technology set-up removes its views from the run-time copy of the kit, so any
instance of it fails. Each bank is now a pair of ``fakeram_256x128`` of the
same depth. The low macro holds vertex bits 127:0 and the high macro bits
255:128, and both take one address, chip enable and write enable. The slot
mapping and the word of each vertex are unchanged, so the pair behaves as
the withdrawn macro did and the fetch pipeline keeps its stages. The eight
macros take 11,236 um\ :sup:`2` against 11,172 um\ :sup:`2` for the four
withdrawn ones. The cost is distance, since a vertex now comes from two
macros. The pair is therefore placed as one unit with both pin edges facing
a shared channel.

Every macro, clock gate and synchronizer sits behind a wrapper
(``pbd_store_ram``, ``pbd_stage_ram``, ``pbd_clock_gate``, ``pbd_sync``,
``pbd_reset_sync``). The macros have one port. On an edge with ``ce_in`` high
a macro writes the word when ``we_in`` is high (a plain write) and presents
the old word on ``rd_out``, which holds while ``ce_in`` is low. The design
uses ``rd_out`` only in the cycle after a read and does not read and write
one word in the same cycle. The project supplies simulation models
of both shapes with this behaviour.

Each wrapper gates its macro's clock with ``ce_in``, so a macro sees a clock
edge only in a cycle in which it is enabled. Its ``ce_in`` pin stays
connected. Since a macro holds ``rd_out`` while ``ce_in`` is low, an edge
that the gate removes would have changed nothing, and the block behaves at
its ports exactly as with a free macro clock. The macro Liberty charges
1.345 pJ of clock-pin energy at every edge, enabled or not, which was 32 mW
of the workload's power before the gates (run r14).

In release 1.3 the gate's delay put each macro's clock edge 35 to 43 ps
after the registers' mean at SS (sign-off run s07), and the hold repair
buffered the write paths into the macros against their 50 ps hold time.
From release 1.5 the clock-tree step hangs each macro's gate so that the
macro's clock comes about 20 ps ahead of the registers' mean at FF (Clock
tree). On the layout of s09 the lead is 16.1 to 25.6 ps at FF and 17.7 to
33.4 ps at SS, three hold buffers feed macro inputs (325 in release 1.4), and the
store's read path from ``b3_lo`` keeps 391.9 ps of setup at SS.

The macro Liberty is typical only and the same at all corners. It gives a
clock-to-output time of 218 ps on ``rd_out`` and a setup and hold time of
50 ps on all inputs, so timing that rests on these figures is an estimate.

Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 10 10 14 14 20 20

   * - Clock
     - Port
     - Edge
     - ``func``
     - ``shift``
     - Uncertainty, setup / hold
     - Serves
   * - Core
     - ``clk``
     - West
     - 0.833 ns (grade), 0.943 ns (specification)
     - 10 ns
     - 28 / 8 ps (60 / 8 ps in shift)
     - All logic but the register block
   * - Fabric
     - ``hclk``
     - East
     - 2.5 ns
     - 10 ns
     - 60 / 8 ps
     - ``u_regs`` and the fabric side of the crossings

The modes are ``func``, with ``scan_en`` held at 0 by case analysis, and
``shift``, with ``scan_en`` held at 1. Setup is signed off at SS (0.63 V,
100 C) and hold at SS and FF, with extracted parasitics and 5% OCV.

The two clocks are asynchronous. Control crosses to the core through a
request and acknowledge handshake with held data. Status and counters cross
back the same way, sent continually, and the core's ports-open state, shown
as STATUS.CORE_RESET, reaches the fabric side through a two-flop
synchronizer. Every path between the clocks ends at a synchronizer or at
held handshake data, and is bounded by a maximum delay of one core period
(0.833 ns in the grade's constraints, 0.943 ns at the specification's clock), which also bounds ``rst_n`` to its synchronizer. Each handshake recovers from a reset of either side alone. The
sender starts a transfer only while its request and the synchronized
acknowledge agree, and a receiver leaving reset takes a request that is
already pending.

Clock gates are ``pbd_clock_gate`` instances (``ICGx1``) with their test
enable on ``scan_en``. They gate wide registers that load in parts or
seldom, and registers that are read only with a valid beat, which then load
only with one. No gate adds a cycle or changes what is seen at the ports.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 36 34 30

   * - Registers
     - Enable
     - Gates
   * - Each SRAM macro (``pbd_store_ram``, ``pbd_stage_ram``)
     - The macro's ``ce_in``
     - 10
   * - Each 32-bit word of the transpose buffers, and the transpose output
       register
     - The word is written, the output register loads
     - 257
   * - Each descriptor entry's command, header and parsed fields
     - The entry's part is loaded
     - 24
   * - Header parser stage, staging write buffer, and the beat planner's
       table, staged beat and planned beat
     - The register loads
     - 5
   * - Unpacker block fields
     - First beat of a block
     - 1
   * - Unpacker window lines: low half, high half, next and read-ahead
     - The line is loaded (window start, pop or fill)
     - 4
   * - Unpacker selected chunks and lane residuals
     - The beat in the stage before is valid
     - 2
   * - Prediction tags of stages 1 to 7, lane residuals of stage 1, lane
       sums of stage 3 and lane values of stage 4
     - The beat entering the stage is valid
     - 9
   * - Store tag addresses
     - A claim
     - 1
   * - Store accept and write data registers
     - A vertex enters the register
     - 2
   * - Store bank output registers, one per side
     - A hit in that side's banks
     - 2
   * - Vertex queue entries
     - The entry is written
     - 5

The prediction's plane totals stay on the free clock, because the running
bases add them at every edge and an invalid beat's totals are zero. Run r14
gives what each gate saves in the workload.

Clock tree
----------

Each clock has one buffered tree from its port, with ``BUFx24`` at the
root and ``BUFx4f`` to ``BUFx16f`` below it, sized by load, trunks on M5
and above, and at most 64 pins on a leaf. The sizes below ``BUFx12`` came
in with release 1.5.1: before, the light nets of the free-running tree
took ``BUFx12`` cells at the full clock rate (run r20). The tree of ``clk`` is built for a
skew of 25 ps. Sign-off holds the registers on port paths within 41.6 ps
(5% of the grade's period) of the mean arrival at every corner.

A clock gate stays where placement puts it, amid its registers. The clock
tree step sizes every gate to ``ICGx4``, since the gate drives the root
buffer of its own subtree, and the tree builder gives each gate with more
than one leaf's worth of registers a subtree of its own. The builder then
hangs the gate where its own estimate of the subtree's delay says, which in
release 1.4 was five levels below the port, with three levels of the gate's
own subtree below it. Its gated registers arrived 5.8 ps before the free
ones within 30 um at FF, and up to 30.7 ps in the north middle (run r17).

The tree is therefore balanced again after it is built
(``flow/clock_balance.tcl``). The target is the mean early arrival at FF of
the registers of ``clk``, gated and free, spare flops left out. Each gate is
moved to the tree net whose arrival, taken at that net's load nearest the
gate plus 0.1 ps a micron of stub, lands the mean of the gate's registers on
the target. Only nets with a load within 30 um of the gate are candidates, so
that a gate hangs from the tree of its own region. The gate and its own
subtree take two or three levels, so its clock pin stands three to six
levels below the port while the free registers' leaves are seven and eight
below it, and a gated register and a free one beside it still part three to
five levels up (review R29). The moves are made in rounds, the gates that miss most
first, at most one gate onto a net in a round, and only onto nets with fewer
than 48 loads, since each new load slows a net's other loads a little. A
gate within 2 ps of the target stays, and the rounds end after six. The
timer's arrivals replace the builder's estimate of the gated subtrees'
delay. On the final layout of s09, against the mean at FF, 178 of the 322
gates land 2 ps or more off, 58 of them 5 ps or more and 4 of them 10 ps or
more, the worst 15.0 ps (review R30).

A macro's gate stands at the macro's clock pin and drives it alone. It is
balanced like the other gates, against a target 20 ps ahead of the mean at
FF (about 30 ps at SS), and from nets within 60 um. The lead takes part of
the macro inputs' 50 ps hold time off their write paths, whose setup has
over 300 ps to spare, and gives it to the read paths behind the 218 ps
clock-to-output.

The spare flops are sinks of the free tree, like the registers near them,
so that a flop taken into a change is clocked as they are. They are left out
of the target's mean and of the scan chains.

Hold is repaired after the tree on the placement's wires to a margin of
10 ps, after global routing to 3 ps, and after detailed routing to 10 ps,
in shift and then in functional mode. Only ends under the margin are
repaired. Paths from the input ports keep 15 ps. The last margin is kept for
a top's flat timing, which can read hold inside the block a few ps worse
than the block alone.

Resets
======

Both resets act synchronously, and the two domains can be reset alone or
together. The port-level behaviour of each reset is specified in the
interface document.

``rst_n`` is asynchronous to ``clk``. In ``pbd_reset_sync`` it passes a
two-flop synchronizer and then two more flops, a port stage and a core
stage, none of them with a reset. The port stage closes the ready outputs
of the tiler, L2 and vertex ports. The core stage, one edge later, is the
synchronous reset of all core logic, including the valid outputs. The ready
outputs are therefore already low at the first edge at which the logic
behind them is reset, so no port accepts a transfer at an edge at which its
logic is reset. A transfer taken just before is dropped with the rest of
the work in flight. The edges at which the outputs fall are given in the
interface document. ``rst_n`` is held low for at least eight ``clk``
cycles, so that the ports have closed and the logic has been reset before
the release.

A core reset clears the tags, all queues and pipelines, the counters and the
core's copy of the control registers. The L2 serves four blocks and is not
reset with this one, so an outstanding read would return into a reset block
and shift all later returns. ``rst_n`` is therefore asserted only while
STATUS.L2_IDLE reads 1. Software sets CTRL.STOP, and L2_IDLE rises once the
core has applied STOP, ``tl_dec_ready`` is low, and the descriptor queue,
the pending L2 request and the outstanding reads are all empty. A core reset
with L2 reads outstanding is outside this specification. The fabric side
sends all control registers again for as long as the core reports its ports
closed, so even a short core reset is followed by a resend. The tiler and L2
return ports stay closed until that transfer has arrived, so a STOP set
before the reset is in force before any command is accepted.

``hresetn`` is released synchronously to ``hclk``, as AHB requires. It is
timed as an ``hclk`` input and applied directly to the fabric flops without
a synchronizer, so the register block leaves reset on the same edge as the
AHB master and takes a transfer in the first cycle. A fabric reset alone
returns the registers to their defaults and clears the fabric copies of
status and counters. The core keeps running with the control it holds until
the fabric side sends the defaults after the release, so both sides agree.

Floorplan
=========

Data flows from north to south. L2 data enters on the north edge into the
staging macros, passes through the unpacker, prediction and transpose in the
middle band, and is written into the store macros along the south edge,
where the vertex port leaves. The tiler enters on the west edge and the AHB
port on the east edge.

Size
----

.. list-table:: Outline derivation
   :header-rows: 1
   :widths: 36 64

   * - Quantity
     - Value
   * - Store macros
     - 8 x 16.72 x 84.0 = 11,236 um\ :sup:`2`
   * - Staging macros
     - 2 x 33.25 x 46.8 = 3,112 um\ :sup:`2`
   * - Standard cells
     - 12,261 um\ :sup:`2` (72,625 cells, 23,582 of them registers) at
       the synthesis of commit 7cb200b
   * - Core area at 46%
     - (12,261 + 14,348) / 0.46 = 57,846 um\ :sup:`2`, about
       294.6 x 196.4 um at 3:2
   * - Core on the grid
     - The height is a whole number of 2.16 um steps (the least common
       multiple of the 0.27 um row and the 0.048 um M4 pitch), so a macro
       flush with the north edge keeps its M4 pins on tracks. The width is
       1.5 times the height, which lands on the 0.054 um site grid. The step
       count nearest to 46% is 91, giving 294.84 x 196.56 um (45.9%).
   * - Die
     - A margin of 2.16 um at the top and bottom and of 3.24 um at the
       sides for the pins, so the die is 3:2 as well, giving
       301.32 x 200.88 um.

The floorplan computes the outline from the cell and macro area of the
synthesized netlist at each run until RTL freeze, when the outline is fixed.
It was fixed at commit adeb861 with 46.24% utilization at the floorplan. The
frozen RTL (run r07) synthesizes to 73,709 cells, 23,069 of them registers,
and fills the same core to 45.72%.
The figures above are those of the synthesis that sized the outline. They
replace the planned estimate of 50,000 cells and 7,500 um\ :sup:`2`, which
gave a core of about 267 x 178 um.

.. list-table:: Size against LANES (run r08, synthesis of the frozen RTL)
   :header-rows: 1
   :widths: 16 28 28 28

   * - LANES
     - Standard cells
     - Cell area (um\ :sup:`2`)
     - Decode rate (vertex per cycle)
   * - 6
     - 66,005
     - 11,077
     - 0.727
   * - 8
     - 73,699
     - 12,148
     - 1.000
   * - 10
     - 85,496
     - 13,721
     - 1.000

``LANES`` stays at 8. No legal value comes within 10% of the estimate of
50,000 cells, and 8 is the only value that meets its required decode rate
(section Decode rate and LANES).

Placement
---------

Every macro has a halo of 1.08 um, by which the rows are cut back. The kit
places taps only in rows of 14 um or more, so a pin channel holds 14.04 um of
rows between two halos. Positions below are for the core of
294.84 x 196.56 um, in um from its lower-left corner. The floorplan derives
them from the core by the same rules at every size.

.. list-table:: Placement
   :header-rows: 1
   :widths: 22 38 40

   * - Item
     - Position
     - Derivation
   * - Store pairs
     - South edge, y = 0. A pair is about 49.66 um wide (low macro, a
       16.2 um channel rounded up to the site grid, high macro). Pairs 0
       and 1 stand from the west corner (x = 0 to 101.50) and pairs 3 and 2
       from the east corner (x = 193.32 to 294.82), 2.16 um apart.
     - The channel (14.04 um of rows and two halos) holds the write-data
       registers, and in the inner pairs the side's bank output register
       and its two-bank select, with room for hold buffers. One 256-bit bus
       crosses each inner pair to the middle gap: with a register for each
       bank, two crossed the inner pair on the west side and overflowed the
       global routing capacity above macro b1_hi (run r06). The 2.16 um between pairs is two halos, kept
       free of logic by a soft blockage. In pair 1, the channel's band from the lowest write pin
       (41.4 um) to the macro top is kept out of global placement by a soft blockage too: the
       write data of banks 0 and 1 crosses b1_hi there on M6 alone, and the transpose buffer's
       logic spilled into the band ran that M6 at capacity (run r20).
   * - Middle gap
     - Between pairs 1 and 2, 91.82 um (x = 101.50 to 193.32), and at
       least 30 um
     - Vertex output queue and side select (about 900 um\ :sup:`2`), with
       the vertex pins below it.
   * - Staging macros
     - North edge, y = 149.76. A 36 um channel centred on the core
       (x = 147.42), even macro to the west (x = 96.12), odd macro to the
       east (x = 165.46).
     - The channel holds the return register and the write buffer under the
       L2 pins. The band between store and staging macros is 65.76 um, and
       at least 20 um.
   * - Unpacker, prediction, transpose
     - Middle band, y = 84 to 150, north to south in that order
     - Follows the data from the staging channel to the pair channels.
   * - Tag array, fetch control
     - Between the west pins and the middle gap
     - Near the ``tl_fet`` pins and the E1 to E2 budget below.
   * - Register block, ``hclk`` domain
     - East edge, above pair 3
     - Near the AHB pins.

The fakeram pins lie on the macro's west edge. The low macro of each pair
is mirrored (MY) and the high macro is not, so both pin edges face the pair
channel and the 256 bits of a vertex are read in one place. The even staging
macro is mirrored in the same way, so both staging pin edges face their
channel. Macros stand flush with the core edge.

With the tag array beside the west pins, the farthest pair channel (pair 3,
at about x = 270) would lie about 270 um away, which sets the E1 to E2
budget. The channel of pair 0 lies about 123 um from the middle of the gap,
which sets the E3 to E4 path.

.. list-table:: Pins
   :header-rows: 1
   :widths: 12 40 10 38

   * - Edge
     - Ports
     - Pins
     - Place
   * - North
     - ``l2_req_*``, ``l2_rsp_*``
     - 287
     - Above the staging channel, M5
   * - West
     - ``clk``, ``rst_n``, ``tl_*``, ``scan_en``, ``scan_in[34:0]``,
       ``scan_out[34:0]``
     - 147
     - Above the store pairs, M4, scan pins in chain order
   * - South
     - ``vx_*``
     - 259
     - Below the middle gap, M5
   * - East
     - ``hclk``, ``hresetn``, ``ahb_*``, ``scan_in[35]``, ``scan_out[35]``
     - 90
     - Above the store pairs, M4

Pins stand at least two tracks apart, and buses keep their bit order. The
287 north pins take about 28 um of the 36 um channel, and the 259 south pins
about 25 um of the gap.


Spare cells
-----------

From release 1.4 the rows hold 97 clusters of spare cells, one on each point
of a 21.6 um grid that finds a free row segment within 8.64 um and lies
5.4 um or more inside the core's edges (``flow/spares.txt``). A cluster is a
low and a high tie cell, two ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``,
``AND2x2``, ``OR2x2``, ``AO21x1``, ``OA21x2``, ``AO22x1``, ``AOI21x1``,
``OAI21x1``, ``XOR2x1`` and two ``DFFHQNx1``, all LVT, in one row. Every
input but a flop's clock is tied low, and the flops are sinks of ``clk`` and
on no scan chain. Every cell of the layout lies within 31 um of a cluster.
Run r15 derives the plan, and ``doc/eco.rst`` gives its use.

Timing budgets
==============

The figures below are the budgets of the plan, with estimates of their
use. Those on macro paths rest on the typical-only macro Liberty. A repeated
wire on M5 and M6 is taken at about 2.5 ps per um at SS (estimate).

The budgets below are at the specification's 0.943 ns. At the 0.833 ns grade
each available time is 110 ps less and the port budgets are unchanged, so
inputs leave ``l2_*`` 380 ps, ``tl_*`` 430 ps and ``vx_ready`` 335 ps; the
grade's timing is in ``runs/r12_grade_cause.rst``.

.. list-table:: Budgets
   :header-rows: 1
   :widths: 24 30 46

   * - Path
     - Available
     - Use (estimate)
   * - Inputs to the first flop
     - 943 ps less the external delay and 28 ps: ``l2_*`` 490 ps,
       ``tl_*`` 540 ps, ``vx_ready`` 445 ps. ``ahb_*`` 1,440 ps of 2.5 ns.
     - A port flop beside the pin, at most one shallow gate before it. The
       AHB read select is the one deeper input path, within its 1,440 ps.
   * - Outputs from the last flop
     - The same figures.
     - Clock insertion delay at the port flop, clock-to-output and a short
       wire. The skew at port flops is held by the clock tree.
   * - E0 to E1, tag compare
     - 915 ps
     - 32 compares of 27 bits near the tag array, about 0.35 ns.
   * - E1 to E2, to the farthest pair
     - 865 ps (943 ps less 28 ps and the 50 ps macro setup)
     - 50 ps clock-to-output and about 120 ps of select and address logic
       leave about 695 ps, or about 265 um of repeated wire with 5% OCV,
       against about 270 um to pair 3 from a tag array beside the west pins.
       That path would take about 0.88 ns before the macro setup, which does
       not fit. The E0 to E1 path has time to spare, so the tag array is
       placed toward the middle gap.
   * - E2 to E3, macro read
     - 915 ps
     - 218 ps macro clock-to-output, 36 to 52 um from the outer pair over
       the inner pair's low macro into its channel, and the two-bank select.
   * - E3 to E4, side select
     - 915 ps
     - Up to about 100 um of 256-bit bus, one a side, over the inner pair's high
       macro on M6, a 2:1 side select with the miss forcing zero, and the
       output register, about 0.5 ns.
   * - Running-base loop
     - 915 ps
     - A 32-bit prefix add and the byte-wise block-start select, about
       0.35 ns.
   * - Crossings
     - 943 ps maximum delay
     - Flop to synchronizer or to held data.

Macro hold (50 ps at all corners) is met by hold buffers in the soft halos
of the pin channels.

Power grid and M7
=================

.. list-table:: Grid
   :header-rows: 1
   :widths: 14 16 70

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - Horizontal
     - Rails on the cell rows, 0.018 um on a 0.54 um pitch.
   * - M5
     - Vertical
     - Straps of 0.12 um on a 5.4 um pitch, and on a 2.7 um pitch over each
       macro, where they join its M4 supply pins.
   * - M6
     - Horizontal
     - Straps of 0.288 um on a 5.4 um pitch.
   * - M7
     - Vertical
     - A pair of 0.544 um straps in each space between reserved bands,
       joining M6 to M8.
   * - M8, M9
     - Horizontal, vertical
     - Mesh of 1.6 um straps on a 21.6 um pitch that forms the block's
       ``VDD`` and ``VSS`` pins.

M6 and M8 both run horizontally, so the M7 straps join them, and no supply
shape or via lies in a reserved M7 band.

A third of the M7 tracks is reserved for the chip's routing over the block,
in evenly spaced vertical bands across the die. The number of bands is the
die's M7 track count divided by 192 and rounded, and each band takes a third
of its period, rounded up to whole tracks, centred in the period. For the
die of 301.32 um (about 4,708 tracks on the 0.064 um pitch) this gives 25
bands of 63 tracks (4.032 um), one every 188 tracks, which keeps 1,575
tracks (33.5%) open for the chip. The bands are routing blockages only while
the block is routed. The hand-off abstract
(LEF) obstructs M7 outside the bands and leaves the bands open, so the chip
router can use them. The floorplan check finds no block shape in a band, and
a check of the hand-off LEF confirms that the bands are open.

The static IR drop is at most 3% of the supply on each of ``VDD`` and
``VSS`` (21 mV at 0.7 V), measured from the M8 and M9 pins. The analysis
uses the workload activity for the logic and the specified 4 mW per
``fakeram_256x128`` and 5 mW per ``fakeram7_64x256``, added to the macros'
placeholder Liberty power, so it saw about 7 and 8 mW per macro before the
macro clocks were gated, and about 5 to 6 and 7 mW since (run s07). The block
is one level, so the full 3% is its share. The drop in the chip's grid above
the pins is budgeted by the chip.

Vt mix
======

Synthesis and placement map the logic to LVT cells, and the clock gates are
the RVT ``ICGx1``. The clock-tree step sizes every gate to the RVT
``ICGx4`` and places a macro's gate at the macro's clock pin. SLVT cells are used only by the timing repair after the
clock tree, and they are at most 25% of the standard cells, counted without
tap, fill and end cells. LVT is unrestricted.

Scan
====

The block has full scan with the kit's scan flop (``SDFHx*``). The flops
carry synchronous resets or none. The scan flops are swapped in after the
floorplan, and the chains are stitched by location after the first global
placement, so that placement and its repairs see them. Once the clock trees
are built the chains are stitched again along the trees: each clock's scan
flops are ordered by a walk that takes the branches of every clock buffer
latest first, so that a flop feeds one on its own leaf or on a sibling leaf
clocked no later, and the walk is cut into chains of equal length. A scan
connection on one leaf meets hold at FF without a delay cell, where one
between leaves that part high in the tree does not (runs r10 and r11).
``scan_out`` is tied low in the RTL until the first stitch.

.. list-table:: Scan chains of the final layout
   :header-rows: 1
   :widths: 20 15 15 50

   * - Chains
     - Clock
     - Pins
     - Flops
   * - 0 to 34
     - ``clk``
     - West
     - 22,889 in all, 653 or 654 a chain
   * - 35
     - ``hclk``
     - East
     - 180

Each chain stays within one clock domain, and the core chains are balanced
to within one flop, below the plan's figure of about 700 flops a chain.

A synchronizer flop sits on a chain of the clock that drives it. Clock gates
take their test enable from ``scan_en``, so the gated clocks run during
shift. ``scan_en`` is buffered as a tree.

The derivative pbd_compact
==========================

``pbd_compact`` is pbd for a smaller slot: the same block on a smaller 3:2
outline, signed off beside the released pbd under the level name
``pbd_compact`` (``signoff/pbd_compact.toml``, which reads the locked
``signoff/pbd_compact.limits.toml``). ``make CONFIG=pbd_compact`` builds it
into ``build/pbd_compact`` with the same stage scripts as pbd; what depends
on the outline is read from ``flow/config/pbd_compact.txt``, as pbd's is
from ``flow/config/pbd.txt``.

Outline
-------

.. list-table:: Outline against pbd
   :header-rows: 1
   :widths: 28 36 36

   * - Quantity
     - pbd
     - pbd_compact
   * - Core steps of 2.16 um
     - 91
     - 83
   * - Core
     - 294.84 x 196.56 um
     - 268.92 x 179.28 um
   * - Starting utilization of the frozen netlist
     - 46% aimed at, 45.9%
     - 55% aimed at, 54.7% (the step count nearest 55%)
   * - Die, with pbd's pin margins of 2.16 um and 3.24 um
     - 301.32 x 200.88 um, 60,529 um\ :sup:`2`
     - 275.40 x 183.60 um, 50,563 um\ :sup:`2` (16.5% less)

What is equal
-------------

The RTL (release 1.3's, frozen), and so the synthesized netlist; the macros
(eight ``fakeram_256x128`` as four bank pairs, two ``fakeram7_64x256``); the
pins by edge (L2 north, tiler and core scan west, vertex south, AHB and the
fabric chain east); the clocks, modes and the grade of 0.833 ns at SS; the
port budgets; the reserved third of the M7 tracks; M8 and M9 for power only;
the locked bench and its goals; the flow's stages, settings and spare-cell
cluster. Its limits file is pbd's but for the die's goal.

What differs
------------

Against pbd the core loses 17.3 um of height and 25.9 um of width. With the
store pairs (84 um) on the south edge and the staging macros (46.8 um) on
the north, the band between them falls from 65.8 to 48.5 um, and the gap
for the vertex queue between pairs 1 and 2 from 91.8 to 65.9 um. Runs r09
and r20 found the two M6 bands over the store macros (the bank registers'
output bus in the lowest 20 um, the write data at the write pins' height)
already full in pbd. The derivative therefore has a floorplan of its own,
chosen in run r22 at placement and global route against pbd's arrangement
fitted to the outline:

- **Split pairs.** Store pairs 1 and 2 stand in the south-west and
  south-east corners, flush with the south edge and with the west and east
  edges. Pairs 0 and 3 stand on the north edge, back to back with the
  staging macros (2.16 um apart, a soft blockage between them). Each pair
  keeps its low half mirrored, so that both pin edges face its 16.2 um
  channel. The channels of pairs 0 and 3 open south into the middle region
  south of the staging macros, and only one store macro (``b1_hi`` or
  ``b2_lo``) stands between the channel of pair 1 or 2 and it. As placed
  (run r22, s11), the logic stands in the middle region, 169.6 um wide
  between the corner pairs: the bank registers of all four banks in its
  lowest 40 um by the vertex queue, the transpose and the prediction above
  them. The channels of the corner pairs are almost empty, so the write
  data, whose nets run from the middle region to all four banks, and the
  read data of banks 1 and 2 cross ``b1_hi`` and ``b2_lo`` on M6.
- **Placement density.** Global placement aims at a density of 0.72
  (pbd: 0.6), which keeps pbd's ratio of the target to the utilization
  after placement; at 0.6 the logic spread into the corner channels and
  columns, with 9.5% more wire than pbd, more repair and hold buffers, and
  more power (run r22).
- **Pins.** The L2 pins stand above the staging channel (x 119.65 to
  155.74 um from the die's corner), the vertex pins in the middle of the
  south edge (x 114.74 to 160.64 um), and the west and east pins above the
  corner pairs and their halo (y 87.24 to 181.44 um).
- **M7.** The same rule gives 22 bands of 66 tracks, one every 195 tracks,
  1,452 of 4,303 tracks (33.7%) open for the chip.
- **Spare cells.** The same plan (``flow/spares.txt``) on the smaller core:
  the 21.6 um grid holds 76 clusters of the 17-cell cluster.
- **No write band.** Pair 1's channel has no band kept out of global
  placement: run r22 found that such bands in pairs 1 and 2 moved the hot
  spot to ``b3_lo`` rather than removing it.

Bars
----

The release bars of ``pbd_compact`` are pbd's: ``SIGNOFF PASS pbd_compact``
with the lock, the goals (die 50,558 to 50,568 um\ :sup:`2`; bench rates and
latency; ``power_mw`` at most 100 in its project file), its own planted
faults caught, and a record of its own; setup at SS at 0.833 ns at least
+24.9 ps in both modes, with any fall from pbd's +39.7 ps explained from the
paths; hold above 0 at FF, TT and SS; ``hclk``, shift and port budgets; pin
edges as pbd's; a third of the M7 tracks open in the abstract; IR drop at
most 3%; SLVT at most 25%; global routing at most 9 edges one track over,
router 0 violations, DRC 0; hold buffers at most 2,000, of them feeding only
scan inputs at most 1,600; placed cells at most 80,500, spares included;
power in the workload at most 94.01 mW; ``clk`` insertion at SS at most
318 ps, with skew, port skew and the pair that sets sign-off's skew figure
read out, registers and macros apart; every scan chain in the shift
simulation; the four-state reset check; equivalence; hand-off SDC within
2 ps of sign-off; no withdrawn macro; ``make check-spares`` on its plan;
coverage and mutants as pbd's.
