=============
pbd interface
=============

pbd has four functional interfaces on the core clock ``clk`` (L2 request and
return, tiler decode and fetch, decode-done, vertex port), an AHB-Lite
register port on the fabric clock ``hclk``, and scan. This document gives
what is seen at the ports and registers, and is the reference for the
testbench. Formats, the FP32 rules and the internal structure are in the
specification.

Every output comes from a flop, so no combinational path runs from an input
to an output. Inputs are registered at the boundary, except the ready inputs
``vx_ready`` and ``l2_req_ready``, which decide in the same cycle whether the
vertex queue and the fetcher's request register move on (run r12 times
them). A ready output
does not depend on the valid input of the same cycle, and a valid output does
not depend on the ready input of the same cycle.

Release 1.2, the 1.20 GHz speed grade, changes no port, no register and no
behaviour seen at them: only the core clock's period is shorter, and every
handshake counts in cycles as before.

Release 1.2.1 changes no port, register or behaviour either. It states one
outcome that 1.2 left open: a fetch that meets the claim of a later block
of its slot or address misses when accepted 33 edges or fewer before the
edge at which that block's ``tl_done_valid`` rises (`Requests that meet`_).
The RTL, unchanged since 1.2, gave that outcome in every bench run at
every core period of run r13, where the bench checks it.

Ports
=====

.. list-table:: Interfaces
   :header-rows: 1
   :widths: 26 10 14 50

   * - Interface
     - Edge
     - Clock
     - External delay (input and output)
   * - L2 request and return
     - North
     - ``clk``
     - 425 ps, of 833 ps at the 1.20 GHz grade (943 ps at 1.06 GHz)
   * - Tiler decode, fetch and decode-done
     - West
     - ``clk``
     - 375 ps
   * - Vertex port
     - South
     - ``clk``
     - 470 ps
   * - AHB-Lite, ``hresetn``
     - East
     - ``hclk``
     - 1.0 ns of 2.5 ns
   * - Scan data
     - West (chains 0 to 34, on ``clk``), east (chain 35, on ``hclk``)
     - Shift clock
     - 4.0 ns of 10 ns

.. list-table:: Ports
   :header-rows: 1
   :widths: 20 7 8 15 50

   * - Port
     - Dir
     - Width
     - Value in reset
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock: 0.833 ns in the 1.20 GHz speed grade that the committed
       constraints sign off, which covers the specification's 0.943 ns.
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous to ``clk``. Held low for at
       least eight ``clk`` cycles.
   * - ``l2_req_valid``
     - out
     - 1
     - 0
     - A line read request is offered.
   * - ``l2_req_ready``
     - in
     - 1
     -
     - L2 takes the request.
   * - ``l2_req_addr``
     - out
     - 27
     -
     - Line address of the read.
   * - ``l2_rsp_valid``
     - in
     - 1
     -
     - L2 returns a line.
   * - ``l2_rsp_ready``
     - out
     - 1
     - 0
     - High whenever the ports are open.
   * - ``l2_rsp_data``
     - in
     - 256
     -
     - Returned line, bit *n* is line bit *n*.
   * - ``tl_dec_valid``
     - in
     - 1
     -
     - A decode command is offered.
   * - ``tl_dec_ready``
     - out
     - 1
     - 0
     - pbd takes a decode command.
   * - ``tl_dec_addr``
     - in
     - 27
     -
     - Line address of the block's line 0.
   * - ``tl_dec_slot``
     - in
     - 5
     -
     - Store slot for the block, 0 to 31.
   * - ``tl_fet_valid``
     - in
     - 1
     -
     - A fetch request is offered.
   * - ``tl_fet_ready``
     - out
     - 1
     - 0
     - pbd takes a fetch request.
   * - ``tl_fet_addr``
     - in
     - 27
     -
     - Line address of the block.
   * - ``tl_fet_vertex``
     - in
     - 5
     -
     - Vertex index in the block, 0 to 31.
   * - ``tl_done_valid``
     - out
     - 1
     - 0
     - One-cycle decode-done pulse. There is no ready.
   * - ``tl_done_slot``
     - out
     - 5
     -
     - Slot of the finished block, valid with ``tl_done_valid``.
   * - ``vx_valid``
     - out
     - 1
     - 0
     - A vertex is offered.
   * - ``vx_ready``
     - in
     - 1
     -
     - Rasterizer setup takes the vertex.
   * - ``vx_data``
     - out
     - 256
     -
     - Vertex, plane *p* at bits 32\ *p* + 31 : 32\ *p*. Zero on a miss.
   * - ``vx_miss``
     - out
     - 1
     -
     - The fetch missed.
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 2.5 ns, asynchronous to ``clk``.
   * - ``hresetn``
     - in
     - 1
     -
     - Fabric reset, active low, released synchronously to ``hclk``.
   * - ``ahb_sel``
     - in
     - 1
     -
     - HSEL.
   * - ``ahb_addr``
     - in
     - 12
     -
     - HADDR[11:0]. Bits 1:0 are ignored.
   * - ``ahb_trans``
     - in
     - 2
     -
     - HTRANS. NONSEQ (2) and SEQ (3) start a transfer.
   * - ``ahb_write``
     - in
     - 1
     -
     - HWRITE.
   * - ``ahb_size``
     - in
     - 3
     -
     - HSIZE, ignored. All accesses are taken as words.
   * - ``ahb_wdata``
     - in
     - 32
     -
     - HWDATA.
   * - ``ahb_ready``
     - in
     - 1
     -
     - HREADY from the bus.
   * - ``ahb_readyout``
     - out
     - 1
     - 1
     - HREADYOUT, always 1 (no wait states).
   * - ``ahb_rdata``
     - out
     - 32
     - 0
     - HRDATA, valid in a read data phase.
   * - ``ahb_resp``
     - out
     - 1
     - 0
     - HRESP, always 0 (OKAY).
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode.
   * - ``scan_in``
     - in
     - 36
     -
     - Chain inputs. Chains 0 to 34 on ``clk``, chain 35 on ``hclk``.
   * - ``scan_out``
     - out
     - 36
     -
     - Chain outputs, tied low in the RTL until the chains are stitched.

