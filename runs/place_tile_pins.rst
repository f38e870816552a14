Tile placement: the placed tile
===============================

These runs placed the tile netlist of 25,687 cells (3,849 um2, 7,318
flip-flops, 18 clock gates) through detailed placement at the slow corner.
The core is sized from the netlist for 72 % utilization at the placed cell
area, with the aspect that the top's 65 um spine asks (94.6 x 69.7 um die).
Timing is on ideal clocks, with scan flops, clock gates, 5 % OCV and 20 ps
setup uncertainty. The routed column is the same layout timed on
global-route parasitics, before any repair after routing.

Pins placed after the fences
----------------------------

In tile-06 the pins were placed once, in the floorplan, from a trial
placement that knew nothing of the fences. The debug read registers then
stood far from their pins and the tile's worst output path, from the
sequencer's debug read data to ``dbg_rdata[86]``, ran through a single cell
and still missed by 93 ps on global routes. tile-07 places the pins again,
within their groups, once global placement has put the cells in their
fences, and lets the cells follow in an incremental pass. Placed slack rose
from +24.4 ps to +30.9 ps and the total negative slack on global routes fell
by a quarter.

======== ============ ========= ========= ========= ================== ===============
Run      Utilization  Cells     WNS       Hold      Overflow (edges)   Routed WNS/TNS
======== ============ ========= ========= ========= ================== ===============
tile-06  72.1 %       29,285    +24.4 ps  +17.6 ps  0                  -113.5 / -5978
tile-07  72.0 %       29,067    +30.9 ps  +21.4 ps  0                  -295.5 / -4344
======== ============ ========= ========= ========= ================== ===============

Both runs also keep repair to LVT cells. Synthesis holds the SLVT share to
the specification's limit, and repair on the top had raised it to 41 % (see
the engine's record), so the tile repairs with LVT alone and ends at 0.8 %.
Every tied pin gets its own tie cell.

Placed timing
-------------

The worst placed path is the integral product's final add in lane 1, 16
cells from ``g_lane[1].u_lane.s3_integ_carry[0]`` to
``s4_integ_high[24]``, with 30.9 ps to spare. The next are lane 0's S1 to S2
subtract (14 cells) and the sequencer's free-word pointer update (17 cells).
No path fails on placement parasitics.

On global routes these paths fail, and none is fixed by repair yet:

========= ====== ====================================================================
Slack     Cells  Path
========= ====== ====================================================================
-295.5    8      ``u_regfile.drain_select[17]`` to ``u_packer.held_tag[11]``
-131.2    6      ``u_regfile.drain_select[8]`` to ``u_packer.beat_tag[16]``
-113.8    7      ``g_lane[0].u_lane.s3_diff[3]`` to ``s4_word[22]``
-98.7     7      ``g_lane[0].u_lane.s3_diff[24]`` to ``s4_word[13]``
========= ====== ====================================================================

The drain read runs from the register file's select registers, each of which
fans out to 96 mux inputs, across the band to the packer. It is the path
that the RTL should shorten first, with a register at the file's drain port
or the select decoded one cycle earlier. The lanes' S3 to S4 path carries the
TIE rounding into the result word.

Congestion
----------

The global route leaves no gcell edge short of tracks, but its estimate puts
57 % of the die above what detailed routing usually fills, most of it in the
register file's fence and on the vertical layers. Detailed routing was not
run, so whether the tile routes at 72 % on M1 to M6 is open.

Scan
----

The chains hold 914 or 915 flops each, all eight within 0.1 %, and run from
``scan_in[k]`` to ``scan_out[k]``, whose pins stand at the south end of each
chain's strip. Every clock gate's test enable is on ``scan_en``, and
``scan_en`` is buffered by repair's fanout bound.

Picture
-------

.. image:: gpll_tile_placed.png

The picture shows the layout of the last run under its placement density
(red is full). It is a copy of ``build/gpll_tile/flow/gpll_tile.png``, which
``make place-tile`` draws from the placed DEF.

What was not run
----------------

No clock tree, hold repair, detailed routing or repair after routing. The
tile's views for the top (LEF abstract and Liberty at SS, TT and FF, each in
a session of its own) are written from this placed tile, so they are
estimates until the tile routes.
