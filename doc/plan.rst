Kobellite-GPLL Engine Specification
===================================

Design
------

The engine recovers the clock of a serial-data record from its edge
timestamps, as a standard's reference receiver does, and reports the time
interval error (TIE) of every edge against the recovered clock. For each edge
a phase detector, a proportional path and a charge-pump integrator update a
second-order loop. All widths and roundings are fixed below, so the engine and
the reference model (``model/gpll_model_pkg.sv``) agree bit for bit.

A record is cut into segments of 512 edges. Each segment starts from a loop
state seeded by a warm-up of W preceding edges whose results are dropped, so
segments are independent and run in parallel. The engine holds 144 loop
contexts in eight identical tiles (``gpll_tile``). A tile has two loop lanes,
and each lane interleaves nine contexts, one edge per cycle. The 16 lanes make
16 edge updates per cycle, and with W = 128 edges, 512 of every 640 updates
give a result, which is 12.8 results per cycle at 1.5 GHz.

The top level (``gpll_engine``) holds the tiles and a spine between their two
rows. The spine contains the feeder, which requests edges and writes them
into 16 edge buffers, the collector, which reads 8 result buffers and sends
finished beats east, the AXI4-Lite register block, and the 24 two-port SRAMs.

===================== ===========================================================
Module                Function
===================== ===========================================================
``gpll_engine``       top level, eight tiles, spine logic and SRAMs
``gpll_tile``         two lanes, sequencer, packer and context register file
``gpll_lane``         nine-stage loop update (S1 to S8)
``gpll_regfile``      18 x 96 context register file of scan flops
``gpll_sequencer``    slot counters, ring state, issue decision, seeding, debug
``gpll_packer``       result pairing, write skid, drain read, beat notices
``gpll_feeder``       segment requests, ingress check, staging, edge-buffer writes
``gpll_collector``    result-buffer reads, collector stages, egress pipe
``gpll_regblock``     AXI4-Lite registers on ``axi_clk``
``gpll_axi_clock``    ``axi_clk`` from ``clk`` and ``axi_phase``
``sram_2p_128x64``    wrapper of the ``fakeregfile_128x64`` macro
``clock_gate``        wrapper of the kit's ``ICGx*_ASAP7_75t_L`` cells
===================== ===========================================================

The ports, registers and protocols are specified in the interface document
(Kobellite-GPLL Engine Interface), and what the chip integration must provide
is in the integration notes.

Loop arithmetic
---------------

================================ =================================================================
Quantity                         Format
================================ =================================================================
edge t                           32-bit unsigned, 12 integer and 20 fraction bits, modulo 4096 UI
recovered phase p                40-bit unsigned, 12 integer and 28 fraction bits, modulo 4096 UI
integrator i, seed I0            signed 28-bit in units of 2^-28 UI, saturating
gains kp, ki                     unsigned 16-bit fractions
shifts sp, si                    unsigned 5-bit, so a gain is k / 2^(16 + s)
phase error e                    signed 28-bit in units of 2^-28 UI, in [-0.5, 0.5) UI
UI count n                       12-bit, bits since the previous edge
UI count to the next edge m      12-bit
TIE                              signed 24-bit in units of 2^-24 UI, saturating
bit count                        8-bit, n saturated at 255
result word                      32-bit, TIE in bits 31 to 8 and the bit count in bits 7 to 0
================================ =================================================================

For each edge t, with t_next the next edge of the same context's stream, the
lane computes the following. All sums are modulo 2^40 unless saturated.

.. code-block:: text

   d   = (t << 8) - p
   n   = ((d + 2^27) >> 28) mod 2^12            rounds half up
   e   = ((d + 2^27) mod 2^28) - 2^27
   P   = RNE(kp * e / 2^(16 + sp))
   dI  = RNE(ki * e / 2^(16 + si))
   i'  = sat28(i + dI)
   m   = ((t_next - t + 2^19) mod 2^32) >> 20   0 on a segment's last edge
   p'  = p + (n << 28) + P + m * i
   TIE = sat24(RNE(e / 2^4))

RNE divides by a power of two and rounds half to even. sat28 limits to
[-2^27, 2^27 - 1] and sat24 to [-2^23, 2^23 - 1]. Signed terms are sign
extended before the 40-bit sum. Note that the frequency term uses the
integrator from before this edge's update, so that ``m * i`` is formed in
parallel with the two gain products.

The first edge of a segment is its seed edge. Before the steps above, p is
set to ``t << 8`` and i to I0, so d, n, e, P and dI are 0, the TIE is 0 and
the bit count is 0. A seed edge in the warm-up gives no result.

The frequency term is the integrator times the UI count to the next edge.
This differs from the architecture plan (section Loop arithmetic), which
added the integrator once per edge. The loop then corrects a frequency offset
per edge instead of per UI, and with data whose gaps vary (1 and 5 UI
alternating at 5000 ppm) its TIE alternates by about 0.005 UI where it should
settle to 0. m is known in the lane because each visit also reads the next
timestamp (section Next-edge look-ahead).

Segments and warm-up
--------------------

You set the warm-up W from 0 to 256 edges in steps of 16 and the record length
L from 1 to 2^18 - 1 segments. Segment s runs on context s mod 144, and a
context that finishes segment s continues with segment s + 144. Contexts with
a number of L or more get no work.

========= ======================== ============== ==========================
Segment   Record edges             Edge counts    Results
========= ======================== ============== ==========================
0         0 to 511                 W to W + 511   all 512
s >= 1    512s - W to 512s + 511   0 to W + 511   counts W to W + 511 (512)
========= ======================== ============== ==========================

Segment 0 has no warm-up. It starts with its edge count at W, so it still
gives 512 results and 32 whole beats. Its seed edge is a result edge with TIE
0, and so are the seed edges of all segments when W is 0.

Contexts and numbering
----------------------

