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

Final run
---------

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

.. image:: gpll_engine_routed.png
