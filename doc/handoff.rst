Kobellite-GPLL Engine Hand-off Views
====================================

The engine is handed to chip integration as one hardened block,
``gpll_engine``, that contains eight copies of the hardened tile
``gpll_tile`` and 24 ``fakeregfile_128x64`` SRAM macros. Both levels are
built from this repository's own checkout by::

    make views

which runs the flow of each level to its routed and filled layout, writes the
views below from it and reads every view back. ``make signoff`` builds the
same views before it signs off each level, and the top's sign-off takes the
tile's abstract, GDS and timing models from this build. None of the views is
committed. How the views are read back is described in section Check of the
views.

Views
-----

Every path is under ``build/LEVEL/flow/``, where LEVEL is ``gpll_tile`` or
``gpll_engine``. The views of a level are written from its final database,
``11_finish.odb``, in sessions of the layout tool that each load one corner's
libraries.

.. list-table::
   :header-rows: 1
   :widths: 7 27 11 30 25

   * - Level
     - File
     - Corner or mode
     - Made by
     - Used for
   * - tile
     - ``gpll_tile.gds``
     - all
     - KLayout merge of the routed DEF with the kit's cell layouts
     - placing the tile in the top's GDS, DRC and LVS
   * - tile
     - ``views/gpll_tile.lef``
     - all
     - abstract of the routed tile, every used layer blocked
     - the top's floorplan, routing and GDS merge
   * - tile
     - ``views/gpll_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - SS, TT, FF
     - timing model of the routed tile, one corner a session, from the
       functional SDC without ``set_driving_cell``
     - the top's timing, repair and sign-off
   * - tile
     - ``gpll_tile.v``
     - all
     - the finish stage, without taps, fill, decap and supplies
     - simulation, equivalence, flat timing
   * - tile
     - ``views/gpll_tile_physical.v``
     - all
     - the finish database with fill, taps, decap and ``VDD`` and ``VSS``
     - LVS, simulation with supplies
   * - tile
     - ``views/gpll_tile_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - SS, TT, FF
     - extraction of the routed wires in each corner's session
     - flat timing with the top (``read_spef -path``)
   * - tile
     - ``views/gpll_tile.func.sdc``, ``.shift.sdc``
     - func, shift
     - the mode's SDC read on the routed tile with the tree built, written back
       resolved
     - timing the tile alone, new timing models
   * - top
     - ``gpll_engine.gds``
     - all
     - KLayout merge, with the tile's GDS placed eight times
     - chip assembly, DRC and LVS
   * - top
     - ``views/gpll_engine.lef``
     - all
     - abstract of the routed top, every layer up to M9 blocked
     - the chip's floorplan and routing
   * - top
     - ``gpll_engine.v``
     - all
     - as the tile's
     - chip simulation, equivalence, flat timing with the tiles
   * - top
     - ``views/gpll_engine_physical.v``
     - all
     - as the tile's
     - chip LVS, simulation with supplies
   * - top
     - ``views/gpll_engine_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - SS, TT, FF
     - as the tile's
     - chip timing
   * - top
     - ``views/gpll_engine.func.sdc``, ``.shift.sdc``
     - func, shift
     - as the tile's
     - chip timing in each mode

The written SDC files hold plain commands only. Each port delay names its
reference clock pin, which stands for the mean clock arrival at the port
registers, so you need no script of the sign-off command to read them. The
constraints that each timing model was written from stand beside it as
``model_SS.sdc``, ``model_TT.sdc`` and ``model_FF.sdc``.

The tile's timing models carry its clock insertion delay as the clock pin's
``max_clock_tree_path``. For a rising clock at the sharpest edge of the table
that is 179.1 ps at SS, 131.8 ps at TT and 105.4 ps at FF (tile of run
route-37). The top's tree is balanced to the SS figure.

Each timing model is written with only its own corner loaded, and from
constraints without ``set_driving_cell``. With several corners in one
session the fast model takes the slow clock-to-output, and a driving cell on
the clock port is counted into every arc. Both hide hold misses at the level
above.

