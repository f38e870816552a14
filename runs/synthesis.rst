Synthesis
=========

Both levels are synthesized flat at the slow corner (SS, 0.63 V, 100 C)
against their functional constraints, with LVT and SLVT cells, registers kept
by name and polarity, and the units kept as modules so that they can be
counted. ``make synth-tile`` and ``make synth-engine`` run it, and
``tools/README.rst`` describes the tool and its settings. The slack below is
synthesis's own estimate of the layout, with port budgets counted from the
registers' clock edge as sign-off counts them. Counts are taken before scan
swap, the clock tree and timing repair, which add buffers but no logic. The
tile's figures are those of commit ``786415f``.

Tile
----

The tile has 25,896 cells, 7,318 of them flip-flops and 18 clock gates, in
3,866 um2 of cell area. The estimate meets the 666.7 ps clock with 6 ps to
spare, and 13.25 % of the cells are SLVT, against the specification's 28 %.

================ ======== ========== ============= =================
Unit             Cells    Flip-flops Area (um2)    Plan (cells)
================ ======== ========== ============= =================
lane 0           7,479    1,936      1,110         9,000
lane 1           7,511    1,936      1,111         9,000
register file    4,526    1,782      780           12,000
packer           3,224    908        457           4,000 (both)
sequencer        2,659    555        330
tile top         497      201        78
**total**        25,896   7,318      3,866         38,000
================ ======== ========== ============= =================

The plan's 38,000 includes scan, the clock tree and buffers, which the
netlist does not hold yet. The register file comes out at about a third of
its estimate, and its read trees map mostly to OAI22 and OAI322 cells. The
lanes come out about a sixth under theirs. The packer and sequencer together
are 5,883 cells against 4,000. Their largest registers are the packer's 18
holding registers (576 flip-flops), its map of busy result-buffer words (128)
and the sequencer's shadow edge counts (180).

LANES stays at 2. The tile is well inside the specification's ceiling of
76,000 cells and the sign-off command's size for one level, and one lane a
tile would halve the throughput.

The latest path runs from the captured integral shift (``si``) into the
integral increment in stage S5 of lane 1. The first build, at medium effort
and with the clock tree's depth charged to every output, missed the clock by
9 ps at the result-buffer write data ports. Counting the port budgets from
the registers' clock edge and building at high effort met it.

=============================== ========== ============ =========== ==========
Build of the tile               Cells      Flip-flops   Slack (ps)  SLVT (%)
=============================== ========== ============ =========== ==========
medium effort, tree at ports    28,461     7,038        -9          15.0
high effort, budgets at edge    28,353     7,038        +5          16.5
RTL of commit 786415f           25,896     7,318        +6          13.25
=============================== ========== ============ =========== ==========

Engine
------

With the tile as a black box, the engine's own logic has 53,545 cells, 26,013
of them flip-flops and 247 clock gates, and 24 SRAM macros, which take 6,605
um2 of the 16,177 um2 of cell area. The estimate meets the 666.65 ps clock
with 1 ps to spare, and 2.17 % of the cells are SLVT. These figures are those
of commit ``e6089f1``.

================== ======== ========== =========== ==========================
Unit               Cells    Flip-flops Area (um2)  Plan (flip-flops)
================== ======== ========== =========== ==========================
feeder             25,486   11,816     4,420       7,168 staging, 2,048 pipe
collector          24,185   13,238     4,657       4,096 stages, 2,048 pipe
control            1,739    342        207
register block     1,456    308        181
engine top         679      309        6,711       (SRAM macros)
**total**          53,545   26,013     16,177      28,000 cells
================== ======== ========== =========== ==========================

The top's own logic is 1.9 times the plan's 28,000 cells and 4.4 % under the
specification's ceiling of 56,000. The flip-flops tell where it goes:

* the feeder holds 3,584 flip-flops of staging (448 for each tile, shared by
  its two lanes, against 448 for each lane in the plan), 2,048 in the ingress
  pipe, 2,448 in the per-context progress counters and 1,024 in the
  expected-beat memory;
* the collector holds, for each tile, a 64-bit capture register, a 512-bit
  assembly register and a 512-bit outgoing register, and then the 535-bit
  egress pipe registers, the egress register and its skid.

