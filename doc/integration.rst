Kobellite-GPLL Engine Integration Notes
=======================================

The engine is delivered as a hardened top (``gpll_engine``) that contains
eight copies of a hardened tile (``gpll_tile``) and 24 SRAM macros. It needs
one core clock, the phase of the AXI master's clock, an edge source, a result
sink, an AXI4-Lite master, power on M9 and scan access. Ports, protocols and
registers are specified in the interface document (Kobellite-GPLL Engine
Interface) and the timing budgets in the specification (Kobellite-GPLL Engine
Specification, section Timing budgets). The views that you integrate, the pin
places and the keep-outs are listed in the hand-off document (Kobellite-GPLL
Engine Hand-off Views).

Clocks and axi_phase
--------------------

``clk`` is the digitizer's 64-way deserialized sample clock at 1.5 GHz. Your
AXI4-Lite master must run on ``clk`` divided by two, and you drive its divided
clock, or the register that divides it, into ``axi_phase``. The engine samples
``axi_phase`` on ``clk`` with the input budget of an ordinary ``clk`` port and
opens its ``axi_clk`` gate for the core edge after the one that first samples
it high. If your master's clock rises at core edge n, ``axi_clk`` rises at
edge n + 2, so both clocks rise on the same core edges and the AXI ports are
timed as ordinary synchronous ports on a 1.333 ns clock with the budgets of
600 ps in and out. Note that ``axi_clk`` is high for one core pulse (333 ps)
in each period, because it is a gated ``clk``. ``s_axi_aresetn`` is timed
with the other AXI inputs on ``axi_clk``.

Keep ``axi_phase`` toggling on every core cycle while the engine is in
functional mode. If it stops, ``axi_clk`` stops and the register block
answers nothing. In scan shift ``scan_en`` holds the gate open.

The architecture plan made ``axi_clk`` from a toggle register and asked that
the master's divider be released by the same ``rst_n``. Do not rely on that.
Two dividers released by one reset can differ by a core cycle, and the AXI
ports then have 66 ps where their budget assumes 733 ps.

Resets
------

Both resets are synchronous and active low.

================== =========== ============== =====================================
Reset              Clock       Minimum length Clears
================== =========== ============== =====================================
``rst_n``          ``clk``     16 cycles      the whole engine, register block
                                              included
``s_axi_aresetn``  ``axi_clk`` 4 cycles       the register block's AXI side and its
                                              configuration
================== =========== ============== =====================================

``rst_n`` is registered twice at the west edge and once more in each tile and
in the register block, so its effect reaches them three cycles late but with
its full length. While it is asserted all ready and valid outputs are low,
and the ``axi_clk`` gate is open from two cycles after ``rst_n`` falls until
two cycles after it rises, so ``axi_clk`` then follows every ``clk`` edge.
Your master must not run AXI transfers during ``rst_n``. The 16 cycles are
eight periods of the master's divided clock, and the 4 ``axi_clk`` cycles
cover a master that registers its own reset twice.

On ``rst_n`` the edge source must drop every outstanding request before
``rst_n`` is released. The engine forgets its outstanding requests at the
reset, and a beat of the old record that arrives after it would be taken for
the first request of the new record. The engine flags such a beat with
ERROR.TAG only when its tag differs from the expected context, so a stray
beat for the same context is not seen.

After ``rst_n`` the engine is idle and waits for START. After
``s_axi_aresetn`` alone the engine keeps running on the configuration that it
captured at START, and the register block takes an access from the first
``axi_clk`` cycle in which its ready output is high. The interface document
gives what each reset does alone and with the other.

Edge source
-----------

The source answers each request on ``seg_req`` with one beat of 16 edges on
``edge_in``. It must keep these rules:

* It returns the beats in the order of the requests, each tagged on
  ``edge_in_tag`` with its request's context. The engine takes every beat for
  its oldest outstanding request.
* Its round trip, from the cycle in which a request transfers to the cycle in
  which its beat is first offered with ``edge_in_valid``, is at most 90
  cycles. A longer round trip is still correct but costs throughput, since
  the contexts then run out of edges. The specification's ring reserve
  (Kobellite-GPLL Engine Specification, section Ring reserve) leaves 9
  cycles of margin beyond the 90. With a fixed round trip the testbench's
  workload run (W = 128, 432 segments, seed 10, RTL of commit ``6226558``)
  gave 12.8 results per cycle up to 99 cycles, 11.42 at 100, 10.04 at 101,
  8.65 at 102 and 6.50 at 105.