The reset values are those of the outputs while the domain that drives them
is in reset. A data output is meaningful only while its valid is high.

Handshakes
==========

A transfer on a valid and ready pair takes place at a rising ``clk`` edge at
which both are high. Once pbd raises ``l2_req_valid`` or ``vx_valid`` it
holds valid high and the payload stable until the transfer. The tiler and L2
are expected to do the same, but pbd uses only the values at the transfer
edge. ``tl_done_valid`` has no ready and must be taken in the cycle it is
high. The ports are open once the core has received the control registers
after its last reset, and stay open until the next core reset.

Decode commands
---------------

``tl_dec_ready`` is high only while the ports are open, CTRL.STOP is not
applied in the core, and the descriptor queue has an entry free for a
command accepted at the next edge. While these hold, it is high at least
at every other edge. The queue holds up to eight accepted
commands whose blocks the unpacker has not yet started.

For each accepted command, pbd reads each line of the block from L2 once
and writes the 32 decoded vertices into the command's slot. When the last
vertex has entered the store, ``tl_done_valid`` pulses for one cycle with
``tl_done_slot`` set to the command's slot. There is one pulse per accepted
command, in command order, whether the block ends ready or not (see
`Requests that meet`_). A block takes at least 32 cycles in the store, so
pulses are at least 32 cycles apart. A block with a header error is decoded
with clamped lengths and also pulses.

L2 requests and returns
-----------------------

Each request reads one 256-bit line at ``l2_req_addr``. For each block pbd
requests line 0 after the command is accepted, and lines 1 to *n* - 1 in
ascending order after line 0 has returned, with blocks in command order. How
line 0 requests interleave with the data lines of earlier blocks is free.
pbd issues at most one request a cycle and keeps up to 136 reads outstanding
(8 line-0 reads and 128 data lines).

L2 returns one line per transfer, in request order. ``l2_rsp_ready`` is high
whenever the ports are open, so pbd does not hold off a return. A return
that was not requested is outside this specification.

Fetches and vertices
--------------------

A fetch is outstanding from its acceptance until its vertex is transferred.
``tl_fet_ready`` is high only while the ports are open and a fetch accepted
at the next edge leaves at most six fetches outstanding. The decision is
registered, so ``tl_fet_ready`` may fall before that limit is reached, but
is high at least at every other edge while the limit allows a fetch. With
``vx_ready`` held high and a fetch offered in each cycle, pbd takes one fetch
a cycle. STOP does not affect fetches.