Context c lives in tile T, lane l and slot k with ``c = 16k + 8l + T``. In the
tile it is register-file entry ``9l + k``, so lane 0 owns entries 0 to 8 and
lane 1 entries 9 to 17.

=========== ======= ==================================
Entry field Bits    Content
=========== ======= ==================================
phase       39:0    recovered phase p
integrator  67:40   integrator i
edge count  77:68   count of the next edge to process
segment tag 95:78   segment number s
=========== ======= ==================================

At record start each tile seeds its 18 entries through the seed port with
tag c, count ``W`` for context 0 and 0 for the rest, and phase and integrator
0. For an edge with count n_c and tag s:

* it is the seed edge when n_c equals W for segment 0, or 0 otherwise;
* it gives a result when n_c >= W;
* it is the segment's last edge when n_c = W + 511, after which the count
  returns to 0 and the tag becomes s + 144;
* it closes a beat when n_c mod 16 = 15.

A beat is 16 consecutive edges of one context's stream, on the ingress and on
the result side. W is a multiple of 16, so result beats align with edge beats,
and the result beat index is ``(n_c - W) / 16``, from 0 to 31.

Tile pipeline
-------------

A lane is a nine-stage loop. Each stage below is named after the register
that holds its operands. A context's entry is read in S0 and written at the
end of S8, at the edge that starts the same context's next S0, so the round
trip is exactly nine cycles and no bypass is needed. The edge buffer has a
clocked read (data 218 ps after the edge that samples the address, 240 ps with
the derate for its typical-only view), so its address register leads the
register file's by one cycle.

======= ================================== ==================================================
Stage   Register at its start              Work
======= ================================== ==================================================
issue   slot counter (cycle mod 9)         issue decision in the sequencer
S-1     edge-buffer read address           the SRAM samples the address
S0      register-file read address,        register-file read, SRAM read data
        valid and slot
S1      operand register (entry, edge      seed and last flags, t by parity, low bits of d
        word, hold word)                   for both candidates of t, the gap for m for
                                           both parities
S2      e, d low bits, m candidates        trees of kp * e and ki * e, m, high bits of d
S3      carry-save products, m             final adds of both products, recoding of m
S4      products, sticky bits, -e          shifts by sp and si with rounding, tree of
                                           m * i + t * 2^8 - e, next count and tag
S5      rounded P and dI, phase rows       low halves of the integrator and phase sums,
                                           tag +144 after the last edge
S6      low sums and carries               high halves, i' saturation, n and bit count,
                                           drain address of a closing edge
S7      next state, n                      TIE
S8      result register                    write into the entry, result to the packer
======= ================================== ==================================================

The gains are static within a record, so each lane keeps its own registered
copy, with the Booth digits of kp and ki and the shift masks decoded ahead.
The tree of S4 uses ``t * 2^8 - e``, which equals ``p + (n << 28)`` modulo
2^40, so the phase sum never waits for the rounding of the UI count. The
integrator and phase sums are cut at a register between S5 and S6.

The sequencer issues a context in its issue cycle only when all of these
hold:

* for an even edge, its word is in the ring, and for an odd edge, the next
  word is, except on a segment's last edge, which takes t from the hold
  register and needs no word;
* the result word that the edge completes is free in the result buffer, or
  for a closing edge a tail word is free;
* a closing edge is at its close phase (section Beat schedule);
* the packer's write skid can take a second word. When both lanes would
  complete a word while the skid is full, the lane that is not closing waits.

Otherwise the slot passes as a bubble. The sustained workload has no bubbles.

Register file
-------------

The context register file has 18 entries of 96 bits built from scan flops,
one clock gate per entry and no reset, placed as one region between the two
lanes. Each read port has an address register and returns the entry
combinationally from it, and a write lands at the next clock edge.

================ ===================================== ==============
Port             User and timing                       Reaches
================ ===================================== ==============
lane read 0, 1   S0 address register to S1 operand     its lane's 9
                 register, one cycle
lane write 0, 1  S8 result register to the entry,      its lane's 9
                 one cycle
seed write       record-start seeding and debug        all 18
                 writes, only while the tile is idle
drain read       packer, addressed in S6 of a closing  all 18, tag and
                 edge, data registered in the file     count only
                 and again in the packer
debug read       AXI debug window                      all 18
================ ===================================== ==============

The drain read is addressed in S6 of the closing edge, three cycles before
that edge's write lands. The entry holds still from the edge's own read until
that write, so the drain read returns the closing edge's own tag and count,
also at a segment change, and its data has two register stages to reach the
packer. The beat schedule gives a tile at most one close per cycle, so the
single drain port is never shared. Each lane has one write bus into its nine
entries, which its lane port and the seed port share. Seed and debug writes
are made only while the tile is idle, so they never meet a lane write. If they
did, the lane port would take the bus, the seeded entry would receive the
lane's data, and an assertion in the register file fails.

Next-edge look-ahead
--------------------

The frequency term needs t_next, which the lane takes from the edge buffer in
the same single read per visit. Edge j of a context's stream is stored in
ring word ``j / 2``, with the even edge in the low half.

* An even edge reads the word that holds it. t is the low half and t_next the
  high half, which is also kept in the slot's hold register.
* An odd edge reads the next word. t comes from the hold register and t_next
  from the low half of that word. A segment's last edge reads no next word,
  since its m is 0.

Each visit reads one word, so the read port stays at the planned 100 %. A
word is freed after the even visit that reads it last. Each lane keeps a hold
register of 9 x 32 bits. The cost against the architecture plan is this hold
register and the earlier need for the next beat's first word (at the closing
edge instead of the next beat's first edge), which the ring reserve covers.

Beat schedule
-------------

A cycle counter starts at record start in the same cycle in all tiles. Lane
slot k is visited in the cycles with ``cycle mod 9 = k``, in both lanes of all
tiles. Each context has a close phase

.. code-block:: text

   P = 8 * pi + T,   pi = ((T - k) mod 9) + 9 * l

