Kobellite-GPLL Design Review
============================

The architecture plan was reviewed before design work began, against the
requirements and the plan alone, by working concrete cases through it. Rows R1
to R11 are the findings of that review. Rows L1 to L5 are failing cases found
later, each of which held for the plan and is fixed in the specification. Row
L6 is a failing case of the RTL found by a unit bench and fixed in the RTL,
and row L7 a timing miss of the plan's debug read found by the top's sign-off
and fixed in the RTL and the constraints. Rows L8 and L9 are failing cases of
the register block and the record control found after sign-off and fixed in
the RTL. Rows C1 to C5 record the changes of
the specification against the plan, each with the failing case that it
prevents, since a change of the architecture gets the same review. Row S6 is
case 6 of the plan's second review, which asked for throughput at every source
round trip under the fixed schedule.

Bench runs are named by their ``+test`` argument, and each of them compares
every egress beat (data and tag) with the reference model. The sign-off
bench runs all twelve, ``test=mixed`` and ``test=slow_sink`` included. A severity of
serious means that the plan would have failed its function or a target.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The edge buffer reads on a clock edge and delivers 240 ps later. With
       the address in S0 the edge arrives in S2, a cycle after S1 needs it.
       A tenth stage would need ten contexts per lane and 140 words per
       buffer.
     - serious
     - The sequencer decides one cycle ahead and registers the edge-buffer
       address in S-1.
     - sign-off timing of the tile (``eb_rdata`` budget) and the flat timing
       script; ``test=workload`` at full rate
   * - R2
     - Both lanes of a tile complete a result word in the same cycle, about
       every second cycle at peak, and the result buffer takes one word a
       cycle.
     - serious
     - The packer holds a one-word write skid, which the room check counts.
     - packer assertion ``skid_room``; ``test=workload`` at peak rate
   * - R3
     - The SRAM has its 212 signal pins on M4 along one 33.6 um edge and
       blocks M1 to M4. Six macros rotated to face a tile need 201.6 um of a
       95 um column.
     - serious
     - Each tile's three macros stand on their sides in a row along its edge
       of the spine, pins towards the tile (C5). The upright pairs that
       answered this first are replaced.
     - the top's floorplan script and the floorplan check of the placed top
       (macro orientation)
   * - R4
     - The drain read of beat 31 of a segment came after the segment's last
       write and returned the next segment's tag and count.
     - serious
     - The drain read is addressed in S6 of the closing edge, three cycles
       before that edge's write lands, and returns the entry before it.
     - every run's tag check; ``test=warmup_edges`` runs past one turn of
       the 144 contexts
   * - R5
     - Ring word 0 was freed only after the whole beat was read, 12 cycles
       after the close, while the next word's room check came after 10.
       Every beat then cost a bubble: 16 x 512 / 672 = 12.19 results per
       cycle.
     - serious
     - The collector frees each word as it reads it, and the schedule
       leaves word 0 read before it is needed again.
     - ``test=workload``, which fails below 12.8 results per cycle or with
       a bubble in steady state; ``make check-throughput`` (S6)
   * - R6
     - The AXI clock's toggle register was reset by ``rst_n`` with the gate
       state during reset unstated. Held shut, the register block misses its
       reset. Held open without resetting the block, AXI runs at 1.5 GHz.
       The phase after ``rst_n`` was not visible outside.
     - serious
     - The gate is open while ``rst_n`` is asserted, and ``rst_n`` resets
       the register block. ``s_axi_aresetn`` alone resets only the
       register block. The phase now comes from ``axi_phase`` (C4).
     - ``test=core_reset``, ``test=axi_reset``, ``test=both_resets``
   * - R7
     - Segment 0 with W > 0 has no warm-up. Its seed edge gave no result,
       so it had 511 results, which broke beat framing and mixed its tags
       with segment 144.
     - serious
     - Segment 0 starts with its edge count at W, and a seed edge in the
       result range gives TIE 0 and bit count 0.
     - ``test=smoke`` (W = 128), ``test=warmup_edges`` (W = 0 and 256),
       ``test=gains`` (random W)
   * - R8
     - A source that pauses and then bursts can bring two beats for one lane
       a few cycles apart, while the lane's staging register still holds
       the first.
     - serious
     - ``edge_in_ready`` is low while the next beat's tile is still writing
       its staging register.
     - ``test=latency`` (pauses and bursts near the end of a record) with
       the feeder's assertion ``staging_free``
   * - R9
     - The eight collector stages, four lanes' staging and the egress
       register in one spine segment need 110 % of its area after halos,
       and 1,024 wires converge there.
     - serious
     - Each tile has its own collector stage, beats travel east on one
       512-bit egress pipe, and the spine is sized from its contents. The
       placer puts the stages where their buses pull them. Fencing them
       beside their SRAMs overflowed the SRAM band and was dropped.
     - placed runs engine-07 (spine rows 73 % full, 10 overflowed edges)
       to engine-09 in the run table; the routed top
   * - R10
     - The ring reserve must also cover the feeder's own latency, so a source
       round trip of 100 cycles starves some contexts.
     - minor
     - The specification bounds the source round trip at 90 cycles.
     - ``test=latency`` (round trip up to 90, and a 101-cycle record in
       which tile columns 0 and 1 must keep every beat),
       ``test=workload`` (90 throughout), ``make check-throughput`` (S6)
   * - R11
     - A 300 ps output budget cannot hold a 300 ps clock insertion to the
       east port registers.
     - none
     - Not adopted. Budgets count from the mean clock arrival at the port
       registers, so insertion is not spent from them. The tree must still
       hold each port register within 30 ps of that mean.
     - sign-off's clocks and sdc checks
   * - L1
     - The integrator corrected the frequency once per edge instead of per
       UI. At a 5000 ppm offset with gaps alternating 1 and 5 UI the TIE
       alternates by about 0.005 UI where it should settle to 0. A
       bit-exact model written from the same formula cannot see it.
     - serious
     - The frequency term is m times the integrator, with m the UI count to
       the next edge from the buffered next timestamp, inside the nine
       stages (C1, C2).
     - ``tests/model/run_frequency.sh``: the specification's rule settles
       within 2 x 2^-24 UI and the plan's rule alternates by 0.0053 UI on
       the same edges; every bench run bit-exact against the model
   * - L2
     - Under egress back-pressure a tile could overwrite an unread tail
       word, because its room check forecast that the word would be read in
       time.
     - serious
     - The collector reads the tail word first and the tile counts it free
       only from that read's notice. The close schedule keeps a tile's
       closes 8 cycles apart (C3).
     - ``test=stalls`` (sink ready 55 % of cycles), ``test=slow_sink`` (one
       beat in five, in long stretches) and ``test=mixed``
   * - L3
     - Two beats of one tile closing in the same cycle shared the single
       drain read, so the second got the next edge's tag (beat index + 1,
       or segment + 144 at a segment change).
     - serious
     - A tile's closing edges issue only at distinct close phases, so two
       closes never meet (C3).
     - packer assertion ``single_close`` in ``test=stalls`` and
       ``test=latency``
   * - L4
     - The AXI port had neither its divided clock nor its phase at the
       boundary. Two dividers released by one ``rst_n`` can differ by a core
       cycle, which leaves 66 ps where sign-off assumes 733 ps.
     - serious
     - The input ``axi_phase`` carries the master's divided clock and
       ``axi_clk`` follows it (C4).
     - ``test=core_reset``, ``test=axi_reset``, ``test=both_resets``,
       ``test=registers``; sign-off timing of the ``s_axi_*`` ports on
       ``axi_clk``
   * - L5
     - After a reset in the middle of a record, beats of the old record
       could answer the new record's requests.
     - serious
     - The source must drop its outstanding requests on ``rst_n``, before
       its release. The ingress tag check flags a stray beat (ERROR.TAG).
     - ``test=core_reset``: a reset in mid-traffic with requests
       outstanding, then a stray beat, a reset while all 128 requests are
       outstanding and no beat has been returned, and a reset behind a
       stalled sink while the engine holds the most beats that it can, the
       last two followed by a clean record with ERROR at 0. Without warm-up
       every beat taken stays in the engine until its results leave, so the
       most that it can hold behind a stalled sink is 310 beats, which are
       two for each context (one as results and the next as edges, which
       leaves its ring no room for a request), two at each tile's collector
       stage, four on the egress pipe and two at the egress register and its
       skid entry.
   * - L6
     - A record started without a core reset right after a shorter one
       gets one stray request. In the cycle of the feeder's start pulse its
       decision stage still holds a context of the old record, whose next
       segment lies below the new length, and the request register is
       cleared only by ``rst_n``. That context's stream is then one beat
       off, so its results are wrong (a record of 432 segments after one of
       200 gave 1,536 wrong results).
     - serious
     - The feeder issues no request in the cycle of its start pulse (commit
       ``eb88b5a``, after the RTL freeze). ``test=registers`` (40 segments
       after 30) and ``test=gains`` (random lengths) start longer records
       without a reset and passed before the fix only because the context in
       the decision stage at the start pulse had no work in the new record.
     - ``tb/unit/run_feeder.sh`` cases ``restart_longer`` (seen to fail before
       the fix) and ``restart_shorter``
   * - L7
     - The debug read data of the east tiles cross half the spine into the
       control unit's eight-way selection and debug data register in one
       cycle: 24.4 ps short at SS on 42 ends in the top's fourth whole
       sign-off.
     - serious
     - The control unit registers the tiles' acknowledges and loads the
       debug data register one cycle after the addressed tile's acknowledge,
       from data that the tile set with the acknowledge and holds until its
       next command; the functional constraints give the paths through the
       tiles' read-data pins two cycles (commit ``6154db2``, after the RTL
       freeze). A debug command takes one clk cycle more.
     - RTL assertion ``dbg_data_steady`` in every bench run (seen to fail when
       the register takes the data at the acknowledge); ``test=registers``
       (debug window); sign-off timing of the top
   * - L8
     - An AXI reset first sampled at or just after a START write's handshake.
       The control unit took W and L one core edge before the tile columns
       took their copy, and the reset cleared the configuration between
       them, so the feeder ran the written record while the tiles ran a zero
       configuration. A START that the reset dropped still started a record.
     - serious
     - The register block copies the configuration at the edge that takes
       START, and the control unit and the columns read only that copy, in
       one cycle; a write that meets either reset takes no effect (commit
       ``6226558``, after the RTL freeze).
     - ``test=axi_reset`` (reset first sampled 0 to 4 AXI cycles after the
       handshake: no record at 0, the written record bit-exact from 1 on;
       fails before the fix)
   * - L9
     - A debug write 8 to 20 clk cycles after an empty record's START. The
       control unit ended BUSY two cycles after record_start while the tiles
       still seeded their entries, so a tile refused the write alone and
       ERROR.DBG stayed clear; a debug read after DONE could return an entry
       that changed later.
     - serious
     - BUSY lasts at least 22 cycles from record_start, past the last seed
       write of every tile (commit ``6226558``).
     - ``test=registers`` (debug writes and reads 6 to 40 cycles after an
       empty record's START, and writes round the last beat of one-segment
       records; fails before the fix)
   * - S6
     - The request offset (D = 106) and the egress phase are fixed for a
       90-cycle source round trip. A shorter round trip brings the words
       earlier against the same close phases, so the schedule was not shown
       to keep full rate at any other round trip.
     - none
     - No fix needed. The schedule model gives 12.8 results per cycle with
       no bubble at every round trip from 1 to 90, and the bench does at 1,
       45 and 90. Beyond 90 the reserve holds to 99 cycles for tile column
       3, 100 for column 2, 101 for column 1 and 102 for column 0.
     - ``make check-throughput`` (``tests/throughput/run_round_trips.sh``),
       which also sees the loss at 100; ``test=latency`` (101-cycle record)
   * - C1
     - Frequency term ``m * i`` in place of the plan's per-edge ``i'``.
       Without it, data with varying gaps gives a TIE that follows the gap
       pattern (L1).
     - serious
     - Adopted. The integrator before the update is used, so the product
       is formed beside the gain products and the round trip stays at nine
       cycles.
     - as L1
   * - C2
     - Next-edge look-ahead. Without it, m needs a second edge-buffer read
       per visit (a read port at 200 %) or a stage that waits for the next
       edge (ten contexts, as in R1).
     - serious
     - Adopted. Each visit reads one word, and odd visits take t from a
       9 x 32 hold register. The next beat's first word is now needed at
       the closing edge, which the ring reserve covers.
     - every bench run bit-exact against the model; ``test=latency`` and
       ``test=workload`` at a 90-cycle round trip
   * - C3
     - Fixed close phases (beat schedule). Without them a stall or pause
       brings two closes of a tile together, so the drain read is shared
       (L3) and the two tail words run out (L2).
     - serious
     - Adopted. A closing edge issues only at its phase, which adds no
       bubble in steady state. At record start a first beat can wait up to
       143 cycles, which shows only in the start-up ramp.
     - ``test=stalls``, ``test=latency``, ``test=workload`` (``bubbles`` 0
       and the ramp figures)
   * - C4
     - ``axi_phase`` input in place of a divider released by ``rst_n``.
       Without it the AXI ports can be a core cycle out of phase (L4).
     - serious
     - Adopted. The master must drive ``axi_phase`` with its divided clock,
       as the integration notes state.
     - as L4
   * - C5
     - SRAMs on their sides in two rows along the tile edges, in place of
       upright pairs across the middle of the spine (R3). In a pair, 146
       signal pins at a 0.144 um pitch fan out into a 13 um channel, and the
       band of macros leaves only M5 to M7 to the spine's horizontal wires
       over 35 um of its height. The router left 4,922 violations, 3,831 of
       them on M4 at the pins (run engine-25). Each tile's three macros
       need 100.8 um of its 104 um width, so they fit one row per tile
       where R3's six macros of a column did not.
     - serious
     - Adopted. A south macro stands MXR90 and a north one R270, with bit 0
       to the west as on the tiles, under the tile pins that it serves and
       3.24 um from the tile. Every pin lies on an M5 track and takes a via
       straight up. Wires to the spine cross the macro on M5 and M7, and
       the spine's logic keeps all horizontal layers between the two rows.
       The kit's abstract starts its M4 supply rails 0.024 um from the
       pins, closer than the 0.072 um that wide M4 needs, so the layout
       uses a copy whose rails start level with the macro's obstruction.
     - the floorplan check (macro orientation); the top's detailed route
       and sign-off's routing check

