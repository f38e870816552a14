Kobellite-GPLL Engine Interface
===============================

The engine (``gpll_engine``) takes edge timestamps on a 512-bit ingress
channel, asks for them on a segment request channel, and sends the results on
a 512-bit egress channel. You configure and start it through an AXI4-Lite
register block. All channels except AXI4-Lite run on ``clk``. The AXI4-Lite
port runs on ``axi_clk``, which the engine makes from ``clk`` in phase with
``axi_phase``. The loop arithmetic, the numbering of segments and contexts
and the schedules that the protocols below refer to are in the specification
(Kobellite-GPLL Engine Specification).

Top ports
---------

======================= ===== ===== =========== ==================================================
Port                    Dir   Width Clock       Function
======================= ===== ===== =========== ==================================================
``clk``                 in    1                 core clock, 1.5 GHz (200 MHz in scan shift)
``rst_n``               in    1     ``clk``     core reset, synchronous, active low
``axi_phase``           in    1     ``clk``     the AXI master's divided clock
``edge_in_valid``       in    1     ``clk``     ingress beat valid
``edge_in_ready``       out   1     ``clk``     ingress beat accepted
``edge_in_data``        in    512   ``clk``     16 edges
``edge_in_tag``         in    8     ``clk``     context of the beat
``seg_req_valid``       out   1     ``clk``     request valid
``seg_req_ready``       in    1     ``clk``     request accepted
``seg_req_context``     out   8     ``clk``     context, 0 to 143
``seg_req_edge``        out   27    ``clk``     record index of the beat's first edge
``result_out_valid``    out   1     ``clk``     egress beat valid
``result_out_ready``    in    1     ``clk``     egress beat accepted
``result_out_data``     out   512   ``clk``     16 result words
``result_out_tag``      out   23    ``clk``     segment and beat index
``s_axi_aresetn``       in    1     ``axi_clk`` AXI reset, synchronous, active low
``s_axi_awaddr``        in    12    ``axi_clk`` write address
``s_axi_awvalid``       in    1     ``axi_clk``
``s_axi_awready``       out   1     ``axi_clk``
``s_axi_wdata``         in    32    ``axi_clk`` write data
``s_axi_wstrb``         in    4     ``axi_clk`` byte strobes
``s_axi_wvalid``        in    1     ``axi_clk``
``s_axi_wready``        out   1     ``axi_clk``
``s_axi_bresp``         out   2     ``axi_clk`` OKAY, or SLVERR for an unmapped address
``s_axi_bvalid``        out   1     ``axi_clk``
``s_axi_bready``        in    1     ``axi_clk``
``s_axi_araddr``        in    12    ``axi_clk`` read address
``s_axi_arvalid``       in    1     ``axi_clk``
``s_axi_arready``       out   1     ``axi_clk``
``s_axi_rdata``         out   32    ``axi_clk`` read data
``s_axi_rresp``         out   2     ``axi_clk`` OKAY, or SLVERR for an unmapped address
``s_axi_rvalid``        out   1     ``axi_clk``
``s_axi_rready``        in    1     ``axi_clk``
``scan_en``             in    1                 scan shift enable, low in functional mode
``scan_in``             in    16    ``clk``     scan chain inputs
``scan_out``            out   16    ``clk``     scan chain outputs
======================= ===== ===== =========== ==================================================

Normal operation
----------------

You write the configuration registers, then START. The engine seeds its 144
contexts, asks for edges on ``seg_req``, takes them on ``edge_in`` and sends
each result beat on ``result_out``. STATUS.DONE is set when the record's last
result beat has left the egress. EDGES, RESULTS and CYCLES then hold the
record's counts. A record of L segments takes ``512L + W(L - 1)`` edges in
``(L + (L - 1) W / 512) x 32`` ingress beats and gives ``512L`` results in
``32L`` egress beats.

Segment requests
----------------

A request transfers in a cycle where ``seg_req_valid`` and ``seg_req_ready``
are both high. It asks for one beat of 16 consecutive record edges for one
context. ``seg_req_edge`` is the record index of the first edge: ``16b`` for
beat b of segment 0, and ``512s - W + 16b`` for beat b of segment s >= 1,
counting the warm-up beats. A context's requests come in stream order. The
engine makes at most one request per cycle and has at most 128 outstanding.
``seg_req_valid`` stays high with its payload until the request transfers.

You must return the beats on ``edge_in`` in request order, each with
``edge_in_tag`` equal to its request's context, and each no later than 90
cycles after its request's transfer for full throughput. A later beat is
still taken, but the context may then stall. When ``rst_n`` is asserted you
must drop all outstanding requests before ``rst_n`` is released.

Edge ingress
------------

A beat transfers in a cycle where ``edge_in_valid`` and ``edge_in_ready`` are
both high. ``edge_in_data[32j+31:32j]`` holds edge j of the beat, j = 0 to 15,
in stream order. You may pause between beats for any number of cycles.

