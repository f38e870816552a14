Layout pictures
===============

Beside the routed picture of each level, the flow draws two more from the
stage databases, and ``make route-tile`` and ``make route-engine`` rebuild all
of them in ``build/<level>/flow/``. ``make picture-sram-pins`` draws one
pair of the top's SRAM pins with the router checker's markers
(``flow/common/picture_markers.py``, shown in ``runs/route_engine.rst``):

============================== ================================================
Picture                        Content
============================== ================================================
``<level>_placed_units.png``   Detailed placement, each unit's cells in their
                               own colour, with a legend that gives the cell
                               count of each unit
``<level>_congestion.png``     Global route, usage over capacity of each gcell
                               in its busier direction, on a scale of 0 to
                               150 %
============================== ================================================

The congestion map takes the capacity and usage that the global router keeps
in the database of its stage, so it shows the routes that the detailed router
started from. The router counts a macro's obstruction as used tracks, so the
gcells that lie wholly under a tile or an SRAM are left blank. The log of that
step (``congestion_grid.log``) gives how many gcell directions are over
capacity and the five worst.

The committed pictures come from these runs:

====================================== ========= =====================================
Picture                                Commit    Run
====================================== ========= =====================================
``gpll_tile_placed_units.png``         dba66e0   route-37 (tile of the frozen outline)
``gpll_tile_congestion.png``           dba66e0   route-37
``gpll_tile_routed.png``               dba66e0   route-37
``gpll_engine_placed_units.png``       ae202d0   engine-58 (engine-59 builds the same
                                                 placement and global route)
``gpll_engine_congestion.png``         ae202d0   engine-58 (likewise)
``gpll_engine_routed.png``             56c0b2f   engine-59
``gpll_engine_sram_pins_before.png``   9fc1bbe   engine-54's routes, drawn from the
                                                 separate checkout of engine-56's
                                                 SLVT step alone
``gpll_engine_sram_pins_after.png``    9fc1bbe   engine-56
``gpll_engine_sram_tracks_before.png`` 9fc1bbe   engine-56, drawn from a copy of its
                                                 DEF and router report
``gpll_engine_sram_tracks_after.png``  9c0334b   engine-57
====================================== ========= =====================================

Tile
----

.. image:: gpll_tile_placed_units.png
   :alt: placed tile by unit, route-37

Lane 0 lies west and lane 1 east, each in its fence, with the register file
between them. The sequencer sits in two parts at the ends of the band along
the pin edge, and the packer in the middle of that band.

.. image:: gpll_tile_congestion.png
   :alt: tile global-route congestion, route-37

The middle third of the tile's height asks for more vertical tracks than the
router's capacity, evenly across both lanes and the register file, and 8,160
gcell directions are over 100 %, nearly all of them vertical. The band along
the pin edge and the top of the tile stay below 100 %. The detailed route of
this run ended with no violation.

Top
---

.. image:: gpll_engine_placed_units.png
   :alt: placed top by unit, engine-58

The feeder takes the spine's west half and the collector its east half, with
the register block and the control in the middle, near the AXI4-Lite pins.
The SRAMs stand on their sides in a row along each tile edge of the spine,
each under the tile pins that it serves.

.. image:: gpll_engine_congestion.png
   :alt: top global-route congestion, engine-58

The spine's logic runs at 60 to 90 %, warmest at the collector's east end
near the egress pins and along the two rows next to the SRAM rows, which the
core grid's M5 straps now reach. Two gcell directions are over capacity. The
SRAM rows and their gaps to the tiles carry wires only and stay below 90 %.
