Tile power grid and the V0 marker
=================================

The tile's grid feeds each net from its M6 straps, which are the tile's supply
pins, through the M5 to M6 vias, down 0.12 um M5 straps and through the via
stacks to the M1 and M2 rails. Both strap layers have an 8.64 um pitch. The
tile's last whole sign-off (route-24) failed on a static drop of 1.30 % on VDD
against the tile's 1 % share, and on one V0.M1.AUX.3 marker at (42.31, 9.05) um.
These runs clear both, and the tile still routes with no violation.

Static drop
-----------

The core is 103.03 um wide and 77.76 um tall, which is not a whole number of
pitches, so the regular straps leave three edges fed from one side:

* The rails west of the first VDD M5 strap (x = 7.02 um) reach it over up to
  6.5 um of M1 and M2.
* The rails east of the last VSS M5 strap (x = 97.74 um) reach it over up to
  5.8 um.
* The band along the pin edge lies under the first VDD M6 strap
  (y = 7.02 um). This band holds the sequencer, the packer, the input buffers
  and many clock leaves, so it draws the most current.

In route-24 the worst VDD drop was 1.30 % in the south-west corner, where the
first and third of these meet. The band along the pin edge alone reached 1.10 %.
Away from the edges VDD stayed at 0.82 % and VSS at 0.91 %, and most of that
drop lies in the vias and the M5 straps rather than in the rails.

The fix adds one strap of the missing net at each of these edges, 0.24 um
inside the core (``grid_edge_inset``). A VDD M5 strap stands at the west edge,
a VSS M5 strap at the east edge and a VDD M6 strap along the pin edge. The
regular straps are unchanged. The new M6 strap is one more VDD pin of the
tile, so the top must take the tile's new LEF.

M6 straps at half the pitch were tried first and did not route. The tile's M3
and M5 are already crowded near lane 0, and every change of the grid moves the
placement, so the outcome of the router varies from run to run.

V0 marker
---------

The marker lay where the router had run a vertical M1 wire of net8169 across
the horizontal M1 bar of the A2 pin of ``u_packer._5019_`` (AOI21xp5). The
cell has a V0 under that end of the bar. The wire widened the bar there, so the
V0 no longer matched the M1 width. The router does not see the cells' V0s.

After the routed repair, the repair stage now lists every net whose own M1
wire runs across one of its M1 pin bars and out on both sides. It rips up these
nets and routes them again, first with M1 open and then, for the nets that
came back to a crossing, from M2 up. In the final run 33 nets crossed a bar,
8 crossed again after the first round and none after the second. The router
stayed at 0 violations.

Runs
----

All runs use the flow of commit 8613282 at four threads.

====== ============================================================ =======================
Run    Grid                                                         Router
====== ============================================================ =======================
grid-0 as route-24                                                  0 after the route;
                                                                    stopped in the routed
                                                                    repair at 10 to 130
grid-1 M6 at 4.32 um for each net, M5 spread to put VDD at both     6,860
       side edges
grid-2 edge straps as grid-4, and a VSS M6 strap at the north edge  global route stopped
grid-3 M6 at 4.32 um for each net, edge M5 straps                   5,241 after 6 rounds
grid-4 edge M5 straps and a VDD M6 strap along the pin edge         0
====== ============================================================ =======================

In grid-0 the routed repair started from -25.1 ps of setup, inserted 509 hold
buffers and had not closed the route after 21 passes, so it was stopped. The
global route of grid-2 ended with GRT-0116, with one gcell edge short of free
tracks near (11.4, 31.9) um. Sign-off's ir check on the routed layout of
grid-1, although it still had router violations, gave 0.81 % on VDD and 0.77 %
on VSS, about the same as grid-4.

Results
-------

========================== ================================ ================================
Figure                     route-24                         grid-4
========================== ================================ ================================
drop VDD                   1.30 %, clkbuf_leaf_44_clk       0.76 %, clkbuf_leaf_347_clk
                           (1.70, 1.89)                     (80.97, 20.25)
drop VSS                   0.93 %, east edge                0.81 %, clkbuf_leaf_145_clk
                           (102.79, 50.22)                  (15.96, 40.50)