``edge_in_ready`` is low while ``rst_n`` is asserted, while no request is
outstanding, and while the tile of the next expected beat is still writing
the previous beat from its staging register, which takes 8 cycles from its
transfer. ``edge_in_ready`` is a register, so it takes a request into
account from the second cycle after the request transfers. A beat is taken
for the oldest outstanding request. If its tag
differs from that request's context, ERROR.TAG is set and the beat is still
written for the requested context.

Result egress
-------------

A beat transfers in a cycle where ``result_out_valid`` and
``result_out_ready`` are both high. Once ``result_out_valid`` is high, it
stays high and ``result_out_data`` and ``result_out_tag`` hold until the
transfer. ``result_out_data[32r+31:32r]`` holds result r of the beat, r = 0 to
15. ``result_out_tag`` is ``{segment[17:0], beat[4:0]}``.

A segment's 32 beats leave in beat order. Beats of different segments
interleave in the order of the tiles' close schedule, so you sort them by tag.
While ``result_out_ready`` is low the engine stops reading its result buffers,
its tiles then hold their closing edges and later every edge, and its feeder
stops requesting. No result is lost or reordered.

Word and beat formats
---------------------

===================== ====== ====================================================
Item                  Bits   Layout
===================== ====== ====================================================
edge                  32     UI modulo 4096, 12 integer and 20 fraction bits
result word           32     TIE in 31:8 (signed, 2^-24 UI), bit count in 7:0
ingress beat          512    edge j in bits 32j + 31 to 32j
egress beat           512    result word r in bits 32r + 31 to 32r
egress tag            23     segment in 22:5, beat index in 4:0
edge-buffer word      64     odd edge in 63:32, even edge in 31:0
result-buffer word    64     result 2w + 1 in 63:32, result 2w in 31:0
context entry         96     tag 95:78, edge count 77:68, integrator 67:40,
                             phase 39:0
===================== ====== ====================================================

Registers
---------

The register block decodes byte addresses 0x000 to 0xFFF. Address bits 1:0
are ignored, so an unaligned address reaches the word that holds it, for
reads and writes alike. It honours byte strobes and answers OKAY, or SLVERR
with read data 0 for an address that is not listed. Reset values apply after either reset unless a row says
otherwise.

========= ============ ====== ============ ============================================================
Address   Name         Access Reset        Fields
========= ============ ====== ============ ============================================================
0x000     ID           RO     0x47504C4C   engine identifier
0x004     CTRL         WO     0            bit 0 START, self-clearing, ignored while busy
0x008     STATUS       RO     0            bit 0 BUSY, bit 1 DONE, bit 2 DBG_BUSY
0x00C     ERROR        RW1C   0            bit 0 TAG, bit 1 DBG, bit 2 START
0x010     WARMUP       RW     0            bits 4:0 W / 16, a value above 16 stores 16
0x014     KP           RW     0            bits 15:0 kp
0x018     SP           RW     0            bits 4:0 sp
0x01C     KI           RW     0            bits 15:0 ki
0x020     SI           RW     0            bits 4:0 si
0x024     I0           RW     0            bits 27:0 I0, read sign-extended to 32 bits
0x028     SEGMENTS     RW     0            bits 17:0 record length L in segments, 0 for an empty record
0x030     EDGES        RO     0            edges accepted at the ingress
0x034     RESULTS      RO     0            results sent at the egress
0x038     CYCLES       RO     0            core cycles while busy
0x040     DBG_ENTRY    RW     0 (rst_n)    bits 7:5 tile, bits 4:0 entry
0x044     DBG_CTRL     WO     0            bit 0 READ, bit 1 WRITE
0x048     DBG_DATA0    RW     0 (rst_n)    entry bits 31:0
0x04C     DBG_DATA1    RW     0 (rst_n)    entry bits 63:32
0x050     DBG_DATA2    RW     0 (rst_n)    entry bits 95:64
========= ============ ====== ============ ============================================================

CTRL and DBG_CTRL read as 0. Fields not listed read as 0 and ignore writes.

STATUS.BUSY is set from the START write until the record is done.
STATUS.DONE is set when the record's last result beat has left the egress and
cleared by the next START. The counters are cleared by START and count on
``clk``. A read of EDGES, RESULTS or CYCLES returns the count of at most 2
``clk`` cycles before the read's address handshake. DONE is set within 4
``clk`` cycles after the last result beat transfers, and CYCLES then holds
the ``clk`` cycles from the START write's handshake to that transfer, less 3.

ERROR.TAG is set by an ingress beat whose tag differs from the expected
context, ERROR.DBG by a refused debug write and ERROR.START by a START while
busy. Writing 1 to a bit clears it.

