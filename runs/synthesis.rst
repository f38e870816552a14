Synthesis
=========

Both levels are synthesized flat at the slow corner (SS, 0.63 V, 100 C)
against their functional constraints, with LVT and SLVT cells, registers kept
by name and polarity, and the units kept as modules so that they can be
counted. ``make synth-tile`` and ``make synth-engine`` run it, and the tool
and its settings are described in ``tools/README.rst``. The slack below is
synthesis's own estimate of the layout, with port budgets counted from the
registers' clock edge as sign-off counts them. Counts are taken before scan
swap, the clock tree and timing repair, which add buffers but no logic.

Tile
----

The tile has 25,687 cells, 7,318 of them flip-flops and 18 clock gates,
in 3,849 um2 of cell area. The estimate meets the 666.7 ps clock with 3 ps
to spare, and 6.95 % of the cells are SLVT, against the specification's
28 %.

================ ======== ========== ============= =================
Unit             Cells    Flip-flops Area (um2)    Plan (cells)
================ ======== ========== ============= =================
lane 0           7,458    1,936      1,109         9,000
lane 1           7,463    1,936      1,108         9,000
register file    4,526    1,782      779           12,000
packer           3,170    908        452           4,000 (both)
sequencer        2,574    555        323
tile top         496      201        78
**total**        25,687   7,318      3,849         38,000
================ ======== ========== ============= =================

The plan's 38,000 includes scan, the clock tree and buffers, which the
netlist does not hold yet. The register file comes out at about a third of
its estimate, and its read trees map mostly to OAI22 and OAI322 cells. The
lanes come out about a sixth under theirs. The packer and sequencer together
are 5,744 cells against 4,000. Their largest registers are the packer's 18
holding registers (576 flip-flops), its map of busy result-buffer words
(128) and the sequencer's shadow edge counts (180). LANES stays at 2: the tile is well inside the specification's
ceiling of 76,000 cells and the sign-off command's size for one level, and
one lane a tile would halve the throughput.

The latest path runs from the captured gain shift (``sp``) into the
proportional path's increment in stage S5 of lane 0. The first build, at
medium effort and with the clock tree's depth charged to every output,
missed the clock by 9 ps at the result-buffer write data ports. Counting the
port budgets from the registers' clock edge and building at high effort
meets it.

=============================== ========== ============ =========== ==========
Build of the tile               Cells      Flip-flops   Slack (ps)  SLVT (%)
=============================== ========== ============ =========== ==========
medium effort, tree at ports    28,461     7,038        -9          15.0
high effort, budgets at edge    28,353     7,038        +5          16.5
RTL of commit 379f510           25,687     7,318        +3          6.95
=============================== ========== ============ =========== ==========

Engine
------

With the tile as a black box, the engine's own logic has 52,603 cells, 24,522
of them flip-flops, and 24 SRAM macros (6,605 um2 of the 15,821 um2 of cell
area). The estimate misses the 666.65 ps clock by 80 ps, and 2.31 % of the
cells are SLVT.

================== ======== ========== =========== ==========================
Unit               Cells    Flip-flops Area (um2)  Plan (flip-flops)
================== ======== ========== =========== ==========================
feeder             26,088   11,175     4,348       7,168 staging, 2,048 pipe
collector          23,086   12,694     4,474       4,096 stages, 2,048 pipe
control            1,734    340        207
register block     1,629    309        185
engine top         66       4          6,608       (SRAM macros)
**total**          52,603   24,522     15,821      28,000 cells
================== ======== ========== =========== ==========================

The top's own logic is 1.9 times the plan's 28,000 cells and within the
specification's ceiling of 56,000 by 6 %. The flip-flops tell where it goes:

* the feeder stages hold 3,584 flip-flops of staging (448 for each tile,
  shared by its two lanes, against 448 for each lane in the plan), but the
  per-context progress counters add 2,448 and the expected-beat memory 1,024;
* the collector holds 4,096 flip-flops of send data and 4,096 of captured
  words, two 512-bit words for each tile against one stage in the plan, plus
  a 512-bit skid and the 512-bit egress register.

The missed paths run from the registered core reset to the AXI outputs
(``s_axi_rvalid``, ``s_axi_wready``). Such a path is launched on ``clk`` and
captured at the next ``axi_clk`` edge with the 600 ps output budget, which
leaves 66.7 ps for the path. The AXI outputs must come from ``axi_clk``
registers alone, with the core reset taken through a register on
``axi_clk``. The next paths, from the feeder's pipe valid bit into the edge
buffers' write data (a fanout of 218 before repair) and from
``seg_req_ready`` into the expected-beat count, miss by 17 to 22 ps before
layout.

What was not run
----------------

These counts rest on the RTL as it stood in the working tree: the tile at
commit ``379f510`` and the engine with its units' latest edits. The tile's
Liberty view is not read at the engine level yet, so the engine's estimate
takes guessed times at the tile pins. Neither netlist has been proved equal
to the RTL: an equivalence run on the tile netlist found no relation between
the registers without a named reset, and the run with the reset named had
not finished after ten minutes.