Every accepted fetch returns one vertex, in acceptance order, hits and
misses alike. A fetch hits when a block with its address has become ready
and has not since been replaced or flushed. A hit returns the decoded vertex
with ``vx_miss`` low. A miss returns zero data with ``vx_miss`` high.

AHB-Lite
--------

The address phase of a transfer ends at an ``hclk`` edge at which
``ahb_sel``, ``ahb_trans[1]`` and ``ahb_ready`` are high. The data phase is
the next cycle and ends at the next edge, since ``ahb_readyout`` is always 1.
A write takes ``ahb_wdata`` at the end of its data phase. A read drives
``ahb_rdata`` from a flop during its data phase. The read returns the effect
of all earlier writes, including a write in the transfer just before it.
IDLE and BUSY transfers do nothing, bursts are taken as single accesses, and
``ahb_size`` and ``ahb_addr[1:0]`` are ignored.

Hit latency
===========

The latency of a fetch is the number of ``clk`` edges from the edge that
accepts it (``tl_fet_valid`` and ``tl_fet_ready`` high) to the edge that
transfers its vertex (``vx_valid`` and ``vx_ready`` high), that is, the
index of the transfer edge less the index of the accepting edge. A hit
counts for the figure when ``vx_ready`` is high at every edge after the
accepting edge up to and including the transfer edge. Misses are not counted.

Each run prints the largest counted latency as
``FIGURE hit_latency_cycles <n>``, and the limit is 6. The fetch pipeline
gives 5, and 6 when a vertex held by earlier back-pressure is still queued
ahead.

Registers
=========

The registers sit on ``hclk``. Offsets are byte addresses on ``ahb_addr``.
Unmapped offsets read 0 and ignore writes. All responses are OKAY with no
wait state. Bits not listed read 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 9 14 12 10 55

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - read-write
     - 0
     - Bit 0 STOP. While 1 the core accepts no new decode command.
   * - 0x04
     - CMD
     - write-only, reads 0
     -
     - Bit 0 FLUSH. Writing 1 clears all tags.
   * - 0x08
     - STATUS
     - read-only
     - see below
     - Bit 0 L2_IDLE, bit 1 CORE_RESET, bit 2 FLUSH_BUSY.
   * - 0x0C
     - CONFIG
     - read-only
     - constant
     - Bits 3:0 ``LANES``, bits 15:8 descriptor queue depth (8). Reads
       0x00000808 at 8 lanes.
   * - 0x10
     - BLOCKS
     - read-only
     - 0
     - Decode-done pulses, 32 bits, wrapping.
   * - 0x14
     - HITS
     - read-only
     - 0
     - Fetch hits, 32 bits, wrapping.
   * - 0x18
     - MISSES
     - read-only
     - 0
     - Fetch misses, 32 bits, wrapping.
   * - 0x1C
     - HDR_ERRORS
     - read-only
     - 0
     - Blocks with a header error, 32 bits, wrapping.

CTRL is held on the fabric side and sent to the core after each write,
while the core's ports are closed after a core reset, and after a fabric
reset. When writes follow
one another quickly, the core applies the last value written and may skip
earlier ones.

STATUS bits have these meanings.

* L2_IDLE is 1 when the core has applied STOP = 1 with ``tl_dec_ready``
  low, and the descriptor queue, the pending L2 request and the outstanding
  L2 reads are all empty. Any CTRL write clears it at once, and it is set
  again only by a status that the core sent after applying that write. Once
  it reads 1 with STOP still 1, no L2 request is issued and no decode
  command is accepted.
* CORE_RESET is 1 while the core is in reset and until it has received the
  control registers again, that is, while its tiler and L2 return ports are
  closed. A fabric reset does not set it.
* FLUSH_BUSY is 1 from a FLUSH write until the core has cleared the tags and
  the fabric side has seen it. A FLUSH written while FLUSH_BUSY reads 1 is
  kept, and clears the tags after the write. Several such writes may be
  merged into one clear that follows the last of them.

After a fabric reset L2_IDLE and FLUSH_BUSY read 0, and CORE_RESET shows
the core.

The counters live in the core and restart at 0 with a core reset. BLOCKS
counts ``tl_done_valid`` pulses, HITS and MISSES count fetches at the tag
compare, and HDR_ERRORS counts blocks when their header is parsed. The
fabric side reads copies sent continually from the core, which a fabric
reset clears. After a fabric reset alone they read 0 until the first status
transfer, which can carry counts from before the reset, and hold the running
counts of the core within 16 ``hclk`` cycles of the release. While
CORE_RESET reads 1, L2_IDLE and the counters are not specified.