The debug window reaches any context entry. You write DBG_ENTRY, then
DBG_CTRL.READ, and when STATUS.DBG_BUSY is low again DBG_DATA0 to DBG_DATA2
hold the entry. For a write you set DBG_DATA0 to DBG_DATA2 and DBG_ENTRY,
then DBG_CTRL.WRITE. A write is refused while the engine is busy, which sets
ERROR.DBG and leaves the entry and DBG_DATA as they were. A write leaves
DBG_DATA as written, and a read reloads it. If both bits are set, the command
is a write. An entry number above 17 reads as 0 and ignores writes. A record
with SEGMENTS at 0 sets DONE, with no request, once the tiles have seeded
their entries: a STATUS read or a START handshaked 28 or more ``clk`` cycles
after its START write's handshake finds the engine idle, and one handshaked
earlier finds it busy. Once STATUS shows DONE without BUSY, no entry changes
until the next START.

Resets
------

Both resets are synchronous and active low. All ready and valid outputs are
low while the logic behind it is in reset.

================== =========== =============== ==============================
Reset              Clock       Minimum length  Registered
================== =========== =============== ==============================
``rst_n``          ``clk``     16 cycles       twice at the top, then once in each
                                               tile and in the register block
``s_axi_aresetn``  ``axi_clk`` 4 cycles        once in the register block
================== =========== =============== ==============================

The engine's own registers clear in one cycle of either reset, because every
valid, pointer, count and toggle register takes the reset directly and the
AXI clock gate is open while ``rst_n`` is asserted. The registers without a
reset (data paths and the SRAMs) are written before they are read again.
``rst_n`` reaches the tiles and the register block after three registers, which delay it but keep its length. The minimum
lengths leave the rest of the time to the AXI master and the edge source on
the same resets: 16 core cycles are eight periods of the master's divided
clock, and 4 ``axi_clk`` cycles cover a master that registers its own reset
twice.

================================ ======================== ======================== ========================
State                            ``rst_n`` alone          ``s_axi_aresetn`` alone  both
================================ ======================== ======================== ========================
record in progress               stopped, all results     continues on the         stopped
                                 in flight dropped        captured configuration
context entries                  kept, seeded again by    kept                     kept, seeded again by
                                 START                                             START
rings, schedules                 cleared                  kept                     cleared
``seg_req``, ``edge_in``,        valid and ready low      unaffected               valid and ready low
``result_out``
AXI transfer in flight           dropped, no response     dropped, no response     dropped, no response
AXI ready and valid outputs      low                      low                      low
configuration registers          0                        0                        0
ERROR flags                      0                        0                        0
BUSY, DONE, counters             0                        kept (from the core)     0
debug window and DBG_BUSY        0                        kept                     0
``axi_clk``                      follows every ``clk``    follows ``axi_phase``    follows every ``clk``
                                 edge                                              edge
================================ ======================== ======================== ========================

After ``rst_n`` is released the engine is idle and waits for START. After
``s_axi_aresetn`` is released the register block takes an AXI access from
the first ``axi_clk`` cycle in which its ready output is high. A debug
command that is in progress during ``s_axi_aresetn`` completes, and its
result is kept.

A write takes effect at the ``axi_clk`` edge after its address and data have
both been taken, unless the register block sampled ``s_axi_aresetn`` low at
the edge that took the later of the two. The reset then drops it. A START
takes the record's whole configuration at the edge at which it takes effect,
so a START that meets an AXI reset either starts no record or starts the
record as configured before the reset, and its response is dropped while the
reset is low.

Where requests meet
-------------------

====================================================== ============================================================
Case                                                   Outcome
====================================================== ============================================================
seed or debug write and a lane write on one entry,     cannot occur, because seed and debug writes are made only
or on any entry of the same lane                       while the tile is idle; the lane write would take the
                                                       lane's write bus and an assertion fails
drain read at a segment change                         returns the entry before the closing edge's write, so
                                                       the last beat of segment s carries tag s and beat 31
two closing edges in one tile and cycle                cannot occur under the close schedule; an assertion fails
AXI read and write of one register at once             the read returns the value before the write
write of the configuration while busy                  stored, and used from the next START
START while busy                                       ignored, ERROR.START set
START write and ``s_axi_aresetn``                      dropped if the reset is sampled low at the edge that
                                                       completes the write's address and data, else taken and
                                                       run on the configuration before the reset
START or debug write within 4 ``clk`` cycles of the    taken, or refused with its ERROR bit; which one is free
last result beat's transfer
debug command while DBG_BUSY                           ignored
write of DBG_ENTRY or DBG_DATA while DBG_BUSY          ignored
debug read while busy                                  served, returns the entry at one cycle
debug write while busy                                 refused, ERROR.DBG set
ERROR event and its write-one-to-clear in one cycle    the flag stays set
beat for a full ring                                   cannot occur, because a beat is requested only when its
                                                       ring has room for it