* It can take one request and deliver one beat per cycle, so that the engine
  reaches 16 edge updates per cycle.
* It drops all outstanding requests on ``rst_n``, as above.

The engine has at most 128 requests outstanding, and ``edge_in_ready`` is low
for a beat whose tile is still writing the previous beat from its staging
register (8 cycles from its transfer).

Result sink
-----------

A result beat transfers in a cycle where ``result_out_valid`` and
``result_out_ready`` are both high. Once ``result_out_valid`` is high it
stays high, and ``result_out_data`` and ``result_out_tag`` hold, until the
transfer. A beat holds 16 results. Its tag is ``{segment[17:0], beat[4:0]}``,
the 32 beats of a segment leave in order, and segments interleave, so the
sink sorts beats by tag.

With a warm-up of W = 128 edges, 512 of every 640 edge updates give a result,
so the engine sends 12.8 results, or 0.8 beats, per cycle on average, and one
beat per cycle at most. For 12.8 results per cycle the sink must take every
beat in the cycle in which it is offered. Each stall can hold a tile's next
close for a round of 144 cycles, so the rate falls with any stall. The sink
may stall at any time. The engine then stops reading its result buffers, its
tiles hold their closing edges and the feeder stops requesting, and no result
is lost or reordered. The testbench's workload run (W = 128, 432 segments,
90-cycle round trip, seed 10, RTL of commit ``6226558``) measured these rates
with the sink's ready held low in the first cycles of each period:

=============================== ===================
Sink stall                      Results per cycle
=============================== ===================
none                            12.80
1 cycle in 100                  12.54
1 cycle in 20                   11.85
1 cycle in 5                    10.12
20 cycles in 100                8.90
=============================== ===================

The sustained workload of the testbench measured 12.8 results per cycle with
no bubble in both sign-off runs of the latest build: tile sign-off 11 and top
sign-off 11 on run engine-59 (flow of commit ``56c0b2f``), as in every
sign-off since tile sign-off 7 and top sign-off 5.

Tile views and abstract
-----------------------

The top is timed and routed against the tile's abstract and timing views,
which the hand-off document lists with their paths.

================= ===========================================================
View              Content
================= ===========================================================
LEF               104.976 x 70.740 um outline, 580 signal pins on M5 along
                  the south edge, ``VDD`` and ``VSS`` straps on M6 as supply
                  pins, M1 to M6 blocked
Liberty, SS       0.63 V, 100 C, clock insertion 179.1 ps
Liberty, TT       0.70 V, 25 C, clock insertion 131.8 ps
Liberty, FF       0.77 V, 0 C, clock insertion 105.4 ps
netlist           the routed tile's Verilog netlist, functional and physical
================= ===========================================================

The figures are those of the tile of run route-37, and each insertion delay
is the table's value for a rising clock at the sharpest edge.

Each Liberty view is written in a session with only its own corner loaded,
from the functional SDC without the driving-cell lines. With several corners
loaded, the fast view takes the slow clock-to-output and hides hold misses at
the top. The top's clock tree is balanced to the tile's insertion delay at SS.
In run engine-41 the tiles' registers have a mean clock arrival of 450.6 ps at
SS, and the mean of each group of the spine's registers lies between 448.7 and
480.5 ps. The south row of tiles is placed mirrored about the x axis so that
the pin edges of all tiles face the spine.

Port budgets
------------

The tile's ports are registered at its edge. A register-to-register path
from tile to spine or back gives the tile 40 % of the 666.7 ps period and the
spine 60 %. Paths to and from the SRAMs first take the macro's derated 240 ps
read and 55 ps setup off the cycle. An address or write output reaches its
SRAM by a wire across the 3.24 um gap between the tile and its row of SRAMs,
so the spine keeps 245 ps of that path and the tile the rest.

======================================= ============ ============ ==========
Tile path                               Outside, max Outside, min Inside
======================================= ============ ============ ==========
register inputs and outputs             400 ps       0 ps         266.7 ps
``eb_rdata`` from the SRAM              496 ps       196 ps       170.7 ps
``eb_ren``, ``eb_raddr``, ``rb_w*``     300 ps       -55 ps       366.7 ps
to the SRAM
======================================= ============ ============ ==========