A bound that ends in the core or in the fabric copy is seen at the ports one
register later: by a read whose address phase ends after the bound, and on a
ready output at the next ``clk`` edge.

.. list-table:: Crossing bounds
   :header-rows: 1
   :widths: 60 40

   * - From
     - Within
   * - End of a CTRL or CMD write's data phase to the core applying it
     - 16 ``hclk`` cycles
   * - A change in the core (counter, L2 idle, flush done) to the fabric copy
     - 16 ``hclk`` cycles
   * - FLUSH write to FLUSH_BUSY reading 0
     - 32 ``hclk`` cycles
   * - ``rst_n`` rising to the tiler and L2 return ports open
     - 24 ``hclk`` cycles
   * - ``rst_n`` rising to CORE_RESET reading 0
     - 40 ``hclk`` cycles
   * - ``hresetn`` rising to the defaults applied in the core
     - 16 ``hclk`` cycles

After traffic has stopped and these bounds have passed, each counter holds
its count since the last core reset, modulo 2\ :sup:`32`. BLOCKS equals the
number of ``tl_done_valid`` pulses, HITS and MISSES equal the hits and misses
returned, and HDR_ERRORS equals the accepted blocks with a header error.

Resets
======

Core reset alone
----------------

``rst_n`` passes a two-flop synchronizer on ``clk``, then a port stage and
a core stage. The port stage closes the ready outputs one edge before the
logic behind them is reset, so no port accepts a transfer on an edge at
which its logic is reset. Counted as the testbench samples the ports, with
``rst_n`` first sampled low at edge 1, the outputs are low as follows.

.. list-table:: Outputs in a core reset
   :header-rows: 1
   :widths: 50 50

   * - Outputs
     - Low from edge
   * - ``tl_dec_ready``, ``tl_fet_ready``, ``l2_rsp_ready``
     - 5
   * - ``tl_done_valid``, ``l2_req_valid``, ``vx_valid``
     - 6

At power-up the flops start in any state, so the outputs mean nothing
until they are low as the table gives: a valid output seen before its edge
of the first reset is no transfer. The first reset is held as long as any
other (step 3 below).

The logic behind the ports is reset from edge 5 on. A transfer at an edge
before the ready output falls is taken, and a vertex or decode-done
delivered before the valid output falls is correct. Accepted commands
without their decode-done and accepted fetches without their vertex are
then dropped, and no response for them appears later.

Because the L2 is not reset with pbd, ``rst_n`` is asserted only while
STATUS.L2_IDLE reads 1. A core reset with L2 reads outstanding is outside
this specification. The sequence is as follows.

1. Write CTRL.STOP = 1. Fetches may continue, but L2_IDLE rises only once
   every queued block has started to decode, which fetches that hit the
   written bank in every cycle hold off.
2. Read STATUS until L2_IDLE is 1.
3. Hold ``rst_n`` low for at least eight ``clk`` cycles, then release it.
4. Read STATUS until CORE_RESET is 0. STOP is still 1 and in force in the
   core.
5. Write CTRL.STOP = 0 to resume decoding.

After ``rst_n`` rises, ``tl_dec_ready``, ``tl_fet_ready`` and
``l2_rsp_ready`` stay low until the fabric side has resent the control
registers and the core has applied them. A decode command or fetch offered
from the first cycle after the release waits and is taken when the ports
open, with ``tl_dec_ready`` rising only if STOP is 0. The store is empty
after the reset, so fetches miss until blocks are decoded again. The
register block is not reset, and CTRL keeps its value. A CTRL write made
while the core is in reset is sent when it leaves reset, and can reach the
core just after the ports have opened with the value held before it, within
16 ``hclk`` cycles of their opening. A FLUSH written before or during a core
reset is applied or dropped with the same result, since the reset clears
all tags, and FLUSH_BUSY reads 0 within 8 ``hclk`` cycles of CORE_RESET
reading 0.

Fabric reset alone
------------------

``hresetn`` acts on the ``hclk`` edges at which it is low. The registers
return to their defaults, the fabric copies of status and counters are
cleared, ``ahb_readyout`` is 1, ``ahb_resp`` is 0, and no transfer is taken.
A transfer whose address phase ends at the first ``hclk`` edge with
``hresetn`` high is accepted, so a write in that cycle takes effect and a
read returns its register.