and a closing edge issues only in a cycle with ``cycle mod 144 = P``. Other
edges issue at their slot whenever their words and room allow. P maps the 144
contexts one to one onto 0 to 143, with ``P mod 9 = k`` and ``P mod 8 = T``.
This gives, without any arbitration:

* a tile's closes fall at cycles equal to T modulo 8, so they are at least 8
  cycles apart and match the tile's egress window;
* the two lanes of a tile never close in one cycle, so the drain read never
  collides (an assertion in the packer checks it);
* in steady state each context closes one beat every 144 cycles, which is 16
  visits, so the rule adds no bubble.

The schedule also fixes the result-buffer write pattern. Both lanes visit the
same slot in each cycle, and lane 1's close phase lies 72 cycles (8 visits)
after lane 0's, so both lanes complete a result word in the same cycle and
neither does in the next one. The packer's one-word skid writes the second
word in that next cycle.

The architecture plan spread segment starts by delaying each context's first
request and expected the beat ends to fall apart. Under egress back-pressure
or a source pause that spacing is lost, and two closes in one cycle then
shared the drain read and gave the second beat the next edge's tag. The fixed
close phases keep the spacing under any stall.

Feeder
------

The feeder requests one 16-edge beat per cycle on ``seg_req``. In cycle x it
decides on the context with ``P = (x + D) mod 144``, where D = 106 is the
request offset, so each context is considered once per 144 cycles, 38 cycles
after its close. The decision is skipped when the context has no more work in
the record, has not reached its start round, still has a beat in flight, has
fewer than 16 free edges in its ring, or when the request queue (the output
register and one skid entry) is full. A skipped context is considered again
144 cycles later.

At record start the feeder holds context c back for
``(c x (W + 512) / 16 + 72) / 144`` whole rounds of 144 cycles (integer
division), so that the contexts' segments start spread evenly over a segment
period. About 14.4 of a tile's 18 contexts are then in their result phase at
any time, and the egress load is even. The request carries the context and
the record index of the beat's first edge (``16b`` for beat b of segment 0,
``512s - W + 16b`` otherwise).

The source returns the beats in request order. The feeder writes the context
of every transferred request into a queue of 128 entries and takes each
ingress beat for the oldest one. A beat whose tag differs from it sets
ERROR.TAG and is written for the queued context all the same. The feeder
issues a request only while the queue and the requests not yet transferred
stay within 128 entries.

Inputs are registered at the west edge, and the beat is piped east along the
spine, one register a column, to its tile's column. There the tile's staging
register takes words 1 to 7 while word 0 is written, and the eight words are
written into the lane's edge buffer in eight cycles, each announced to the
tile on ``eb_word_valid``. Consecutive requests for one tile are 8 cycles
apart in the schedule, which matches the staging time. A source that pauses
and then bursts can bring two beats for one tile closer, so
``edge_in_ready`` is low while the tile of the next expected beat is still
writing its staging register.

Each slot k has a ring of 28 edges in words ``14k`` to ``14k + 13`` of its
lane's edge buffer. Words 126 and 127 are unused. The tile reports on
``eb_room`` whether a slot's ring holds at most 12 unfreed edges, so that a
beat fits.

Collector
---------

Each tile's result buffer holds a ring of seven words per entry (words ``7e``
to ``7e + 6``) and two tail words (126 and 127). Word w of a beat holds
results 2w (low half) and 2w + 1. Words 0 to 6 go to the entry's ring, and
word 7 goes to a free tail word. When the last word is written the tile sends
the entry, the tail used and the beat's tag on ``beat_*``.

Beside each tile's result buffer the collector has a queue of two beat
notices, an assembly register and an outgoing register of 512 bits each. For
each notice it reads the tail word first and then words 0 to 6, one a cycle,
and the SRAM read enable and address go to the tile as ``rb_free_*`` in the
cycle of each read, so the tile may reuse the word from the next cycle. A
sequence starts only when the previous one has issued its last read and the
outgoing register is free. A complete beat moves from the assembly register
to the outgoing register and waits there for its egress window.

Finished beats travel east on one 512-bit egress pipe with one register per
column, to the egress register and its one skid entry at the east edge. Each
column has a slot counter, and tile T may put its beat into column T mod 4
when that column's slot label is T, the pipe advances and no beat comes from
the west. This gives each tile one window in 8 cycles, or up to 16 results per
8 cycles, which is its peak output. The slot counters never stop, so
the windows keep their place against the close schedule through any stall.
The pipe stops while the egress register and its skid entry are both full.

A tail word is free only from the notice of its read, not from a forecast of
it. Under egress back-pressure the collector stops reading, the tile's room
check then holds the next closing edge, and no unread word is overwritten.

Memories
--------

All 24 SRAMs are ``fakeregfile_128x64`` macros (one read and one write port,
8.36 x 33.6 um) behind the wrapper ``sram_2p_128x64``. Both clock pins take
``clk`` and the write mask is tied high.

============== ===== =============== ============== ==================
Buffer         Count Writer          Reader         Use of 128 words
============== ===== =============== ============== ==================
edge buffer    16    feeder          its lane       9 rings of 14, 2 spare
result buffer  8     its tile        collector      18 rings of 7, 2 tails
============== ===== =============== ============== ==================

The kit's Verilog model of the macro has the wrong ports, so the project
models the macro from its Liberty and LEF pins (``sim/fakeregfile_128x64.v``).
Its Liberty is a single typical view, so sign-off derates it by 10 % and each
figure that depends on it is an estimate. Each SRAM counts 5 mW in the IR
analysis.

Clocks and resets
-----------------