V0.M1.AUX.3 markers        1                                0
router violations          0                                0
setup, extracted           +3.3 ps                          +13.1 ps
hold, extracted            +10.2 ps                         +10.6 ps
utilization                66.0 %                           66.1 %
========================== ================================ ================================

The worst drop of grid-4 by part of the core:

=================== ======= =======
Part                VDD     VSS
=================== ======= =======
west edge, x < 7 um 0.48 %  0.55 %
east edge, x > 97   0.57 %  0.43 %
pin-edge band       0.55 %  0.67 %
interior            0.76 %  0.81 %
=================== ======= =======

Sign-off's run of ir, drc and routing on grid-4 gave these items:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 247 s
   ir drop/VDD pass 0.763 % (at most 1), 5.34 mV at clkbuf_leaf_347_clk (80.973, 20.25)
   ir drop/VSS pass 0.80957 % (at most 1), 5.67 mV at clkbuf_leaf_145_clk (15.957, 40.5)
   drc deck pass ran 258 rules; markers in build/so_try/drc/violations.txt
   note: the deck ran on 36 of the die's 88 windows; --seed draws others

The pending rows for the tile's ir and drc checks no longer cover a failure,
and sign-off fails on them until they are removed. With those two rows taken
out, the whole sign-off of grid-4 (both modes, four jobs, 29 minutes) passes:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1094 s
   PASS  drc          3 of 3 items passed, 1382 s
   PASS  mutants      2 of 2 items passed, 1746 s
   SIGNOFF PASS gpll_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

Outline at freeze
-----------------

The tile of the outline at freeze is 104.976 x 70.740 um
(``runs/route_tile_outline.rst``). It draws the same power from a core 7.5 um
shorter, which at the old pitch held 9 VDD and 8 VSS M6 straps, and sign-off
read 1.05 % on VDD and 1.09 % on VSS (route-26). The worst points were clock
buffers midway between two M5 straps of their net, at (27.76, 54.27) and
(75.82, 13.50) um.

The M5 straps cannot be thinned: at 12.96 um the estimate of the drop rose by
half. Denser M5 straps lower it but take the vertical tracks that the tile is
short of. M6 is horizontal and has room, and denser M6 straps shorten the M5
between feeds, so the M6 pitch went from 8.64 um to 5.76 um. The regular
straps now leave the pin-edge band 4.3 um below its first VDD M6 strap, and
the east edge 6.7 um from its last VSS M5 strap.

Built before placement, the denser straps changed the placement, which then
did not route (route-28). Placement therefore sees the M6 straps at 8.64 um,
and the grid is built again at 5.76 um after detailed placement:

========================== ================================ ================================
Figure                     route-26 (M6 at 8.64 um)         route-35 (M6 at 5.76 um)
========================== ================================ ================================
drop VDD                   1.05 %, clkbuf_4_7__f_clk        0.76 %, clkbuf_leaf_328_clk
                           (27.76, 54.27)                   (72.87, 13.77)
drop VSS                   1.09 %, clkbuf_4_15__f_clk       0.78 %, clkbuf_4_15__f_clk
                           (75.82, 13.50)                   (75.82, 13.50)
supply pins on M6          9 VDD, 8 VSS                     13 VDD, 12 VSS
router violations          0                                0
========================== ================================ ================================

What is open
------------

* The margin is 22 % on VSS and 24 % on VDD (route-35). The worst points are
  clock buffers inside the core, where the rail, via and M5 drop of the
  regular grid dominates. A wider margin needs denser M5 straps, which take
  vertical tracks from the router.
* The DRC deck ran on 36 of the 88 windows. The rerouting step removes every
  M1 wire that crosses a pin bar, also in two pieces that meet on the bar
  (route-37, ``runs/route_tile_outline.rst``), but an M1 stub that ends on a
  bar over a V0 would not be found by it.
* The repair stage of the unchanged grid (grid-0) did not close the route on
  the current flow. grid-4 closed it within three passes, but a small change of
  the placement can still leave the tile with violations.
