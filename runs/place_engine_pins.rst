Top placement: the placed top
=============================

These runs placed the engine netlist of 52,799 cells (9,236 um2 of its own
cells, 24,522 flip-flops, 91 clock gates) from ``make place-engine``, with
the tile's abstract and its SS and TT views written from the placed tile
(estimates until the tile routes). The spine is 64.53 um tall for 70 % of
its free rows at the measured growth, which gives a die of 412.56 x
208.17 um, 1.98:1. Timing is at the slow corner on ideal clocks with 5 % OCV
and the SRAMs derated by 10 %. The routed column is the same layout timed on
global-route parasitics before any repair after routing.

Pins placed after the cells
---------------------------

engine-06 placed the pins once from a trial placement. engine-07 places them
again on their edges, off the SRAM band, once global placement has run, and
lets the cells follow. The placed top then meets the clock:

========== ========= ========= ========= ========= ================== ===============
Run        Cells     WNS       TNS       Hold      Overflow (edges)   Routed WNS/TNS
========== ========= ========= ========= ========= ================== ===============
engine-06  90,340    -0.6      -0.6      +13.6     7                  -172.9 / -22327
engine-07  93,380    +5.8      0.0       +9.1      10                 -158.0 / -9412
========== ========= ========= ========= ========= ================== ===============

The spine's own rows are about 73 % full (14,265 um2 of cells in 19,600 um2 of
free rows). The utilization that the flow reports, 88.8 %, counts the tiles
and SRAMs over the whole core.

Stage fences, tried and dropped
-------------------------------

In engine-07 the stages stand where the buses pull them, not beside their
SRAMs. The feeder stages of the eastern tiles sit near the ingress in the
west (tile 3's at x 97 um, its edge buffers at 324 and 392 um), and the
collector stages of the western tiles near the egress in the east (tile 0's
at x 291 um, its result buffer at 47 um). Two runs fenced the stage
registers of each column beside their pairs:

========== ============================================= ========= ========= ==================
Run        Fences                                        WNS       TNS       Overflow (edges)
========== ============================================= ========= ========= ==================
engine-08  feeder stages in the edge-buffer channels,    -185.3    -1469.8   17,133
           collector stages in and around the result
           pair
engine-09  feeder stages in the edge-buffer channels     -258.2    -10268.1  16,509
========== ============================================= ========= ========= ==================

Both put the stages in their columns, and both overflowed the SRAM band:
each stage takes a 512-bit beat from the ingress pipe or hands one to the
egress pipe, and these wires cross the macros where only M6 runs. The fences
are left out. The SRAM paths that this leaves long are given to the RTL
below.

Worst paths
-----------

On placement parasitics every path meets. The closest are the feeder's start
check (``u_control.warmup[2]`` to ``u_feeder.started_3``, 19 cells, +5.8 ps)
and the ingress ready (``u_feeder.expect_read[6]`` to
``u_feeder.edge_in_ready``, 17 cells, +9.8 ps). On global routes these fail:

========= ====== ========================================================================================
Slack     Cells  Path
========= ====== ========================================================================================
-158.0    11     ``u_feeder.g_tile[7].u_stage.write_data[35]`` to tile 7's lane 1 edge buffer ``wdata_in[35]``
-109.4    12     ``u_regblock.cfg_kp[15]`` (axi_clk) to ``g_tile[3].u_tile/cfg_kp[15]``
-104.7    11     ``u_feeder.g_tile[3].u_stage.write_data[10]`` to tile 3's lane 1 edge buffer ``wdata_in[10]``
========= ====== ========================================================================================

The edge-buffer writes run from one write register per tile to both of the
tile's edge buffers, which stand 68 um apart, so one of them is always far.
A write register beside each edge buffer would let the placer put it there.
The configuration path runs from the register block in the middle to the
eastern tiles' pins within the 266 ps that the tile's 400 ps input budget
leaves, through ten buffers.

Congestion
----------

The global route leaves 10 gcell edges short of tracks (11 tracks), all in
the SRAM band. Its estimate puts a quarter of the die above what detailed
routing usually fills, most of it between the result pairs.

Scan
----

Each of the 16 chains holds 1,532 or 1,533 of the top's flops and four tile
chains, 5,191 or 5,192 flops in all, within 0.1 %. The flops nearest each
scan pin start and end its chain.

Picture
-------

.. image:: gpll_engine_placed.png

The picture shows the layout of the last run under its placement density
(red is full). It is a copy of ``build/gpll_engine/flow/gpll_engine.png``, which
``make place-engine`` draws from the placed DEF.

What was not run
----------------

No clock tree, hold repair, detailed routing or repair after routing. Flat
timing across the tiles was not run: the top sees each tile through the
placed tile's timing views.