Cells below the ceiling
~~~~~~~~~~~~~~~~~~~~~~~

After the per-buffer write and capture registers, the column configuration
stage and the arrive copies (commit ``a3af485``) the top came to 56,481 cells,
481 over the ceiling. The kit's flip-flops have no enable, so every register
bit that holds its value or chooses between sources costs a mux cell, and
most of the feeder's cells were such muxes:

* each of the 3,584 staging bits chose between the arriving beat and its
  neighbour, because the staging register shifted its seven held words
  toward the write registers, and each lane's write register chose again
  between the beat's first word and the staging head;
* each of the 1,024 bits of the expected-beat memory held its value through
  a mux on the write pointer.

The staging register now takes words 1 to 7 once, on a clock gated by the
arrival, and a one-hot word sequence selects the held word in place. One
eight-way select of 64 bits feeds both lanes' write registers and replaces
the shift muxes and the two per-lane muxes. The arrive flag is left with
two groups of loads, the pointers and the select, so it is carried in two
copies instead of seven. Each entry of the expected-beat memory is written
through a clock gate of its own (128 gates of 8 flip-flops). The function at
the ports and the write latency are unchanged.

================== ================= ================= =================
Unit               Cells before      Cells after       Flip-flops after (before)
================== ================= ================= =================
feeder             28,291            25,486            11,816 (11,824)
collector          24,247            24,185            13,238 (13,238)
control            1,752             1,739             342 (342)
register block     1,509             1,456             308 (308)
engine top         682               679               309 (309)
**total**          56,481            53,545            26,013 (26,021)
================== ================= ================= =================

The staging change alone gave 54,564 cells and the memory's clock gates
1,019 fewer. The other units moved by up to 53 cells with the build, with
their RTL unchanged. The estimate still meets the clock by 1 ps, and the
latest path now runs inside the feeder's request decision, from the
candidate's segment to its next progress value. The request context register
drives the 128 memory entries directly, as it drove their muxes before, and
layout buffers these eight nets, which the count does not hold (about ten
buffers a net).

``make equiv-engine`` proves the new netlist equal to its RTL. The engine
bench passes its twelve runs and the mutant draw, at 12.8 results per cycle
with no bubble, and the feeder's unit bench (``tb/unit/run_feeder.sh``)
checks every edge-buffer write of seven records, two of them at the top of
the segment range.

================================== ========== ============ ===========
Build of the engine                Cells      Flip-flops   Slack (ps)
================================== ========== ============ ===========
first complete RTL                 77,788     28,032       -95
per-tile feeder stages             52,603     24,522       -80
RTL of commit 786415f              52,799     24,522       +1
RTL of commit a3af485              56,481     26,021       +1
held staging words selected        54,564     26,013       +1
and gated expected-beat entries    53,545     26,013       +1
================================== ========== ============ ===========

The first engine build missed the clock by 95 ps, on paths from the
registered core reset to the AXI outputs (``s_axi_wready``, then
``s_axi_rvalid``). Such a path is launched on ``clk`` and captured at the
next ``axi_clk`` edge under the 600 ps output budget, which leaves it 66.7
ps. With the AXI outputs driven from ``axi_clk`` registers alone, the build
meets the clock.

The engine was not placed on the new netlist, so its routed-estimate paths
are not known yet.

Equivalence
-----------

``make equiv-tile`` and ``make equiv-engine`` prove each synthesized netlist
equal to its RTL from a held reset (3 clocks of ``rst_n`` at the tile, 8 of
``rst_n`` and ``s_axi_aresetn`` at the engine), with the tile and the SRAMs
compared at their pins at the engine level. Both pass, in 17 s and 25 s. A
copy of the tile netlist with one XOR gate changed to an XNOR fails. An
earlier run that compared a netlist with RTL edited after it was synthesized
found no relation between the registers and ran out of its 30 minutes,
which is why each run now takes its reference and netlist from one checkout.

What was not run
----------------

The tile's Liberty view is not read at the engine level yet, so the engine's
estimate takes guessed times at the tile pins. The equivalence runs cover the
synthesized netlists, not the placed ones with scan, and they take the
power-up state of registers without a reset as free after the reset.