ingress beat with a wrong tag                          taken for the expected context, ERROR.TAG set
ingress beat with no request outstanding               not taken, ``edge_in_ready`` is low
source pause                                           lanes idle once their rings run dry; no result is lost
burst after a pause                                    ``edge_in_ready`` low while the next beat's tile is still
                                                       writing its staging register
stalled sink                                           the egress beat holds; tiles and feeder stop in turn;
                                                       no result is lost or reordered
====================================================== ============================================================

Tile ports
----------

``gpll_tile`` has the parameter LANES (2, or 1). Vectors carry lane l at
``[w*l +: w]``. All outputs are driven by registers and all inputs go to a
register first, except ``eb_rdata``, which goes to the lane's operand register.
The widths below are for two lanes.

==================== ===== ===== ========================================================================
Port                 Dir   Width Function
==================== ===== ===== ========================================================================
``clk``              in    1     core clock
``rst_n``            in    1     core reset, registered twice at the top
``tile_id``          in    3     tile number T, a strap
``record_start``     in    1     one-cycle pulse: capture ``cfg_*`` and seed the entries
``cfg_warmup``       in    5     W / 16
``cfg_kp``           in    16    kp
``cfg_sp``           in    5     sp
``cfg_ki``           in    16    ki
``cfg_si``           in    5     si
``cfg_i0``           in    28    I0
``eb_ren``           out   2     edge-buffer read enable per lane
``eb_raddr``         out   14    edge-buffer read address per lane
``eb_rdata``         in    128   edge-buffer read data per lane, straight from the SRAM
``eb_word_valid``    in    2     the feeder writes one word of a slot this cycle
``eb_word_slot``     in    8     slot of that word per lane
``eb_room``          out   18    per slot, the ring holds at most 12 unfreed edges
``rb_wen``           out   1     result-buffer write enable
``rb_waddr``         out   7     result-buffer write address
``rb_wdata``         out   64    result-buffer write data
``beat_valid``       out   1     a result beat has closed
``beat_entry``       out   5     its entry
``beat_tail``        out   1     its tail word, 126 or 127
``beat_tag``         out   23    its segment and beat index
``rb_free_valid``    in    1     the collector reads a result-buffer word this cycle
``rb_free_addr``     in    7     address of that word
``dbg_req``          in    1     debug command
``dbg_write``        in    1     the command is a write
``dbg_entry``        in    5     entry, 0 to 17
``dbg_wdata``        in    96    entry value to write
``dbg_ack``          out   1     debug command done
``dbg_rdata``        out   96    entry after the command
``scan_en``          in    1     scan shift enable
``scan_in``          in    8     scan chain inputs
``scan_out``         out   8     scan chain outputs
==================== ===== ===== ========================================================================

Tile protocols
--------------

``record_start`` is a one-cycle pulse in the same cycle at all tiles, and
``cfg_*`` must hold their values in that cycle and the next. The tile
registers the pulse, captures ``cfg_*`` one cycle later, restarts its cycle
counter, clears its rings and result bookkeeping, and seeds its 18 entries in
the 18 cycles that follow. Its cycle 0 of the beat schedule is two cycles
after ``record_start``. The tile registers ``rst_n``, so it takes
``record_start`` and its other inputs from the second cycle in which
``rst_n`` is high.

The edge-buffer read is a clocked SRAM read. The SRAM samples ``eb_raddr``
and ``eb_ren`` at the edge after the tile drives them, and the tile captures
``eb_rdata`` one cycle later. A word announced on ``eb_word_valid`` is written
at the end of that cycle and may be read from the next. The feeder writes a
beat of a slot only while that slot's ``eb_room`` bit is high, as seen when
it made the request. ``eb_room`` counts a word from the second cycle after
its ``eb_word_valid``. After ``record_start`` the feeder samples ``eb_room``
and writes words from the second cycle on.

The tile writes the result buffer through ``rb_*``, at most one word a
cycle. ``beat_valid`` is high in the same cycle as ``rb_wen`` for the beat's
last word, so a read from the next cycle on finds all words of the beat.
Words 0 to 6 of the beat are at ``7 x beat_entry + w`` and word 7 at
``126 + beat_tail``. The collector must read the tail word first and report
each word on ``rb_free_*`` in the cycle of its read. A word is free for the
tile from that notice on.

A debug command is a one-cycle ``dbg_req`` with its operands. The tile
answers with a one-cycle ``dbg_ack`` three cycles later, with
``dbg_rdata`` holding the entry after the command. A debug write is made only
between records: after the record's last beat notice, and from the 20th cycle
after ``record_start``. ``dbg_rdata`` then shows the new value. With LANES = 1
the entries are 0 to 8, and higher entry numbers read as 0 and ignore writes.