``clk`` runs at 1.5 GHz (666.7 ps) in functional mode and at 200 MHz in scan
shift. ``axi_clk`` runs at 750 MHz and is made by a clock gate on ``clk``
whose enable is a phase detector on the input ``axi_phase``. Two clk
registers sample ``axi_phase``, and the gate passes the core edge after the
edge that samples it high following a low sample. You drive ``axi_phase`` from
the AXI master's divided clock, so the engine's ``axi_clk`` rises on the same
core edges as the master's clock. In shift mode ``scan_en`` holds the gate
open, and while ``rst_n`` is asserted the gate is open too, so that the
register block takes the reset.

The architecture plan derived ``axi_clk`` from a toggle register released by
``rst_n`` and required the master's divider to be released by the same
reset. Two such dividers can differ by a core cycle, which leaves 66 ps of
the 733 ps that sign-off assumes for the AXI ports. With ``axi_phase`` the
boundary carries the master's own phase.

Events between the two clocks cross as toggles, because a one-cycle ``clk``
pulse can fall between two ``axi_clk`` edges. A START write flips a toggle in
the register block and, at the same ``axi_clk`` edge, copies the
configuration registers into a record copy, which the core alone reads. An
AXI reset after the START clears the configuration registers but not that
copy. The record control on ``clk`` detects the flip and starts the record
unless one is running. In the record_start cycle it takes W and L, and each
tile column takes the configuration into its own held register set, both
from the record copy. The tiles, the feeder and the collector receive the
start pulse one cycle later, so that the configuration reaches the eastern
tiles within a tile's input budget. The record control keeps BUSY set for at
least 22 cycles from the record_start cycle, which covers the tiles' seeding, so that the
control unit and the tiles agree on when the engine is idle and a debug write
is either refused with ERROR.DBG or made. The
tag error toggle flips at most every second core cycle and holds a further
mismatch until it can flip, so that two mismatches within one ``axi_clk``
period still set ERROR.TAG.

Both resets are synchronous and active low.

=================== =========== ============== ===========================================
Reset               Clock       Minimum length Clears
=================== =========== ============== ===========================================
``rst_n``           ``clk``     16 cycles      the whole engine, register block included
``s_axi_aresetn``   ``axi_clk`` 4 cycles       the register block's AXI side and its
                                               configuration
=================== =========== ============== ===========================================

``rst_n`` is registered twice at the top and again in each tile and, on
``axi_clk``, in the register block, so that no ``clk`` path reaches the AXI
outputs. While it is
asserted all ready and valid outputs are low. ``s_axi_aresetn`` is registered
where it enters the register block. The engine keeps running through it on
the configuration that it captured at START. The interface document gives
what each reset does alone and with the other.

Floorplan
---------

The top is a rectangle of about 2:1. Tiles 0 to 3 form the north row and tiles
4 to 7 the south row, mirrored about the x axis, so that the pin edges of all tiles
face the spine. Channels between tiles are 10 um at most.

========================= ========================================================
Edge                      Pins
========================= ========================================================
west, within the spine    ``clk``, ``rst_n``, ``axi_phase``, ``edge_in_*``, ``seg_req_*``
east, within the spine    ``result_out_*``
south, middle fifth       ``s_axi_*``, ``s_axi_aresetn``, ``scan_*``
========================= ========================================================

The spine runs west to east in the order of the data. All SRAM signal pins are
on M4 along one 33.6 um edge at a 0.144 um pitch, and M1 to M4 are blocked over
the macro. Each tile's three SRAMs stand on their sides in a row along that
tile's edge of the spine, 3.24 um from it, with their pins towards the tile:
the south row turned MXR90, the north row R270, both with bit 0 to the west as
on the tiles. Each macro is centred under the tile pins that it serves (the lane
0 edge buffer, the result buffer, the lane 1 edge buffer) and pushed aside to
keep 1 um between macros, which 100.8 um of macros in a 104 um tile allows. A
macro's west edge lies on the 48 nm grid, so that every pin stands on an M5
track and takes a via straight up. Wires to the tile turn on M4 and M6 in the
gap, and wires to the spine cross the macro on M5 and M7. The SRAM rows and
their gaps have no cell rows. The spine's logic lies between the two rows with
every horizontal layer free, and its height follows from the top's own cells
at 52 % after the placement growth, which makes the top 454.0 x 232.5 um
on the tile of the frozen outline (105,549 um2, aspect 1.95). Upright pairs of macros facing each other
across 13 um channels in the middle of the spine, the layout before, left
3,831 router violations at the pins (Kobellite-GPLL Design Review, row C5).

Each pin's via needs an M4 patch for the layer's minimum area (0.084 um of a
0.024 um wire), and the router draws a run of patches that point east and a
run that point west; where two runs meet, two patches face each other within
the end-of-line keep-out. The top's routed stage repacks a window of pins round
each such pair from the router's own report, keeps a candidate only where the
router's checker counts fewer markers on the whole layout, and routes no net
again. On run engine-56 this took the router's 56 violations at 14 pairs to 19
at five, where pins whose vias stand on the pin lie between pins whose vias
are offset, too close for a patch each and the gaps between them.

A pin's via stands beside it where the router finds the centre track taken,
often by a wire to the spine that crosses the pin row on M5. With the pins
144 nm apart, each pin's M4 of at least 84 nm can start no more than 12 nm
further west than its neighbour's, so a via offset to the east a few pins
before one offset to the west leaves the pins between no room. The routed
stage therefore takes the offset vias within five pins of each marker that is
left, routes the nets on their centre tracks again under a temporary M5
obstruction there, then routes the pins' own nets again, and repacks the
patches once more. On runs engine-57 to engine-59 the router then leaves
no violation.

