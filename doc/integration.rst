Kobellite-GPLL Engine Integration Notes
=======================================

The engine is delivered as a hardened top (``gpll_engine``) that contains
eight copies of a hardened tile (``gpll_tile``) and 24 SRAM macros. It needs
one core clock, the phase of the AXI master's clock, an edge source, a result
sink, an AXI4-Lite master, power from M9 and M8, and scan access. Ports,
protocols and registers are specified in the interface document
(Kobellite-GPLL Engine Interface) and the timing budgets in the specification
(Kobellite-GPLL Engine Specification, section Timing budgets).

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
answers nothing. The gate is also open from two cycles after ``rst_n`` is
asserted until two cycles after it is released, and ``axi_clk`` then follows
every ``clk`` edge, so your master must not run AXI transfers during
``rst_n``. In scan shift ``scan_en`` also holds the gate
open.

The architecture plan made ``axi_clk`` from a toggle register and asked that
the master's divider be released by the same ``rst_n``. Do not rely on that.
Two dividers released by one reset can differ by a core cycle, and the AXI
ports then have 66 ps where their budget assumes 733 ps.

Edge source
-----------

The source answers each request on ``seg_req`` with one beat on ``edge_in``.
It must keep these rules.

* It returns the beats in the order of the requests, each tagged with its
  request's context.
* Its round trip, from the cycle in which a request transfers to the cycle in
  which its beat is first offered with ``edge_in_valid``, is at most 90
  cycles. A longer round trip is still correct but costs throughput, since
  the contexts then run out of edges.
* It can take one request and deliver one beat per cycle, so that the engine
  reaches 16 edge updates per cycle.
* It drops all outstanding requests when ``rst_n`` is asserted, before
  ``rst_n`` is released.

The last rule matters after a reset in the middle of a record. The engine
forgets its outstanding requests on ``rst_n``, and a beat of the old record
that arrives after the reset would be taken for the first request of the new
record. The engine flags such a beat with ERROR.TAG only when its tag differs
from the expected context, so a stray beat for the same context is not seen.

Result sink
-----------

The sink takes one 16-result beat per cycle at most and may stall at any
time. At 12.8 results per cycle it must accept 80 % of the cycles on
average. Beats of one segment arrive in order and segments interleave, so the
sink sorts them by ``result_out_tag``.

Tile views and abstract
-----------------------

The top is timed and routed against the tile's abstract and timing views.

================= ===========================================================
View              Content
================= ===========================================================
LEF               outline, pins on M5 along the south edge, M6 supply pins,
                  routing blockage on M1 to M6
Liberty, SS       0.63 V, 100 C, written from the routed tile
Liberty, FF       written from the routed tile
netlist           the routed tile's Verilog netlist
================= ===========================================================

Each Liberty view is written in a session with only its own corner loaded,
from an SDC without the driving-cell lines. With several corners loaded, the
fast view takes the slow clock-to-output and hides hold misses at the top.
The top's clock tree is balanced to the tile's internal insertion delay that
the views give. The south row of tiles is placed mirrored about the x axis so
that the pin edges of all tiles face the spine.

Port budgets
------------

The tile's ports are registered at its edge. A register-to-register path from
tile to spine or back gives the tile 40 % of the 666.7 ps period and the spine
60 %. Paths to and from the SRAMs first take the macro's derated 240 ps read
and 55 ps setup off the cycle. An address or write output reaches its SRAM
by a wire across the pair channel, so the spine keeps 245 ps of that path and
the tile the rest.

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
30 ps of that mean. In the constraints the top inputs are driven by
``BUFx4_ASAP7_75t_L`` and the outputs loaded with 4 fF.

Power hook-up
-------------

The engine has one supply, VDD, and its ground, VSS. The top carries them on
M8 and M9 and drops via stacks through M7 to the tiles' M6 supply pins and to
the spine's own M1 to M6 grid. A tile's M6 straps are its supply pins, at a
4.32 um pitch. You feed the top's M8 and M9 straps (1.6 um wide at a 34.56
um pitch) from the bumps. The static IR
limit of 3 % per rail is shared as 1.0 % inside a tile and 2.0 % in the top,
with 5 mW counted for each SRAM, and holds only if your bumps are no farther
apart than the sign-off analysis assumed.

Scan
----

The top has 16 scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, made of
its own flops and the tiles' chains (8 a tile) in series and balanced within
10 %. Scan shift runs at 200 MHz with ``scan_en`` high, which also opens all
clock gates. The chains are built of SDFH flops, which have only an inverted
output, so each flop inverts the data that passes it and your patterns must
count the inversions along each chain. In the RTL the scan outputs are tied
low, and the chains are stitched in the layout. After scan you must assert
``rst_n`` before functional operation.

Hand-off
--------

``make`` builds these views for each level: GDS, LEF, the routed netlist,
SPEF at each corner, the SDC of each mode, and for the tile Liberty at SS and
FF. The runs behind them and what they met are recorded in the run table.
