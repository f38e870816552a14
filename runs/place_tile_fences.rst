Tile placement: fences and grid pitch
=====================================

These runs placed the first tile netlist (28,353 cells, 3,969 um2) at the
slow corner with the functional constraints, through detailed placement, and
estimated the routes with a global route. Timing is on ideal clocks with
scan flops, clock gates, 5 % OCV and 20 ps setup uncertainty. The routed
column is the same design timed on global-route parasitics before any repair
after routing, so it shows where wires hurt rather than what the routed tile
will reach.

Register file fence alone
-------------------------

In tile-01 only the register file was fenced, in the middle of the core at
75 % density, and the M5 and M6 straps stood 4.32 um apart. Placement met
timing with 25 ps to spare, but the global route overflowed by 264 tracks on
245 gcell edges, all on the vertical layers along the fence's edges::

    Layer   Resource  Demand  Usage
    M3        323439  224716  69.48%
    M5        225189  154000  68.39%

The worst routed path then ran from the drain read select of the register
file to the packer's beat tag (-235 ps). Two causes showed in the cell
positions. The grid took 11 % of M5 and 18 % of M6. And lane 1 was split:
about 2,400 of its cells, its gain multiply stages, sat on the west side next
to the shared gain registers, while the rest sat east of the file.

Changes
-------

tile-02 spread the M5 and M6 straps to 8.64 um, which cleared the overflow.
tile-03 lowered the fence's density to 62 % and the placement density to
0.66. tile-04 sized the core for 72 % utilization at the placed cell area,
which is the target, and lost some of that gain. tile-05 fenced both lanes
and the register file side by side above a band along the pin edge, with
fence widths and band height shared out by cell area. Every lane cell then
lay on its own side:

============ ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
x (10 um)    0     1     2     3     4     5     6     7     8     9
============ ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
lane 0       2129  2510  2205  359   2     1     3     3     1     0
register     0     0     0     1671  2238  2207  13    0     0     0
lane 1       1     1     2     2     2     5     2009  2507  2371  302
============ ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

======== ================================ ============ ========= ===============
Run      Change                           Utilization  Placed    Routed estimate
======== ================================ ============ ========= ===============
tile-01  register file fence, 75 %        67.0 %       +25.5 ps  -235.1 ps
tile-02  grid straps at 8.64 um           67.1 %       +27.1 ps  -179.3 ps
tile-03  fence 62 %, density 0.66         67.5 %       +28.4 ps  -120.5 ps
tile-04  core for 72 % placed             71.1 %       +25.1 ps  -144.1 ps
tile-05  lanes and file fenced            71.2 %       +25.4 ps  -80.5 ps
======== ================================ ============ ========= ===============

The fences shape global placement only. Repair and clock tree buffers join
no group and would be kept out of a fence, so the repair stage releases them.

What stays open
---------------

Even at tile-05 the global route judged more than half of the die fuller than
detailed routing is likely to fill, though no gcell edge was short of
tracks. Detailed routing was not run, so whether the tile routes at 72 % on
M1 to M6 is not known yet.