Clock and supply pins
---------------------

================= ========= ===== ===================================================
Level             Pin       Layer Place
================= ========= ===== ===================================================
tile              ``clk``   M5    south edge (the pin edge), x = 52.48 um
tile              ``VDD``   M6    13 straps of 0.288 um, east to west over the core
                                  width: one at y = 0.64 um along the pin edge and
                                  the others from y = 4.72 um at a 5.76 um pitch
tile              ``VSS``   M6    12 straps of 0.288 um from y = 1.84 um at a 5.76 um
                                  pitch
top               ``clk``   M6    west edge, y = 114.90 um
top               ``VDD``   M9    52 straps of 2.0 um, north to south from y = 2.15 to
                                  230.32 um, at an 8.64 um pitch from x = 7.64 um
top               ``VSS``   M9    52 straps of 2.0 um alike, from x = 3.32 um, so that
                                  a ``VSS`` strap stands at the west end and a ``VDD``
                                  strap at the east end
================= ========= ===== ===================================================

The tile (run route-37) is 104.976 x 70.740 um and the top (run engine-41)
454.032 x 232.470 um. All the tile's 580 signal pins are on M5 along its south
edge, between x = 6.78 and 104.17 um. The top's M7 straps (0.544 um at a
4.32 um pitch) land on the tile's M6 straps, and the south row of tiles is
mirrored about the x axis, so its pin edge faces the spine too. Places are
taken from the routed DEF of each level and give the pin's centre.

Top pins by edge
----------------

Every top pin sits on the outline. The west and east pins lie beside the
spine's logic between the two SRAM rows, which end at y = 84.54 um and start
at y = 147.95 um, so the pins stand between y = 89.23 and 142.29 um. The
south pins lie in the middle fifth of the south edge, between x = 181.64 and
272.41 um. The north edge has no pins. The table counts the pins of the
routed top of run engine-41 by layer.

===== ========================= ===== ===== ===================== =============
Edge  Pins                      Dir   Count Layers                Span (um)
===== ========================= ===== ===== ===================== =============
west  ``clk``                   in    1     M6                    y 114.90
west  ``rst_n``                 in    1     M6                    y 107.28
west  ``axi_phase``             in    1     M6                    y 107.47
west  ``edge_in_valid``         in    1     M6                    y 118.16
west  ``edge_in_ready``         out   1     M6                    y 118.22
west  ``edge_in_data``          in    512   M4 (308), M6 (204)    y 89.23 to 142.29
west  ``edge_in_tag``           in    8     M4 (4), M6 (4)        y 109.14 to 111.82
west  ``seg_req_valid``         out   1     M4                    y 119.53
west  ``seg_req_ready``         in    1     M6                    y 116.43
west  ``seg_req_context``       out   8     M4 (6), M6 (2)        y 123.66 to 125.15
west  ``seg_req_edge``          out   27    M4 (19), M6 (8)       y 98.89 to 106.58
east  ``result_out_valid``      out   1     M4                    y 102.06
east  ``result_out_ready``      in    1     M4                    y 109.21
east  ``result_out_data``       out   512   M4 (299), M6 (213)    y 89.74 to 142.09
east  ``result_out_tag``        out   23    M4 (18), M6 (5)       y 112.53 to 129.76
south ``s_axi_*`` (18 ports)    both  107   M5 (60), M7 (47)      x 181.64 to 230.54
south ``scan_en``               in    1     M5                    x 204.88
south ``scan_in``               in    16    M5 (9), M7 (7)        x 181.74 to 272.41
south ``scan_out``              out   16    M5 (11), M7 (5)       x 209.15 to 221.44
===== ========================= ===== ===== ===================== =============

The interface document (Kobellite-GPLL Engine Interface) gives each port's
function, and the integration notes give the budgets and protocols.

Keep-outs
---------

These rules hold around and over the top:

* The abstract blocks M1 to M9 over the whole outline. The top routes on M1
  to M7 and carries its grid on M8 and M9, so no wire of yours may cross the
  block on any layer.