The core is not reset. Its ports keep working with the control it holds,
until the defaults sent after the release arrive (STOP = 0). The core's
counters keep counting. A control value or flush in flight at the fabric
reset may or may not be applied in the core before the defaults, and the
defaults are applied last.

Both resets
-----------

When the two resets overlap, in any order, the fabric side sends the
defaults after both have ended, and the core's ports open when they arrive.

Requests that meet
==================

A claim takes place when the first vertex of a block reaches the store, at
least two edges before the block's first store write, and is not visible at
the ports. The block's last write comes at least 31 edges after its first,
and its ``tl_done_valid`` rises at the edge of the last write, so the claim
lies at least 33 edges before the edge at which ``tl_done_valid`` rises. A
fetch accepted at the claim's edge or later is compared after the claim.
Where the outcome depends on the claim, the table gives all outcomes the
testbench must accept, and where a fetch falls 33 edges or fewer before
that edge, the one outcome.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two decodes for one slot (block A accepted before block B)
     - Both blocks are decoded in command order and both pulse decode-done.
       B's claim wins. A fetch of A accepted after A's decode-done returns
       A's data or misses, and misses when accepted at the edge 33 edges
       before the edge at which B's ``tl_done_valid`` rises or later. A
       fetch of B misses until the edge at which B's decode-done rises, and
       hits with B's data from then on. A is ready only if its last write
       came before B's claim, and B is ready only after its last write.
   * - Two decodes of one address into different slots
     - At the later claim the earlier entry is cleared, so the address is
       not held in two entries. A fetch of that address accepted between the
       later command's acceptance and its decode-done returns the block's
       data or misses, and misses when accepted from 33 edges before the
       edge at which the later ``tl_done_valid`` rises until the edge before
       it. From that edge on it hits in the new slot.
   * - Fetch before decode-done
     - A fetch accepted before the edge at which its block's
       ``tl_done_valid`` rises misses, unless an earlier decode of the same
       address is still ready. A fetch accepted at that edge or later hits,
       until a later claim of the slot or a flush.
   * - Fetch around a re-decode of its slot
     - A fetch of the old block accepted after the new block's command
       returns the old block's data or misses, as its compare falls before
       or after the claim. It misses when accepted at the edge 33 edges
       before the edge at which the new block's ``tl_done_valid`` rises or
       later, also while the vertex port is stalled. It never returns the
       new block's data as a hit for the old address, and a fetch of the new
       address never returns the old block's data.
   * - Decode write and fetch on one bank
     - Only a fetch that hits reads its bank, so misses never hold a decode.
       The fetch takes the bank and keeps its latency. The write waits, and
       decode-done follows the edge at which the last vertex is actually
       written. Fetches that read the bank in each cycle hold that decode for
       as long as they last.
   * - Flush during decode
     - A block whose claim came before the flush ends invalid. It still
       pulses decode-done, and fetches of it miss. A block whose command is
       accepted after FLUSH_BUSY has fallen ends ready as usual. For a block
       in decode at the flush write, or accepted before FLUSH_BUSY has
       fallen, a fetch after its decode-done hits or misses.
   * - Fetch and flush
     - A fetch accepted between the FLUSH write and FLUSH_BUSY reading 0
       hits or misses. A fetch accepted after FLUSH_BUSY reads 0 misses
       all blocks whose decode-done came before the write.
   * - FLUSH written while FLUSH_BUSY reads 1
     - The write is kept. All tags are cleared at least once after the last
       such write, and FLUSH_BUSY reads 1 until then.
   * - Two fetches of one vertex
     - Each returns the state at its compare. Vertices return in
       acceptance order.
   * - STOP and decode commands
     - A command offered while STOP is being written may be accepted or
       held. An accepted command is decoded normally. Once L2_IDLE reads 1
       no command is accepted until STOP is cleared.
   * - CTRL writes in quick succession
     - The core applies the last value. Whether it applies an earlier one
       on the way is free.
   * - AHB read after a write
     - The read returns the written value, also in the transfer right after
       the write.
   * - Core reset
     - See `Core reset alone`_. The ready outputs stay low after the release
       until the control registers have been received again.
   * - Fabric reset, and an AHB access in the first cycle after it
     - See `Fabric reset alone`_. The access is accepted.