An ECO stage on the routed database follows, before the fill. It copies the
first gate of each failing clock-gate enable's logic, with an inverter where
the chain inverts, next to the clock gate, since a gate high in the tree
sees its clock about 200 ps before the mean that a port's budget counts from.
It also gives every port buffer that a tie cell drives a BUFx4, because the
flow's timing propagates the constant and times no transition on that net,
while sign-off holds its wire of about 87 um to the slew limit. Last, it puts
a delay cell before the pin of the register's input gate that each short
path from an input port enters, where that end has under 10 ps of hold at FF
or 20 ps at SS in the flow's reading: the project's flat timing check counts
the port budgets from the mean clock arrival of every register, the tiles'
too, and reads those ends about 4 ps worse at FF and 15 ps worse at SS. A
cell is kept only if every path through that pin keeps 20 ps of setup, so
only the short paths are delayed; on run engine-59 it placed 43 cells on the
egress register's inputs from ``result_out_ready``.

The kit's abstract of the SRAM starts its M4 supply rails 0.024 um from its
signal pins, where the technology asks 0.072 um between wide M4 and any other
M4, so every connection to a pin would break that rule. The layout and
sign-off use a copy of the abstract, written by ``flow/sram_abstract.py``, whose
rails start 0.100 um in, level with the macro's obstruction. An SRAM that
replaces the model must keep its supply that far from its pins.

The staging registers and collector stages are placed where their buses pull
them, along the ingress and egress pipes, since fencing them into the channels
overflowed the band of macros that stood across the spine then, and fencing
them by column around the result buffers overflowed the spine (run engine-21). The egress register sits at the east end and the register
block in the middle, reached by the AXI wires through the middle channel of
the south row.

Inside a tile, lane 0 lies on the west half and lane 1 on the east half, with
the register file between them. A band along the spine edge holds the
sequencer and the packer. The packer is fenced in the middle half of the band,
under the result-buffer pins, because left free it settled under one lane and
its wires to the other lane crowded that lane's routes. The edge-buffer pins
of each lane lie under that lane and the result-buffer pins under the middle.

The tile's core is sized for 68.5 % before the scan swap's growth, and the
tile lands at 72.1 % once the clock tree and the timing repairs are in, in a
die of 104.976 x 70.740 um (section Outline at freeze). The vertical layers M3
and M5 carry two thirds of its wire, so the global route keeps back 15 % of
their tracks, against 25 % of M4 and M6 and 40 % of M2. The lanes' first
stages, where the edge data from the pins meets the register file's read
data, are the most crowded place, and a placement that packs them does not
route (``runs/route_tile_outline.rst``).

Power grid and IR budget
------------------------

Tiles route and build their grid on M1 to M6, with supply pins on M6. The top
routes on M1 to M7 and carries power on M8 and M9, with via stacks through M7
to the tile pins and to the spine's own M1 to M6 grid. The static IR limit of
3 % per rail is shared out as 1.0 % for the tile and 2.0 % for the top,
because their drops add. The top takes the larger share because its current
comes from the bumps across the whole die and includes the SRAMs in the spine. A tile draws only its own current from M6 pins that lie
under the top's straps. The project's own check adds the two measured drops.

=========== ========== ========= ========= ==========================================
Layer       Level      Width     Pitch     Use
=========== ========== ========= ========= ==========================================
M1, M2      both                           cell rails
M5          tile       0.12 um   8.64 um   straps north to south, and one more of the
                                           net that the pattern leaves one-sided at
                                           the west and east edges
M6          tile       0.288 um  5.76 um   straps east to west, the tile's supply
                                           pins, and one VDD strap along the pin edge
M5          top        0.12 um   8.64 um   spine straps, and a VDD strap 0.96 um
                                           inside each end of the spine
M6          top SRAM   0.16 um   2.16 um   across each SRAM's M4 rails, by via stacks
M6          top        0.16 um   8.64 um   spine straps east to west
M7          top        0.288 um  8.64 um   spine straps north to south
M7          top SRAM   0.288 um  4.32 um   from M8 down to M6 over each SRAM
M7          top tile   0.544 um  4.32 um   from M8 onto each tile's M6 pins
M8, M9      top        2.0 um    8.64 um   die-wide power from the bumps
=========== ========== ========= ========= ==========================================

Sign-off counts each SRAM at 13.3 mW (its Liberty's power at the workload plus
the 5 mW of the limits), so the 24 SRAMs drew about 320 mW of the top's 606 mW
in the sign-off of run engine-16 (19 mA each). The top's grid is built to carry that current from M8 straight
down over each macro, and the runs behind it are in ``runs/power_engine.rst``.

Most of the tile's drop lies in the rails and the M5 straps. The M6 pitch sets
the length of M5 between feeds, and M6 has tracks to spare while M5 has none,
so the tile holds its drop with M6 straps at 5.76 um. Placement sees them at
8.64 um, and the grid is built again at 5.76 um once the cells are placed,
because the placer's routability estimate packs the lanes' first stages under
the denser straps (``runs/power_tile.rst``).
The tile's edge straps are recorded in ``runs/power_tile.rst``.

Clock trees
-----------

Each tile builds its own tree from its clock pin in the middle of the spine
edge. The tree builder balances the register file's 18 gated entries against
the free flops, and the tile's timing views carry the resulting insertion
delay (about 187 ps at SS and 109 ps at FF) as the clock pin's
``max_clock_tree_path``.

At the top the tree builder makes the register tree from the ``clk`` pin, so
that the 247 clock-gate branches, the AXI gate's among them, are balanced
against the free registers. The tiles and the SRAMs are taken off the clock
before it runs, because the builder would give them a macro tree of their own
that arrives well before the registers around them.

The tiles hang on a tree of their own. A trunk of ``BUFx12f`` buffers, one
every 60 um, runs from the ``clk`` pin along the spine to the middle of the
die. From there an H of three levels reaches the tile pins: one buffer for
each half, midway between its two columns, and one for each column, halfway
between the north and the south tile's pin, so that all eight pins are the
same distance from the trunk's end. The flow then compares the mean arrival at
the spine's registers with the tile pins' arrival plus the tiles' insertion
delay at SS, and puts ``BUFx4`` delay stages after the root of whichever tree
is early until the two lie within 10 ps.