What was run
------------

The runs below were made on the RTL as frozen, with the change of commit
``3eaff0c``, and the benches of this revision.

=============================================== ==========================================================
Run                                             Result
=============================================== ==========================================================
``tb/run.sh``, the twelve sign-off bench runs   all pass, 29 s together with the longer
                                                ``test=core_reset`` (RTL of ``7476663``)
``make check-throughput``                       model: 12.8 results per cycle, no bubble at every round
                                                trip from 1 to 90; bench workload: 12.8 and 0 at 1, 45
                                                and 90; both see the loss at 100 (11.42, 497 beats)
``test=latency``, 101-cycle record              tiles 0, 1, 4 and 5 keep all 576 beats, tiles 2, 3, 6
                                                and 7 lose 247 to 251
``test=core_reset``, most requests outstanding  reset with 128 requests outstanding and no beat taken;
                                                the 40-segment record after it has no mismatch and
                                                ERROR reads 0
``test=core_reset``, most beats held            reset with 310 beats held behind a stalled sink (4,935
                                                taken, 4,625 sent), 2,544 results held back and no
                                                request outstanding, after 14 single beats were let out
                                                to fill the egress pipe. No context's ring had room for
                                                a request, and nothing moved while the 144 entries were
                                                read. The 150-segment record after it has no mismatch
                                                and ERROR reads 0 (``tb/run.sh``, RTL of ``7476663``).
                                                The four-state simulator passes the same run after two
                                                single beats. A copy of the bench whose source answers
                                                the clean record's first request with a beat of the old
                                                record fails with 511 mismatches.
