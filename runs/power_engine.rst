Top power grid: static drop of the SRAM band
============================================

The routed top of engine-16 failed the static drop at sign-off with 20.2 % on
VDD and 18.9 % on VSS, against the top's limit of 2 %. The worst instance was
the SRAM ``g_tile[0].g_lane[0].u_edge_buffer.u_macro`` at the spine's west
end (141 mV), and cells anywhere in the SRAM band read 6 to 20 %, for example
the hold buffer ``hold42477`` at (4.81, 118.53) with 0.563 V.

How the drop was measured
-------------------------

The drop was computed outside the flow with OpenROAD's ``analyze_power_grid``
on the DEF of a layout. Each instance took the power that sign-off had given
it, the layers took the kit's sheet and cut resistances, and each net was fed
over its M9 pin straps, as sign-off does. On the unchanged engine-16 layout
this gave the sign-off figures to the last digit. For each change, the grid
was stripped from the layout and built again by the flow's own grid stage,
with the cells left where they stood.

Cause
-----

The SRAMs carry most of the current. Sign-off counts each at 13.3 mW (8.3 mW
from its Liberty at the workload's activity and the 5 mW of the limits), so
the 24 SRAMs draw 320 mW of the top's 606 mW, about 19 mA each from an outline
of 8.36 x 33.6 um. Loaded alone, they gave 18.4 % on VDD, the tiles alone
7.1 % and the top's own cells alone 6.1 %. The path from M9 to an SRAM's M4
rails was weak at every level:

* M8 straps stood 34.56 um apart, and only two of each net crossed the band,
  so a few M9-to-M8 via arrays fed every SRAM of a column.
* No M7 strap crossed many of the SRAMs. Their current reached them over the
  two 0.288 um M6 straps of each net across the band, and from those through
  six M5-to-M6 crossings of the 0.12 um macro straps.
* The M7 pattern began with VSS at 6.48 um and VDD only at 15.12 um, and M8 was
  trimmed to the M7 straps. The first SRAM (x 6.1 to 14.5 um) and the cells
  west of it hung on M6 from 15.12 um, which made the west end the worst on
  VDD. The east end had the same fault on VSS.
* The M6 pitch of 17.28 um left the top 12.3 um of the spine without a VDD M6
  strap and the bottom 10.5 um without a VSS one, so those rows were fed over
  up to 12 um of 0.12 um M5.
* The halo cuts the spine's M5 straps around each SRAM. No band rail was left
  without a strap (all 1,653 rail pieces of each net have a via to M5, the
  one at x 2.2 to 5.1 um west of the first SRAM included), but channel rails
  ran up to 8.5 um to a strap at one end only.

Each SRAM's current is attached at its centre and shows there as one M1 node
in the voltage file. That is how the solver reports a macro, and it is no
fault of the grid.

Removing the resistance of one layer pair at a time on the old grid took the
VDD drop to 10.4 % (M7 and V7), 12.0 % (M6 and V6), 15.1 % (M5 and V5) or
15.6 % (M8 and V8), so no single layer was the cause.

Fix
---

The grid now feeds the SRAMs from M8 through straps of their own and closes
the gaps at the spine's edges and ends.

========================== ========================= =========================
Part                       engine-16                 Now
========================== ========================= =========================
M8 and M9                  1.6 um at 34.56 um        2.0 um at 8.64 um
Spine M7                   0.544 um at 17.28 um      0.288 um at 8.64 um
Spine M6                   0.288 um at 17.28 um      0.16 um at 8.64 um
Spine M5                   0.12 um at 8.64 um        same, and one VDD strap
                                                     0.96 um inside each end
SRAM M5                    0.12 um at 2.16 um        0.216 um at 2.16 um
SRAM M7                    none                      0.288 um at 2.16 um, to
                                                     M6 and M8
Tile M7                    spine straps only         0.544 um at 4.32 um, to
                                                     M6 pins and M8
Channel rail ends          none                      short M5 straps
========================== ========================= =========================

M8 and M9 carry no signal, so their straps are nearly half metal. The spine's
M6 and M7 keep about their former metal share at half the pitch. The short
straps at the ends of channel rails come from an option of the grid builder,
which its hook in ``tools/hooks`` sets. Without the hook the grid is built
as before and only the channel rails lose their second feed.

Results
-------

Static drop of the harness, worst instance, on the cells of engine-16:

======================================== ============ ============
Grid                                     VDD          VSS
======================================== ============ ============
engine-16, as signed off                 20.17 %      18.88 %
engine-16, grid rebuilt                  20.17 %      18.88 %
dense M8 and M9                          9.84 %       10.08 %
and M7 over the SRAMs                    5.44 %       5.34 %
and spine M7 at 8.64 um                  4.71 %       3.84 %
and rail ends fed                        4.16 %       3.06 %
and spine M6 at 8.64 um                  3.39 %       3.06 %
and M7 over the tiles                    2.45 %       1.80 %
and SRAM M5 wider, VDD end straps        1.30 %       1.50 %
final grid                               1.30 %       1.50 %
final grid, rail ends not fed            2.49 %       2.46 %
final grid, spine M6 at 17.28 um         4.36 %       2.37 %
final grid, spine M7 at 17.28 um         1.93 %       2.08 %
======================================== ============ ============

On the detailed placement of engine-16 (without the clock tree and repair
cells), the old grid read 19.82 % and 18.66 % and the new one 1.30 % and
1.21 %. The average drop went from 49 mV to 2.1 mV on both nets. The worst
VDD instances are now the tiles (9.1 mV at ``g_tile[6].u_tile``), and the
worst VSS ones are cells at the east end of the channel west of
``g_tile[5].g_lane[0]`` (10.5 mV at x 138.2, y 130.1 um). The SRAMs read at
most 8.1 mV.

Supply metal in the spine (y 81.0 to 149.3 um, 30,484 um2, of which the SRAMs
cover 6,742 um2):

=========================== ================ ================
Layer                       engine-16        Now
=========================== ================ ================
M5 beside the SRAMs         2.5 %            3.2 %
M5 over the SRAMs           9.9 %            17.8 %
M6                          3.3 %            3.7 %
M7 beside the SRAMs         6.4 %            4.8 %
M7 over the SRAMs           6.5 %            20.0 %
M8 and M9                   8.3 and 9.3 %    46.2 %
M2-to-M5 via stacks         9,206            11,873
=========================== ================ ================

Routing cost
------------

A global route of the detailed placement of engine-16 (no clock tree, no
repair) ran on each grid to compare the crowding that the straps leave. On the
old grid it reported no crowded area. On the new grid 17 % of the die asked for
more than detailed routing can fill, with 18,398 tracks over 115 % and the
worst gcells (134 %) over the SRAMs near x 312 um, and no gcell edge was short
of free tracks. The M7 straps over the SRAMs cause it:

================================== ============ ============ ===================
SRAM straps                        VDD          VSS          Tracks over 115 %
================================== ============ ============ ===================
M7 0.288 um at 2.16 um (final)     1.30 %       1.50 %       18,398
M7 0.288 um at 4.32 um             1.88 %       1.51 %       12,468
no M7                              4.50 %       2.30 %       none reported
================================== ============ ============ ===================

With the SRAMs' M5 at 0.12 um instead of 0.216 um the route had 14,610
tracks over 115 %.

What was not checked
--------------------

Only the grid stage, the drop and the global route above were run. The flow
was not run on from the new grid, so the placement, the route after the clock
tree and repair, the detailed route, DRC and the sign-off drop of a new layout
are open. The new grid takes more of the spine's
M5 over the SRAMs and in the channels, 2,667 more via stacks from M2 to M5 in
the channels and at the ends, twice as many M6 straps (engine-02 had moved M6
to 17.28 um to relieve the global route) and a fifth of M7 over each SRAM.
The grid builder warns once that the V6 cut pitch of 0.078 um is too small for
0.288 um straps and widens it to 0.322 um in one direction. That keeps the cuts
further apart than the rule asks but was not checked by DRC. The SRAMs' own
power is Liberty's figure plus the limits' 5 mW, and whether the model's
8.3 mW is realistic was not judged.

Sign-off of the routed top
--------------------------

The top's third whole sign-off, on run engine-25 with this grid and the
SRAMs' M7 straps at 4.32 um, measured 1.85 % on VDD (12.9 mV at
``g_tile[7].g_lane[1].u_edge_buffer.u_macro``) and 1.58 % on VSS (11.1 mV at
``g_tile[3].g_lane[1].u_edge_buffer.u_macro``), within the top's 2 % share
(``runs/signoff_engine.rst``). With each tile's own drop added, the project's
combined check reads 1.95 % on VDD and 2.02 % on VSS against 3 %
(``runs/own_checks.rst``).