Each SRAM clock pin loads like fifty flops, so it gets a buffer of its own,
fed where the nearest leaf buffer of the register tree is fed. The read clock
is then clocked with the spine registers that read the macro, which are
balanced with the tiles. The write clock is fed two tree levels further up,
so that it arrives early. The macro asks 50 ps of hold on its write inputs at
every corner, and the early write clock meets it with skew where hold buffers
in the channels would otherwise take the room that the pins' routes need.

Sign-off times each port against the mean arrival of the top's registers and
allows a port register 5 % of the period from it. Three groups of registers
whose timing is set by a port or by the tiles' pins are held off the stock
tree: the egress register with the collector's skid and beat flags (538
flops), the feeder's request register, skid entry and expect write pointer
(80) and the control unit's debug write register (110). The stock tree had
hung the egress register wherever its clustering fell, 36.7 ps after the mean
in sign-off (run engine-41) and 79.6 ps after it on another placement (run
engine-46). Each group gets a tree of its own, split at the median of its
longer side into four per level down to leaves of at most 36 flops, fed from
the trunk buffer nearest its root, and delay buffers at its root bring its
mean arrival to the registers' mean at SS once the tiles and the registers
are balanced (run engine-54). The delay buffers of that balance stand before
the root buffers, where each drives one buffer input. Right after the tree the
flow first speeds up late branches: in up to ten rounds, each port register
more than 15 ps after the mean at SS has the slowest buffer or clock gate on
its clock path replaced by the next stronger cell (``BUFx4`` to ``BUFx16f``,
``ICGx1`` to ``ICGx4``), below the flow's own trunk and balance buffers. It
then judges each leaf buffer by the mean offset of the port flops that it
drives: a leaf more than 15 ps late takes its input one tree level up, and one
more than 15 ps early gets a delay buffer in front. Clock gates are not
counted as port registers there, since a gate whose enable comes from a port
is early by the depth of its branch, and a delay buffer before it makes every
register behind it late (run engine-34). Done before any repair, this keeps
the egress register's inputs free of hold buffers. The routed stage does not
touch the tree: on the routed tree the paths into a moved leaf lost what its
ports gained (runs engine-29 and engine-30), and stronger cells and delay
buffers placed there left the ports further from the mean (run engine-39).
On the routed tree of run engine-54 the port registers lie 23.7 ps from the
mean at SS by the flow's estimate, and sign-off reads the port skew at 23.5,
19.4 and 17.3 ps at SS, TT and FF (top sign-off 6), within the
specification's 30 ps.

The top's tree nets keep the default width and spacing. With the builder's
double spacing on its upper levels, global routing led them round the crowded
spine, and single nets came out 240 to 480 ps slow (run engine-23).

The scan chains link the flops of each clock gate in a row, so that few shift
paths cross from one gated branch to another.

Test and scan
-------------

All flops are scan flops. ASAP7's SDFH flops have only QN and no
asynchronous reset, so the chains invert and all resets are synchronous. A
tile has eight chains and the top sixteen, made of the top's own flops and the
tile chains joined in series and balanced within 10 %. The scan ports stand
in the RTL, tied off, and the chains are stitched by location after the first
global placement. The test enable of all clock gates is ``scan_en``. A functional
run after scan starts with ``rst_n``.

Timing budgets
--------------

Targets hold at SS (0.63 V, 100 C) for setup and hold and at FF for hold, with
20 ps setup and 8 ps hold uncertainty and 5 % OCV on cells and nets.

================ ====== =========== ============ ===========
Ports            Mode   Input delay Output delay Clock
================ ====== =========== ============ ===========
``edge_in_*``    func   330 ps      300 ps       ``clk``
``seg_req_*``    func   330 ps      300 ps       ``clk``
``result_out_*`` func   330 ps      300 ps       ``clk``
``s_axi_*``      func   600 ps      600 ps       ``axi_clk``
all others       func   330 ps      300 ps       ``clk``
all              shift  1.0 ns      1.0 ns       ``clk`` at 5 ns
================ ====== =========== ============ ===========

Budgets count from the mean clock arrival at the port registers, so insertion
delay is not spent from them, and sign-off holds each port register within 30
ps of that mean. Each port is driven by ``BUFx4_ASAP7_75t_L`` and loaded with
4 fF.