* Reach each pin from outside the outline on its own layer (M4 and M6 on the
  west and east edges, M5 and M7 on the south edge). The pins lie on the
  outline itself.
* The core stands 2.16 um inside the outline on every side, and no cell of
  the block lies in that margin.
* Feed every M9 strap of both nets along its whole length. The static drop
  below was computed with each strap as an ideal source over its length, so
  a bump grid that feeds fewer points will drop more.

Inside the top, the same rules apply to each tile: M1 to M6 are blocked over
its outline, its pins are reached on M5 from the spine side, and no cell rows
lie beside the tiles, so the 9.94 um channels between them carry wires only.
Each tile's three SRAMs lie on their sides in a row along its spine edge, the
south row turned MXR90 and the north row R270, with their pins towards the
tile. The SRAM rows and their gaps of 3.24 um to the tiles have no cell rows
and carry wires only (3.26 um in the north row and 3.28 um in the south row
once each macro is put on the 0.048 um grid). The spine's logic lies between
the two rows, 1 um clear of the macros.

Static drop
-----------

================ ====================== ========= ========= ==========================
Level            Share of the 3 % limit VDD       VSS       Run
================ ====================== ========= ========= ==========================
tile             1.0 %                  0.76 %    0.78 %    tile sign-off 11
top              2.0 %                  1.36 %    1.07 %    top sign-off 11, engine-59
tile and top     3 %                    1.65 %    1.44 %    own combined check
================ ====================== ========= ========= ==========================

The figures are those of the latest build (the tile of run route-37, the top
of run engine-59 with the flow of commit ``56c0b2f``), and each level meets
its share. The top's worst ``VDD`` drop, 9.5 mV, lies at a clock buffer of the
tiles' tree in the spine's east half, and its worst ``VSS`` drop, 7.5 mV, at
a clock leaf buffer beside it.

The top's figure counts each SRAM at 13.3 mW, its Liberty's power at the
workload plus the 5 mW that the specification counts, and each tile at the
27.9 mW of its own sign-off. The SRAM's part is an estimate, because its
Liberty is a typical view only. The project's power report gives the top
553.1 mW at SS and 601.8 mW at TT on the release build (run record Power of
the sustained workload at SS and TT, section Release build).

Check of the views
------------------

``make views`` ends with a check of each level's views. It fails where a
view is missing or empty, or where it does not read back:

* OpenROAD reads the abstract and finds the block with its pins and outline,
  and reads each timing model and finds the cell in it;
* in a second session it links the functional netlist, reads each parasitics
  file and counts the drivers left without parasitics (at most 1 %), and
  reads each mode's SDC and lists the clocks;
* in a third it links the physical netlist against the abstracts and counts
  the fill, tap and decap cells and the cells joined to both supplies, which
  must be all of them;
* KLayout reads the GDS and finds one top cell of the level's name, with no
  empty cell under it but the SRAM's.

``make check-views-bad`` runs the same check with the tile's FF model
replaced by an empty file and its TT parasitics taken away, and passes only
where the check names both and fails. CI runs the tile's views, their check
and the failing case. The top's views are built by ``make views`` and
``make signoff``.

On the release build (commit ``6e98f72``, the tile of run route-37 and the
top of run engine-41), the check gave:

================== ================================================================
View               Read back
================== ================================================================
tile LEF           block of 104.976 x 70.740 um, 582 pins (580 signal pins,
                   ``VDD`` and ``VSS``)
tile Liberty       cell ``gpll_tile`` with 603 pins at SS, TT and FF
tile netlists      33,533 cells; the physical one 59,314, of them 25,781 fill, taps
                   and decap, all on both supplies
tile SPEF          49 of 35,114 drivers without parasitics at each corner
tile SDC           ``clk`` at 666.7 ps (func) and 5,000 ps (shift)
tile GDS           104.976 x 70.740 um, 198 cells under ``gpll_tile``
top LEF            block of 454.032 x 232.740 um, 1,241 pins (1,239 signal pins,
                   ``VDD`` and ``VSS``)
top netlists       95,619 cells; the physical one 212,243, of them 116,624 fill,
                   taps and decap, all on both supplies