``make check-feeder``                           10 cases pass, up to L = 2^18 - 1 at W = 0, 128 and
                                                256, ``restart_longer`` among them since the L6
                                                fix; it failed before
``tb/gpll_tile_tb.sv``, ``test=ports``          passes on the RTL
mutant draw of the top, ``--only mutants``      29 of 30 and 19 of 20 caught
mutant draw of the tile, ``--only mutants``     26 of 30 and 19 of 20 with the top's bench, 30 of 30
                                                and 20 of 20 with the port bench added
``tests/model/run_frequency.sh``                2 passed, 0 failed; its settled check fails on the
                                                plan's rule
``make signoff`` at ``9c0334b``                 every step passes: SIGNOFF PASS at the tile (tile
                                                sign-off 9) and the top (top sign-off 8, with the
                                                longer ``test=core_reset`` in its bench and mutant
                                                draw, 29 of 30 and 19 of 20 caught), and the own checks
``test=axi_reset``, START against an AXI reset  reset first sampled at the handshake's edge: no record,
                                                no response; 1 to 4 AXI cycles later: the written
                                                record bit-exact, configuration registers 0 after the
                                                reset (RTL of ``6226558``). On the RTL before, lag 1
                                                ran the tiles on a zero configuration (1,023 of 1,024
                                                results wrong) and lag 0 started an empty record