Synthesis uses SLVT sparingly (0.33 % of the tile's cells, 0.06 % of the
top's) and repair adds LVT cells only; the specification allows SLVT on up to
28 % of the cells. The top's last routed step gives the cells of every path that
ends within 20 ps of failing setup their SLVT twins, which have the same
footprint and pins, so the routed wires stay as they are; a swap that left a
hold miss would be taken back. The margin covers the 9.5 ps by which sign-off
read the ready inputs worse than the flow's own session (run engine-54). The
egress register sits between its input budget and its output budget with the
ready input reaching its 538 load enables through LVT buffers and the
register's OAI322xp33 input mux, which has no stronger size: sign-off read
-20.5 ps there with the register clocked at the mean (top sign-off 6). On run
engine-56 the step swapped 3,357 cells, which puts SLVT on 3.5 % of the top's
cells, and the flow's routed setup went from -15.4 to +19.7 ps with hold at
+4.3 ps; sign-off read +17.0 ps of setup and +5.4 ps of hold (top sign-off 7).

Tile ports are registered at the tile edge. A register-to-register path
across the edge gives the tile 40 % of the period and the spine 60 %, so a
register port has 400 ps outside and 266.7 ps inside. On the SRAM paths the
macro's derated 240 ps read and 55 ps setup come off the cycle first. The
read data's rest is split the same way. An address or write output crosses
the spine only as a wire to its macro, so the spine keeps 245 ps of it and
the tile gets 366.7 ps, which leaves room at SS for the hold padding that the
macro's 55 ps hold needs at FF.

================================== ============== ===========
Tile path                          Outside delay  Inside time
================================== ============== ===========
register input or output           400 ps         266.7 ps
``eb_rdata`` (SRAM read data)      496 ps         170.7 ps
``eb_raddr``, ``rb_w*`` to SRAM    300 ps         366.7 ps
================================== ============== ===========

Sizes and margins
-----------------

Ring reserve
~~~~~~~~~~~~

A context consumes one edge in 9 cycles. Its ring holds 28 edges (14
words), and a request needs 16 free edges (8 words), so the request for the
next beat can be made once words 0 and 1 of the current beat are freed, at
the visit of its edge 2. Edge 3 is then in the hold register, and the context
runs through edges 3 to 14 before its closing edge 15 needs the next beat's
first word. That reserve is 13 visits, or 117 cycles, and it must cover the
whole path from the freed word to the new word in the ring.

================================================ ========== ============
Term                                             Cycles     Source
================================================ ========== ============
reserve, edge 2 to the closing edge              117        derived above
freed word to ``eb_room`` at the feeder          3          tile and feeder registers
request register                                 1          feeder
source round trip                                90 at most specification's bound
west register and spine pipe to column 3         4          feeder
edge-buffer write register                       1          feeder
word notice to the issue decision                1          tile register
margin                                           17
================================================ ========== ============

The feeder therefore decides on a context's request in a window of 30 to 47
cycles after that context's close, and the request offset D = 106 puts the
decision 38 cycles after the close, near the middle of the window. Of the 17
cycles of margin, 8 lie before the decision, so a source round trip can grow
to 99 cycles before a context runs dry. The cycle
model of the schedule (``model/schedule_model.py``) runs this arrangement at
W = 128 with a 90-cycle round trip and shows no bubble and 12.8 results per
cycle over three segment periods. The latencies in the table are the model's
and are checked by the bench runs on the RTL.

Result-buffer words
~~~~~~~~~~~~~~~~~~~

A beat's words are written over 144 cycles, one every second visit, and read
only after the beat closes, so all but the last must wait in the buffer. That
is seven words for each of 18 entries, or 126 words. The eighth word is written
at the close and read first. A tile's closes are at least 8 cycles apart and
its tail read follows its notice at once, so two tail words suffice, which
fills the 128 words exactly. The ring word 0 of the next beat is written 18
cycles after the close plus the pipeline, by which time the collector has read
it.

Cell counts and areas
~~~~~~~~~~~~~~~~~~~~~

The counts below are those of the synthesis run record (``runs/synthesis.rst``,
RTL of commit ``786415f``), taken before scan swap, the clock tree and timing
repair. Areas derived from them are estimates until a placed run is recorded.

=========================== ======= ======= ========== ===============
Level                       Cells   Flops   Cell area  Plan (cells)
=========================== ======= ======= ========== ===============
``gpll_tile``               25,896  7,318   3,866 um2  38,000
``gpll_engine`` own logic   52,799  24,522  9,239 um2  28,000
24 SRAMs                    24              6,742 um2
=========================== ======= ======= ========== ===============

The tile's core is sized from its netlist. Its cell area grows by about 12 %
through the scan swap, taps, repair and the clock tree, and at 72 % it needs
3,866 x 1.12 / 0.72 = 6,014 um2. For a 2:1 outline with a spine of height S
between the rows and channels of width c, a tile must be wider than tall by
S / 2 - 3c / 4. The floorplan gives the spine 65 um and the channels 9.94 um,
so a tile is 25 um wider than tall, about 91 x 66 um.

The die is then 4 x 91 + 3 x 9.94 + 2 x 2.16 = 398 um wide and 2 x 66 + 65 +
4.3 = 201 um tall, an aspect ratio of 1.98. The spine's contents alone would
fit in less. The top's 9,239 um2 of cells, grown by 5 % for the scan swap and
placed at 70 %, take 13,860 um2, and the 24 SRAMs with a 1 um halo take 24 x
10.36 x 35.6 = 8,850 um2, which over 398 um is a spine of 57 um. The 65 um
spine leaves its cells at about 57 % of the room beside the SRAMs.

The placed runs of both levels (run records ``runs/place_tile_pins.rst`` and
``runs/place_engine_pins.rst``) size the cores from the same netlists with the
growth that they measure. Their figures rest on placement only, and the top's
on the tile's placed views, so they stay estimates until both levels route.

================================ ================== ===================================
Item                             Derived above      Placed run
================================ ================== ===================================
tile outline                     91 x 66 um         94.6 x 69.7 um (tile-07)
tile cell area after growth      4,330 um2 (12 %)   4,591 um2 (19 %), 72.0 % utilized
die                              398 x 201 um       412.6 x 208.2 um, 1.98:1 (engine-07)
spine height                     65 um              64.5 um
spine rows filled                57 %               73 % (14,265 um2 in 19,600 um2)
================================ ================== ===================================

The top grows far more than the 5 % allowed above, because timing repair
buffers its wide buses and hold repair pads its shift paths and the SRAMs'
write inputs. At 60 % of its free rows (68 um) the spine's detailed route did
not converge, so it is sized for 45 % at the measured growth, which makes it
86.1 um tall and the outline 450.6 x 248.1 um, an aspect ratio of 1.82. The
route record ``runs/route_engine.rst`` gives the runs behind this.

The top's own logic is 1.9 times the plan's estimate and 6 % under the
specification's ceiling of 56,000 cells. Most of it is the collector's two
512-bit registers per tile and the feeder's staging, progress table and
request queue. Cells that timing repair adds at the top come out of that 6 %.

Outline at freeze
~~~~~~~~~~~~~~~~~

The specification's outline at freeze allows a tile die of 7,500 um2 and a
top die of 106,000 um2. The frozen tile's routed cell area is 5,219 um2, so
at 72 % its core is about 7,250 um2. With a spine of 83 um and channels of
9.936 um, a tile is 83 / 2 - 3 x 9.936 / 4 = 34.05 um wider than tall. The
core then snaps to 258 rows and 1,924 sites:

================================ ====================================
Item                             Value
================================ ====================================
tile core                        103.896 x 69.660 um, 7,237 um2
tile die                         104.976 x 70.740 um, 7,426 um2
tile utilization, routed         72.1 % (route-35)
top width                        4 x 104.976 + 34.128 = 454.0 um
top height                       2 x 70.740 + 83 + 4.32 = 228.8 um
top die                          103,883 um2, aspect 1.98
================================ ====================================

The top's aspect stays within 1.90 to 2.10 for spines of 70.4 to 93.1 um,
and its die under 106,000 um2 for spines up to 87.6 um.

SRAM area
~~~~~~~~~

Each macro is 8.36 x 33.6 um = 280.9 um2, so the 24 macros take 6,742 um2.
On their sides, a tile's three macros take 3 x 33.6 + 2 x 1 = 102.8 um of a
105 um tile edge. Each row of macros, with its 3.24 um gap to the tiles and a
1 um halo to the logic, takes 12.69 um (47 rows) of the spine's height.

Pins against the tile edge
~~~~~~~~~~~~~~~~~~~~~~~~~~

With two lanes a tile has 580 signal pins: 172 for the edge buffers, 72 for
the result-buffer write, 38 for beat and free notices, 200 for debug access,
75 for configuration, 17 for scan and 6 for clock, reset, strap and start.
Along a 91 um edge that is 6.4 pins per um. M5 (48 nm pitch) at every second
track gives 10.4 pins per um, so the pins fill 61 % of the edge on M5 alone,
which leaves room to keep each group under its lane or the middle.

At the top, the west edge carries 562 pins (``clk``, ``rst_n``,
``axi_phase``, 522 of ingress and 37 of requests) beside the spine's logic,
61.3 um between the SRAM rows. M4 at every second track gives 638 places and
M6 at every second track 479, so the pins fill 50 % of the two layers. The east edge carries 537 egress
pins alike on M4 and M6, and the south edge's 140 AXI and scan pins stand on
M5 and M7 in its middle fifth.

Changes against the architecture plan
-------------------------------------

==================================== ====================================================
Change                               Reason
==================================== ====================================================
frequency term ``m * i``             the plan's per-edge term leaves a TIE that
                                     alternates by about 0.005 UI when gaps vary
next-edge look-ahead                 gives m without a second read or a tenth stage
fixed beat schedule (close phases)   keeps a tile's closes 8 cycles apart and the drain
                                     read unshared under any stall
tail word freed by its read notice   a forecast of the read let a stalled tile
                                     overwrite an unread tail word
``axi_phase`` input                  the AXI port had neither its clock nor its
                                     phase at the boundary
source drops requests on ``rst_n``   beats of the old record could answer the new
                                     record's requests; ERROR.TAG flags a stray beat
one staging register per tile        the schedule brings a tile at most one beat in 8
                                     cycles, so its lanes share one (8 x 448 flops in
                                     place of 16 x 448)
two 512-bit registers per collector  a beat is read while the one before it waits for
stage                                its egress window, so reads never wait on it
==================================== ====================================================

Each of the first six changes has a row in the design review (Kobellite-GPLL
Design Review) with the failing case that it prevents. The last two change
only the cost of the plan's units.

RTL freeze
----------

The RTL is frozen at commit ``1538f4d``, the last change to ``rtl/``, which
took the feeder's load muxes out. Every RTL change after it needs a reason
from a report, a review or a failing test, written in its commit message.
Layout fixes after the freeze are made in the flow's scripts or as scripted
ECO stages on the routed database.

=========== ============================================= ============================
Commit      Change                                        Reason
=========== ============================================= ============================
``3eaff0c`` the top's per-column copies of the record     sign-off's RTL comparison
            configuration held in registers of their own  read the arrays as one
            generate block, joined by assignments         memory with mixed write
                                                          clocks and stopped
``a484e82`` the collector's skid entry loads on every     sign-off's third top run:
            push, and the egress register loads by a      -37.0 ps from
            data-path enable instead of a clock gate      result_out_ready to the skid
                                                          gate's enable, clocked 221 ps
                                                          before the mean
``eb88b5a`` the feeder issues no request in the cycle of  the feeder unit bench's case
            record_start                                  restart_longer: a stray
                                                          request after a shorter
                                                          record (design review, L6)
``6154db2`` the control unit registers the tiles'         sign-off's fourth top run:
            acknowledges and takes the addressed tile's   -24.4 ps at SS on 42 ends of
            read data one cycle after its acknowledge,    the debug read buses from
            as a two-cycle path; a debug command takes    the east tiles into the
            one clk cycle more                            debug data register
``6226558`` the register block copies the configuration   the bench's axi_reset run: an
            at the edge that takes START, and the control AXI reset after START gave
            unit and the tile columns take W, L and the   the tiles a zero
            gains from that copy in one cycle; a write    configuration; the registers
            that meets either reset takes no effect; BUSY run: debug writes after an
            lasts at least 22 cycles from record_start    empty record were lost
                                                          without ERROR.DBG
=========== ============================================= ============================

The first change keeps the function and the register count, the second the
function, and the third and fifth mend faults. The fifth adds the record
copy's 93 registers and a 5-bit counter in the control unit. The fourth keeps
the function and adds eight registers and one cycle to a debug command, which the register block's
DBG_BUSY handshake absorbs. The read data's paths into the debug data
register have two cycles in the functional constraints; the assertion
``dbg_data_steady`` checks in every simulation that the data taken did not
change in the cycle before, and fails when the register takes the data at the
acknowledge itself. A first form of the change, which registered each half's
selected data instead (commit ``aadbe73``), left those registers beside the
control unit after placement and the paths from the tiles 35 to 41 ps short
on global routes, so it was replaced. The synthesized top is proved equal to
the RTL after each.