top SPEF           8 of 99,136 drivers without parasitics at each corner
top SDC            ``clk`` at 666.65 ps and the generated ``axi_clk`` in both func
                   and shift, ``clk`` at 5,000 ps in shift
top GDS            454.032 x 232.740 um, 284 cells under ``gpll_engine``
================== ================================================================

The top's netlist counts the eight tiles and 24 SRAMs as cells of their own,
so its 95,619 cells are the 95,587 of the routed report and those 32
blocks.

The top's views in the table are those of run engine-59 (flow of commit
``56c0b2f``), built and checked by ``make route-engine views-gpll_engine`` on
this machine's build before top sign-off 11. The checks of earlier tops (run
engine-57 at commit ``9c0334b``) read no driver without parasitics; engine-58
and engine-59 leave 8, of 99,136 in engine-59, within the check's limit of
1 %. A timing session's
report of unannotated drivers names them: the CON and SN outputs of eight
adder cells in the feeder. The tile's views read back as on the release build.

Not built or not checked
------------------------

* The SRAM macro is a model with no layout of its own. Its cells in the top's
  GDS are empty, and you must place the real macro's layout there before any
  chip-level DRC or LVS.
* The SRAM's Liberty is a typical view only. Every figure that rests on it is
  an estimate: the timing of the SRAM paths at SS and FF (derated by 10 %),
  the SRAMs' power and the static drop that this power drives.
* ASAP7 has one set of extraction rules, so the SS, TT and FF parasitics hold
  the same wires. The corners differ in their cells only.
* The top has no timing model of its own. Time it at chip level from its
  netlist, parasitics and SDC, with the tile's models or netlist inside.
* The tile's timing models carry no power. The top's power counts each tile
  with the figure of the tile's own run.
* Top sign-off 11 (run engine-59) passes, with +14.2 ps of setup at SS,
  +5.4 ps of hold at FF and no router violation, open or short. The routed
  stage swapped 4,163 of the top's cells to their SLVT twins (SLVT on 4.5 %
  of the top's own cells with the ECO stage's cells), and its ECO stage
  copied one clock gate's enable logic, strengthened two port buffers and
  put 43 delay cells before the egress register's input gates on the short
  paths from ``result_out_ready``. Its port skew is 24.8 ps at SS, 20.8 ps at
  TT and 18.1 ps at FF, within the specification's 30 ps. The flow's own
  report of the same layout reads +16.1 ps of setup and +5.9 ps of hold, and
  the project's flat timing, with the tiles' netlists and parasitics, reads
  hold at +10.0 ps at SS and +5.4 ps at FF (``runs/own_checks.rst``).
* Eight outputs of adder cells in the feeder have no parasitics (runs
  engine-58 and engine-59); every other driver of the top has them at each corner. The six
  without them in run engine-31 were not traced to their nets.
* The layout and sign-off read a copy of the SRAM's abstract, written by
  ``flow/sram_abstract.py``, whose M4 supply rails start 0.100 um in from the
  signal pins, level with the macro's obstruction. The kit's own abstract
  starts them 0.024 um from the pins, closer than wide M4 allows, so no
  connection to a pin can be clean against it. The real SRAM that you place
  must keep its supply at least 0.100 um from its pins, or the top's pin
  connections will break the M4 spacing rule. This was not checked against
  any real macro.
* The check proves that each view is present and reads back. It does not
  compare views with each other. Sign-off's LVS compares the GDS with the
  netlist. Its DRC ran on a draw of 221 of the top's 1,104 windows (top
  sign-off 11, run engine-59) and 36 of the tile's 88 (tile sign-off 11, run
  route-37). The top's deck took the SRAMs as black boxes of their LEF pins.
* No keep-out for chip-level cells around the top was set or checked beyond
  the outline and the blocked layers.
* The project's floorplan check (utilization, keep-outs, pin sides, macro
  orientation, chains, routing layers) passed on the latest build (top of run
  engine-59), with the placed tile's utilization of 69.4 % listed as open.