``test=registers``, debug commands round an     writes 6 to 40 cycles after an empty record's START
empty record                                    refused with ERROR.DBG up to 22, made from 24; reads
                                                steady once DONE shows; writes 2 cycles before to 4
                                                after the last beat made or refused. On the RTL
                                                before, 8 of 18 writes were lost with ERROR 0
tile sign-off 11 and top sign-off 11            SIGNOFF PASS at both levels on the mended RTL (flow of
                                                ``56c0b2f``); flat timing passes (hold +5.4 ps at FF)
=============================================== ==========================================================

The segment counter of the feeder was said to wrap for records longer than
2^18 - 144 segments. The unit bench sets every context to lap 1819 or 1820
just after record start and checks each request's segment and first edge, the
stop at L and every edge-buffer write up to L = 2^18 - 1. These cases pass:
the lap is 11 bits and reaches 1821, and the segment is 19 bits, so nothing
wraps below the specification's limit. The cases were not run on a feeder
that wraps.

The release build (tile of route-37, top of run engine-41, commit
``6e98f72``) had one whole sign-off run at each level (tile sign-off 7, top
sign-off 5). The tile's passes, with every mutant caught once the tile port
bench runs beside the top's bench. The top's stayed open on routing (25
markers at five pairs of SRAM pins), setup from ``seg_req_ready`` (-23.2 ps)
and port skew (36.7 ps at SS). On the build of engine-54 (commit ``304496b``), top sign-off 6 stayed open on
routing (70 markers at 14 pairs of SRAM pins) and setup from
``result_out_ready`` into the egress register (-20.5 ps). On the build of
engine-56 (flow of commit ``9fc1bbe``), top sign-off 7 passed 28 checks and
stayed open on routing (24 markers at five pairs of SRAM pins). On the latest
build (top of run engine-57, flow of commit ``9c0334b``), whose routed stage
also routes again the nets at SRAM pins whose vias stood beside their pins,
one ``make signoff`` printed SIGNOFF PASS at both levels: tile sign-off 9 and
top sign-off 8, 29 checks, with routing at no violation, open or short, slack
in every mode at every corner (+17.0 ps setup at SS, +5.4 ps hold at FF), the
two-cycle exceptions of row L7 and the clock check with the port skew at
23.5 ps, so the spine of row R9 now routes clean. A clean checkout of
the same commit gave the same verdicts after its ``make test``. On the build
of the register-block mend (top of run engine-59, flow of commit
``56c0b2f``), tile sign-off 11 and top sign-off 11 printed SIGNOFF PASS with
+14.2 ps of setup at SS and +5.4 ps of hold at FF. The sign-off records hold
every run.
