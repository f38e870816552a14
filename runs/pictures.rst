Layout pictures
===============

Beside the routed picture of each level, the flow draws two more from the
stage databases, and ``make route-tile`` and ``make route-engine`` rebuild all
of them in ``build/<level>/flow/``:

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

================================== ========= ===================================
Picture                            Commit    Run
================================== ========= ===================================
``gpll_tile_placed_units.png``     2fde6ca   route-24 (tile sign-off 2)
``gpll_tile_congestion.png``       2fde6ca   route-24 (tile sign-off 2)
``gpll_engine_placed_units.png``   a034af7   engine-25
``gpll_engine_congestion.png``     a034af7   engine-25
================================== ========= ===================================

Tile
----

.. image:: gpll_tile_placed_units.png
   :alt: placed tile by unit, route-24

Lane 0 lies west and lane 1 east, each in its fence, with the register file
between them. The sequencer sits in two parts at the ends of the band along
the pin edge, and the packer in the middle of that band.

.. image:: gpll_tile_congestion.png
   :alt: tile global-route congestion, route-24

A band from 20 to 55 um above the pin edge asks for more vertical tracks than
the router's capacity, evenly across both lanes and the register file. It
peaks at 126 % from 30 to 35 um, and 9,968 gcell directions are over 100 %,
nearly all of them vertical. The band along the pin edge and the top third of
the tile stay almost wholly below 100 %. The detailed route of this run still
ended with no violation.

Top
---

.. image:: gpll_engine_placed_units.png
   :alt: placed top by unit, engine-25

The feeder takes the spine's west half and the collector its east half. The
register block and the control sit south of the spine's middle, near the
AXI4-Lite pins. The SRAMs stand in pairs across the spine, each under the tile
pins that it serves.

.. image:: gpll_engine_congestion.png
   :alt: top global-route congestion, engine-25

Each quarter of the spine runs at 67 to 74 % on average. The warmest quarter,
from 225 to 338 um, holds the collector's west end, and 17.5 % of its gcells
reach 90 %. Two strips about 7 um deep, a few microns inside the spine along
each tile row, average 80 to 86 %, mostly in the horizontal layers. One gcell
is over capacity, at 105 % vertical at (211.5, 80.4) um on the pin edge of
``g_tile[5]``, next to the middle channel of the south row, through which the
AXI4-Lite address wires come up from the south pins. The gcells beside the
SRAMs average 70 % and none is over capacity, so the map gives no sign of a
track shortage where the detailed route leaves most of its 4,922 violations
(on M4 at the SRAMs' pins).