At the top, the budgets of the specification hold against the mean clock
arrival at the port registers, and sign-off keeps each port register within
33.3 ps (5 % of the period) of that mean. In the constraints the top's inputs
are driven by ``BUFx4_ASAP7_75t_L`` and its outputs loaded with 4 fF.

Power hook-up
-------------

The engine has one supply, ``VDD``, and its ground, ``VSS``. The top's supply
pins are its M9 straps, 2.0 um wide at an 8.64 um pitch (52 of ``VDD`` and 52
of ``VSS`` in run engine-41), over M8 straps of the same size. Via stacks drop
through M7 to the tiles' M6 supply pins and to the spine's own M1 to M6 grid,
and M7 straps at a 4.32 um pitch feed each SRAM from M8. A tile's M6 straps,
at a 5.76 um pitch with one more ``VDD`` strap along its pin edge (13 of
``VDD`` and 12 of ``VSS`` in run route-37), are its supply pins.

The static drop limit of 3 % per rail is shared as 1.0 % inside a tile and
2.0 % in the top, because their drops add.

============== ========= ========= ==============================================
Level          VDD       VSS       Run
============== ========= ========= ==============================================
tile           0.76 %    0.78 %    tile sign-off 11, route-37, build of ``56c0b2f``
top            1.36 %    1.07 %    top sign-off 11, engine-59, build of ``56c0b2f``
tile and top   1.65 %    1.44 %    own combined check, build of ``56c0b2f``
============== ========= ========= ==============================================

These are the figures of the latest build, and each level meets its share.
The top's worst ``VDD`` drop lies at a clock buffer of the tiles' tree and its
worst ``VSS`` drop at a clock leaf buffer, both in the spine's east half. The SRAM grid's
halo stands at the macros' ends only, so the spine's M5 straps reach the rows
next to the SRAM rows; with a halo on the long sides those rows were fed from
their ends only and dropped 40 % (top sign-off 4, engine-31).

The top's figure counts 13.3 mW for each SRAM, which is its typical
Liberty's power at the workload (8.3 mW) plus the 5 mW that the
specification counts, so it is an estimate. The analysis feeds every M9 strap
along its length, and you must do the same. In the sustained workload the top
draws 604.5 mW at TT, tiles and SRAMs included (top sign-off 11, engine-59,
build of ``56c0b2f``), with each tile at the 27.9 mW of its own sign-off.
The project's power report on the same inputs gives the top 553.0 mW at SS
and 601.0 mW at TT, each tile 23.1 mW at SS (``runs/power_report.rst``). All
these figures are estimates for the same reason.

Scan
----

The top has 16 scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, with
the enable ``scan_en``. Each chain joins 1,632 or 1,633 of the top's own flops
with four tile chains in series, and holds 5,719 or 5,720 flops. A tile has
eight chains of 1,021 or 1,022 flops. Scan shift runs at 200 MHz with
``scan_en`` high, which also opens all clock gates. The chains are built of
SDFH flops, which have only an inverted output, so each flop inverts the data
that passes it and your patterns must count the inversions along each chain.
In the RTL the scan outputs are tied low, and the chains are stitched in the
layout. After scan you must assert ``rst_n`` for its 16 cycles before
functional operation.

``make check-scan`` covers the chains on the final netlists. It traces every
chain of both levels against the flow's chain records, then shifts a pattern
through each chain in the simulator and checks what comes out at
``scan_out``, and its failing case breaks one chain. It passed on the latest
build (tile of run route-37, top of run engine-59, flow of commit ``56c0b2f``),
with the top's 16 chains of 5,719 to 5,720 flops and the tile's 8 chains of
1,021 to 1,022 (``runs/own_checks.rst``).

In shift mode, top sign-off 11 (engine-59) meets setup with 3.6 ns to spare
at SS and hold with +5.4 ps at FF, with the tiles as timing views. Timed flat
with the tiles' netlists and clocks, hold in shift mode reads +10.0 ps at SS
and +5.4 ps at FF (the project's own check, ``runs/own_checks.rst``).

Hand-off
--------

``make views`` builds, for each level, the GDS, the LEF, the functional and
the physical netlist, SPEF at SS, TT and FF and the SDC of each mode, and for
the tile Liberty at SS, TT and FF, and reads each view back. The hand-off
document lists them with what each is for and what was not built or checked.
