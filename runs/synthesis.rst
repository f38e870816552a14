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
figures are those of commit ``786415f``.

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

With the tile as a black box, the engine's own logic has 52,799 cells, 24,522
of them flip-flops, and 24 SRAM macros, which take 6,605 um2 of the 15,844
um2 of cell area. The estimate meets the 666.65 ps clock with 1 ps to spare,
and 2.39 % of the cells are SLVT.

================== ======== ========== =========== ==========================
Unit               Cells    Flip-flops Area (um2)  Plan (flip-flops)
================== ======== ========== =========== ==========================
feeder             26,465   11,176     4,374       7,168 staging, 2,048 pipe
collector          23,094   12,694     4,475       4,096 stages, 2,048 pipe
control            1,731    340        207
register block     1,444    308        181
engine top         65       4          6,608       (SRAM macros)
**total**          52,799   24,522     15,844      28,000 cells
================== ======== ========== =========== ==========================

The top's own logic is 1.9 times the plan's 28,000 cells and within the
specification's ceiling of 56,000 by 6 %. The flip-flops tell where it goes:

* the feeder stages hold 3,584 flip-flops of staging (448 for each tile,
  shared by its two lanes, against 448 for each lane in the plan), but the
  per-context progress counters add 2,448 and the expected-beat memory 1,024;
* the collector holds 4,096 flip-flops of send data and 4,096 of captured
  words, two 512-bit words for each tile against one stage in the plan, plus
  a 512-bit skid and the 512-bit egress register.

The first engine build missed the clock by 95 ps, on paths from the
registered core reset to the AXI outputs (``s_axi_wready``, then
``s_axi_rvalid``). Such a path is launched on ``clk`` and captured at the
next ``axi_clk`` edge under the 600 ps output budget, which leaves it 66.7
ps. With the AXI outputs driven from ``axi_clk`` registers alone, the build
meets the clock. The latest path now runs from the feeder's ingress pipe
arrival bit to a staging word pointer, through two inverters that each drive
150 to 173 pins before repair.

================================== ========== ============ ===========
Build of the engine                Cells      Flip-flops   Slack (ps)
================================== ========== ============ ===========
first complete RTL                 77,788     28,032       -95
per-tile feeder stages             52,603     24,522       -80
RTL of commit 786415f              52,799     24,522       +1
================================== ========== ============ ===========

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
