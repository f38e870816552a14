Top clock tree and routing
==========================

These runs take the top netlist of 53,545 cells through the clock tree, global
and detailed routing on the routed tile of run route-24. They are the top's
first runs past placement.

Clock tree
----------

The first tree was built from a trunk along the spine, with every gate's output
net listed to the tree builder. Built that way, the builder did not balance the
247 gated branches against the free registers, which arrived about 100 ps
earlier, and the tiles' clock pins went into one cluster behind a single leaf
buffer with 755 ps of wire delay, so the builder padded the register tree with
a chain of 40 buffers to match. The stage now builds the register tree from the
``clk`` pin with the stock builder, which balances the gates, and adds the tile
trunk and an H of three levels to the tile pins afterwards (the specification's
section on clock trees). Delay stages after the earlier root balance the two:

======================================= ============ ============
Mean arrival at SS                      Before       After
======================================= ============ ============
tile registers (pin plus insertion)     457.7 ps     457.7 ps
spine registers                         394.6 ps     463.4 ps
======================================= ============ ============

Each SRAM clock pin loads like fifty flops. Hung straight on a register leaf,
it made the leaves near the macros 50 ps late, so each pin now has a buffer of
its own beside the leaf buffer.

Global routing
--------------

With a spine sized for 70 % (61 um) global routing left 785 gcell edges over
capacity in the spine's east half, where the collector's buses and the egress
run east on M2, M4 and M6 (engine-11). At 60 % (68 um) two edges were left,
and the route goes on with them.

On global routes the clock tree arrives 150 to 250 ps later than its estimate,
and the worst setup paths end at the collector's clock gate enables, which are
clocked at the head of their gated branch. Setup repair on those wires ran for
19 minutes and left the worst slack at -2.1 ns after its first pass
(engine-12), so the stage repairs hold only.

Detailed routing
----------------

The detailed router did not converge at any spine height tried:

========= ============ ============= ================================
Run       Spine        Outline       Violations after four passes
========= ============ ============= ================================
engine-13 68.3 um      450.6 x 230.3 384,171
engine-14 95.0 um      450.6 x 257.0 434,869
engine-15 111.8 um     450.6 x 273.8 416,055
========= ============ ============= ================================

A taller spine, at half the cell density, did not reduce the count, so the
cause is not the spine's density alone. The violations are net against net
(end-of-line keep-outs, cut spacing and shorts) on every layer from M2 to M7,
most in the east half of the spine. The flow keeps the 68 um spine, which holds
the outline near 2:1, bounds the route to six passes and goes on to fill, GDS
and sign-off, so that the whole sign-off can run on the first dirty layout.

First dirty layout
------------------

engine-16 keeps the 68 um spine and bounds the route to six passes. Its first
sign-off run could not read the top's netlist, because each hand-built clock
buffer and its output net had one name, and found the four mirrored south tiles
outside their outlines in the GDS, because the merge read the tile's abstract
without an origin. Both are fixed in the flow, and the SRAMs' clock buffers now
hang only on leaves of the free-running tree: one had been hung behind a clock
gate, which the project's equivalence check of the routed top found at an
SRAM's read clock.

=============================== ===============
Figure                          engine-16
=============================== ===============
cells (with tiles as blocks)    102,658
router violations               360,040
setup, SS, extracted wires      -84.9 ps
hold, FF, extracted wires       -18.8 ps
clock latency, SS (spread)      531.1 ps (203.7)
port registers from the mean    26.7 ps at SS
=============================== ===============

The extraction of this route keeps its result despite 54,923 connection
faults, so its figures are estimates. No timing repair was made on it.

Convergence
-----------

The route of engine-16 was read again with the tools' own hints. Global routing
had warned that 18 % of the die asked for more than detailed routing could fill,
while it counted only two gcell edges over capacity, because it routed with no
reserve on any layer. Behind the crowding stood 26,624 hold buffers, half as
many cells again as the netlist, most of them in the collector's east third.
Three causes produced them:

* The scan chains went from one clock gate's flops to another's every few
  links, and each such link crossed the skew between two gated branches. In
  the collector, whose gates each clock a few dozen flops, 2,400 shift paths
  failed hold after the tree and 6,300 on global routes.
* Each SRAM asks 50 ps of hold on its write inputs at every corner. Its write
  pins took two to four buffers each, all in the channels where the macros'
  pins face each other.
* Global routing led the tree's double-spaced upper nets round the crowded
  spine. Single nets behind one clock gate came out 240 to 480 ps slow
  (engine-23), and hold repair then padded every path out of their branches.

The detailed router named its worst places itself ("more nets than tracks"):
first the gaps in the SRAM band between two pairs, where the macros turn their
backs to each other and a cell can reach out only on M5 and M6, then the M4
pins of the macros in each channel. The runs changed one or two things at a
time:

========= ===================================================== ========== =========== ============
Run       Change                                                Hold on GR Crowded die Violations
========= ===================================================== ========== =========== ============
engine-16 as above                                              9,881      18 %        360,040
engine-17 routing reserve 0.10, placement for routes at 0.60,   5,504      19 %        323,851
          hold margin 5 ps, tile chains entered near their pins
engine-19 SRAM write clocks two levels early, 12.96 um          7,481      15 %        269,703
          channels, chain flops gathered by clock gate
engine-20 spine sized for 45 % (86.1 um), placement at 0.55     14,362     12 %        52,557
engine-21 collector fenced by column around its result buffers  not routed 35 %        not routed
engine-22 engine-20 with no rows in the band between pairs      12,881     11 %        3,817
engine-23 new power grid, east macro of a pair one M4 track     14,251     13 %        4,931
          higher, twelve passes
engine-24 tree nets without the double-spacing rule             7,531      13 %        2,211
========= ===================================================== ========== =========== ============

"Hold on GR" counts the hold buffers added on global routes, "crowded die" is
the share of the die where global routing asked for more than detailed routing
can fill, and the violations are those left when the router stopped. The
router ends a call early where further passes gain nothing. engine-18 was
stopped before its detailed route, and engine-24b, which kept the old power
grid, ended with 2,203 violations, so the new grid costs the route nothing.

Fencing the collector by column (engine-21) placed the stages and pipe
registers where the collector's design has them, but it pushed the feeder over
the whole spine, and global routing overflowed 111,210 gcell edges. The fences
were dropped.

Final run
---------

engine-24 ran on the tile of route-24. The final run, engine-25, is the same
flow on the tile that passes its own sign-off (commit ``2fde6ca``), whose grid
adds an M6 VDD strap along its pin edge. Its detailed route started far lower
(19,330 violations after the first pass against 79,712) but stopped after
three passes with 4,922, because the router judged the rest to lie at fixed
shapes. 3,831 of them are on M4 and nearly all lie in the band, most at the
SRAMs' pins, where the router's wires reach into the 0.1 um strip that the
macro leaves free on M4 beside its supply rails. The two runs show how far the
count moves on a small change, so it is taken as the flow's present state,
not as a trend. Extraction keeps its result over the remaining faults, so the
timing figures are estimates.

=============================== ================= ================= =================
Figure                          engine-16         engine-24         engine-25
=============================== ================= ================= =================
outline                         450.6 x 230.3     450.6 x 248.1     450.6 x 248.1
cells (with tiles as blocks)    102,658           92,942            93,535
hold buffers                    26,624            12,615            14,499
router violations               360,040           2,211             4,922
setup, SS, extracted wires      -84.9 ps          -77.2 ps          -49.4 ps
hold, FF, extracted wires       -18.8 ps          +3.6 ps           +3.2 ps
clock latency, SS (spread)      531.1 ps (203.7)  550.7 ps (293.6)  479.5 ps (300.2)
port registers from the mean    26.7 ps at SS     60.8 ps at SS     57.2 ps at SS
=============================== ================= ================= =================

The port register farthest from the mean is the collector's ``advance``
register, whose clock arrives 57 ps from the mean at SS against the 30 ps
that the specification allows. It is listed as open.

.. image:: gpll_engine_routed.png
