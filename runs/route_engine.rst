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

SRAM rows
---------

The markers of engine-25 were read at one pair. Each SRAM has 146 connected
pins on M4 at a 0.144 um pitch along one edge. In a pair the pins of both
macros face a 12.96 um channel, and every net had to leave its pin on M4, step
onto its own M5 or M7 track and run to its tile, about 10 um of staircase per
macro in a channel shared by two. The router took the nearest M5 track for
almost every pin, on the macro's edge, and its stubs met there.

engine-26 stands each tile's three SRAMs on their sides in a row along the
tile's edge of the spine, pins towards the tile (design review, row C5). Every
pin then lies on an M5 track and takes a via straight up: to the tile, or over
the macro to the spine. Global routing left four gcell edges over capacity, but
the detailed route still stopped at 6,014 violations, nearly all M4 spacing at
the pins. OpenROAD's own checker, run on a box around one macro, found the same
107 markers as the router: each via's M4 lay 0.024 um from the macro's 0.096 um
wide supply rail, where the technology asks 0.072 um beside wide M4. The kit's
abstract starts its rails that close to its own pins, so no connection to a pin
can be clean.

engine-27 reads a copy of the abstract whose rails start 0.100 um in, level
with the macro's obstruction (``flow/sram_abstract.py``). The detailed route
fell to 42 violations after seven passes, rose to 2,733 on the eighth and ended
at 141 after twelve. The new routed stage (extraction, slew, hold and setup
repair, reroute) brought it to 24, and setup to -27.7 ps, where the egress
register's load enable from ``result_out_ready`` ends. That path carries two hold
buffers that the port registers' late clock asked for.

engine-28 moved each port register that lay more than 15 ps from the mean one
tree level up, or behind a delay buffer, right after the tree. 1,059 registers
moved, the upper nets took their load, the whole tree came later, and the port
registers ended 65.8 ps from the mean instead of 39.7. It was stopped in its
routed stage, and the balance now acts on the routed tree, by leaf buffer.

========================== ============== ============== ==============
Figure                     engine-25      engine-27      engine-28
========================== ============== ============== ==============
outline                    450.6 x 248.1  450.6 x 249.2  450.6 x 249.2
gcell edges over capacity  3              1              1
setup on global routes     -106.8 ps      -25.5 ps       -65.3 ps
router violations, route   4,922          141            115
router violations, repair  (no repair)    24             (stopped)
setup, extracted, SS       -49.4 ps       -27.7 ps       (stopped)
hold, extracted            +3.2 ps        +0.6 ps        (stopped)
port registers from mean   57.2 ps        59.0 ps        65.8 ps (tree)
cells                      93,535         92,693         86,025 (GR)
========================== ============== ============== ==============

Tile of the frozen outline
--------------------------

engine-29 is the same flow on the tile of the frozen outline (104.976 x
70.740 um, ``runs/route_tile_outline.rst``), which makes the top 454.0 x
232.5 um (105,549 um2, aspect 1.95). Global routing left two gcell edges over
capacity, and the congestion map (``gpll_engine_congestion.png``) shows the
spine's logic at 60 to 90 % with no hot spot at the SRAM rows. Setup on global
routes stayed at -60.8 ps: the repair put 6,268 hold buffers on the egress
register's inputs, because those registers were clocked 20 to 40 ps after the
port's reference, and ``result_out_ready`` then missed setup through the same
buffers. The routed stage moved the late leaves one level up, and the
internal paths into them lost what the ports gained (-67.4 ps after repair).

engine-30 moves those leaf buffers right after the tree, before any repair.
Setup on global routes came to -15.9 ps and the routed top, before its
repair, to -0.9 ps with +0.5 ps of hold. Its routed stage moved 27 more
leaves, which cost 49 ps of setup that repair did not win back, so that stage
no longer moves leaves.

The router's last violations are M4 spacing and end-of-line keep-outs at the
SRAM pins, 116 after 64 passes. Each pin's via needs an M4 patch for the
layer's minimum area, 0.084 um long in a pin pitch of 0.144 um, and where two
neighbours grow their patches towards each other the gap closes. The routed
stage reroutes the nets that the report names (three rounds), which holds the
count between 58 and 83 without closing it. Three attempts at the pins are
recorded here: the macros on their sides (engine-26), the abstract with its
rails clear of the pins (engine-27), and 64 passes with the rerouting of named
nets (engine-29 and engine-30).

engine-31 is the final run, on the tile of route-37. Its tile trunk took one
more delay stage than engine-30's, the port registers' leaves moved at a
different point, and setup before the routed repair came to -31.4 ps. The
worst paths after repair are the debug buses between ``u_control`` in the
middle of the spine and the east tiles (-50.3 ps), then ``result_out_ready``
into the egress register. The egress registers ended up to 69.4 ps from the
mean at SS on the routed tree, against 47.5 ps estimated after the tree.

=========================== ============== ============== ==============
Figure                      engine-29      engine-30      engine-31
=========================== ============== ============== ==============
outline                     454.0 x 232.5  454.0 x 232.5  454.0 x 232.5
setup on global routes      -60.8 ps       -15.9 ps       -30.4 ps
router violations, route    115            116            155
setup before routed repair  -49.2 ps       -0.9 ps        -31.4 ps
router violations, repair   34             63             75
setup, extracted, SS        -67.4 ps       -51.1 ps       -50.3 ps
hold, extracted             +7.3 ps        -0.5 ps        +9.7 ps
port registers from mean    34.6 ps        39.9 ps        69.4 ps
cells                       95,760         93,154         92,500
=========================== ============== ============== ==============

Clock arrival by group
----------------------

``flow/checks/clock_groups.tcl`` reads the routed top of engine-41 with its
extracted wires and gives the rising arrival of ``clk`` at every sink, by
group. The tiles' registers count the clock pin's arrival plus the insertion
delay of the tile's timing view. Times are in ps, the mean with the range.

====================== ====== ====================== ====================== ==========================
Group                  Sinks  SS                     FF                     Intended
====================== ====== ====================== ====================== ==========================
tile registers         8      450.6 (439.7, 461.9)   273.4 (264.7, 282.5)   the spine's mean, 10 ps
u_feeder, free         3,883  452.1 (438.9, 507.9)   265.7 (256.9, 307.4)   the mean
u_feeder, gated        7,933  448.7 (432.7, 483.2)   262.3 (250.0, 282.5)   the mean
u_collector, free      1,675  471.4 (449.1, 507.5)   278.4 (263.2, 306.9)   the mean
u_collector, gated     11,563 480.5 (459.4, 505.9)   285.8 (269.7, 302.2)   the mean
u_control, free        350    470.9 (443.4, 474.2)   276.2 (260.1, 278.6)   the mean
other gated            300    457.0 (450.3, 466.2)   267.3 (263.0, 280.2)   the mean
other free             41     445.9 (260.6, 549.3)   263.8 (159.4, 331.2)   the mean
SRAM read clocks       24     496.9 (460.1, 549.3)   291.9 (270.0, 331.2)   with the registers near
SRAM write clocks      24     425.2 (383.9, 462.4)   251.8 (225.7, 280.4)   two tree levels early
====================== ====== ====================== ====================== ==========================

The mean of the top's registers is 465.4 ps at SS and 274.7 ps at FF
(engine-41), 59 ps earlier at SS than in engine-31. The collector's free
registers, the egress register among them, lie 6 ps late on average and up to
42 ps after the mean; the port registers among them reach 35.9 ps, which is
the port skew that stays open. The write clocks arrive 72 ps before the read
clocks on average, as the SRAM's 50 ps write hold asks. "other free" counts
the clock-divider and reset registers (four sinks), which the report lists
apart, with the 37 other free sinks.

Static drop, debug buses and port registers (engine-32 to engine-42)
--------------------------------------------------------------------

Top sign-off 4 (engine-31) left four misses: static drop, the debug read
buses, port skew and the router's faults at the SRAM pins. Each run below
changes one cause or tests one fix; the figures are the flow's own, at SS
where a corner is not named.

Static drop. The SRAM grid's halo on the macros' long sides stopped the
spine's M5 straps 0.5 um short of the rows next to each SRAM row, so those
rows' rails were fed from their ends only (40.0 % VDD in sign-off 4). With
the halo at the macros' ends only, sign-off's static-drop check read 1.43 %
on engine-32 (a trial in a separate checkout) and 1.56 % on engine-37, whose
grid is the committed one (``--only ir``, 704 s); the check passes.

Debug read buses. engine-33 ran with a first RTL change (``aadbe73``) that
registered each half's selected read data before the last selection. The
placer put those registers beside the control unit, so the paths from the
tiles into them were still 35 to 41 ps short on global routes, and the run
was stopped in its routed repair. ``6154db2`` replaces it: the debug data
register loads one cycle after the tile's acknowledge, the functional
constraints give the paths through the tiles' read-data pins two cycles, and
an RTL assertion checks that the data taken were steady. From engine-34 on,
no debug read path is among the worst.

Port registers. engine-33 first gave the late port registers' clock branches
stronger buffers: the estimate after the tree put them within 20.8 ps of the
mean at SS, against 47.5 ps in engine-31. On engine-34 it read 36.8 ps, and
the cause was the shared leaf balance: it counts the feeder's ingress clock
gate, whose enable comes from a port, as a port register, and gave that
gate's leaf a delay buffer, so the ingress registers behind the gate came
33 ps later. engine-35 moved late leaves one level further up in three
rounds; the upper tree nets then drove many more leaf buffers, and the
registers spread over 511 ps (stopped after the tree). engine-36 leaves the
clock gates out of the leaf moves, lets BUFx12f grow to BUFx16f and ICGx1 to
ICGx4, and runs ten rounds: 27.5 ps at SS and 24.8 ps at FF after the tree,
35.9 and 30.9 ps on the routed tree. engine-39 added a trim on the routed
tree before the repair: stronger cells on late branches in place, and a delay
buffer before each early leaf of port flops, with the changed nets routed
again among the repairs. It left the port registers further from the mean
(38.5 ps at SS, 32.7 ps at FF) and setup 8 ps worse (-47.6 ps), so the routed
stage does not touch the tree. engine-42 held the mean fixed through the
upsizing rounds and left alone any stage above more than 1,000 registers,
since the last rounds of engine-36 had made BUFx12f stages high in the tree
stronger and moved the mean itself. After the tree it read 27.4 ps at SS and
22.3 ps at FF, but 42.6 and 31.2 ps on the routed tree, so it was not
adopted: the distance that routing adds to the estimate (8 ps in engine-36,
15 ps in engine-42) is as large as what the upsizing variants gain.

Router faults at the SRAM pins. After the routed repair the faults are
pairs of neighbouring SRAM pins whose M4 minimum-area patches face each other
(engine-34: five pairs). Ripping up both nets of each pair and routing them
again held them (engine-34) or left ten nets open (engine-36). Ripping up one
net of each pair and routing it against the other's wires (engine-37 on the
database of engine-34, engine-38 on that of engine-36) left every such net
open: the router's last pass takes out a wire that it cannot make legal, and
reports "more nets than tracks". Centring every patch on its via in the DEF
(a check in a scratch session, not a flow stage) raised OpenROAD's checker
from 85 to 2,705 markers on engine-36's routed database, because the pins are
0.096 um apart in places, where the router's own patches and pin wires
interleave. engine-39 ended with four nets open in the same way. The routed
stage therefore no longer routes these nets again (engine-41), and the faults
stay listed. engine-40, started with the trim and without the rerouting, was
stopped in its routed repair once engine-39 had measured the trim.

======================================= ========== ========== ========== ========== ==========
Figure                                  engine-33  engine-34  engine-36  engine-37  engine-38
======================================= ========== ========== ========== ========== ==========
outline (um)                            454.0 x    454.0 x    454.0 x    as         as
                                        233.0      232.5      232.5      engine-34  engine-36
port registers from mean after the      20.8 /     36.8 /     27.5 /     as         as
tree, SS / FF (ps)                      12.2       20.5       24.8       engine-34  engine-36
setup on global routes (ps)             -46.3      -43.1      -54.2      as         as
                                                                         engine-34  engine-36
router violations, route                115        26         85         as         as
                                                                         engine-34  engine-36
setup before routed repair (ps)         -42.5      -35.2      -49.4      -35.2      -49.4
setup after routed repair (ps)          stopped    stopped    -39.3      -26.7      -39.3
hold after routed repair (ps)           stopped    stopped    +9.8       +5.1       +9.8
router faults after repair              stopped    5 (at      10 open    5 open     5 open
                                                   stop)
port registers from mean, routed,       stopped    stopped    35.9 /     47.0 /     as
SS / FF (ps)                                                  30.9       35.5       engine-36
======================================= ========== ========== ========== ========== ==========


Port registers on trees of their own (engine-43 to engine-55)
-------------------------------------------------------------

Top sign-off 5 (engine-41) left setup at -23.2 ps on 248 ends and the port
skew at 36.7 ps at SS. Its slack report lists two inputs: ``seg_req_ready``
into the feeder's request and skid registers (61 ends, down to -23.2 ps) and
``result_out_ready`` into the egress register (181 ends, down to -17.4 ps).
Read path by path, the egress register spread over x = 316 to 447 um and was
clocked late (up to 36.7 ps after the mean at SS), so hold at FF from
``result_out_ready``, whose minimum input delay is 0, needed the ready paths
longer than the register's lateness plus the derates, and hold repair put
HB1 and HB3 cells of 33 to 65 ps on them, which setup at SS could not spare.
The feeder's registers stood 133 um from their west pins, behind about 90 ps
of wire buffers. The runs below were made in separate checkouts; the figures
are the flow's own at SS unless sign-off is named.

engine-43 fenced both groups at their edges during global placement (the
egress register's 536 flops in a 5.35 x 61.02 um strip at the east edge, the
72 request flops in 2.75 x 16.2 um at the west edge), and released the fences
before repair. The port registers stood 31.2 ps (SS) and 33.1 ps (FF) from the
mean after the tree, setup on global routes fell to -66.3 ps (-54.2 in
engine-41), and after the routed repair setup was -82.4 ps with 108 router
violations. The worst paths had moved to the SRAM read data of tile 4 into the
collector's capture register (-85 ps) and to the egress ready (-64.7 ps): the
fence pulled the collector's logic east, away from the SRAMs. Not adopted.
engine-44 added a move of the egress branch's common buffer one level up to
engine-43 (49 ps earlier at SS); the machine stopped during its run and no
figures remain. engine-45 tried that move without the fences: the egress flops
then share no buffer below one that drives 1,493 other flops, so nothing moved
and the run was stopped as a repeat of engine-41.

engine-46 kept only the request fence (80 flops with the expect write
pointer, 3.02 x 16.20 um at the west edge). Setup after the tree was -10.6 ps
(TNS -173 ps), but the stock tree, built on the new placement, put the egress
register 79.6 ps after the mean; hold on global routes stayed at -73.7 ps
after 4,543 hold buffers, and the routed repair ended at -97.2 ps with 72
router violations. The egress register's clock follows wherever the stock
tree's clustering puts it, so the next runs build the port registers' clock
by design instead.

engine-47 takes each group off the clock net before the stock tree is built
(``flow/gpll_engine/clock_ports.tcl``): the egress group (538 flops with the
collector's skid and beat flags) and the request group (80 flops). Each gets a
tree of its own, split at the median of its longer side into four at each
level down to leaves of at most 36 flops (BUFx8 leaves, BUFx12f above), fed
from the nearest buffer of the tiles' trunk over relays 60 um apart, and
delay buffers at its root bring its mean arrival to the registers' mean at
SS once the tile and register trees are balanced. After the tree both groups
lay within 2.7 ps of the mean and the port registers within 13.0 ps (SS) and
9.5 ps (FF); setup was -20.8 ps (TNS -3,246 ps, against -9,777 ps in
engine-41), -8.2 ps on global routes (TNS -252 ps, hold +5.1 ps, 89,047 cells
against 116,718), and -28.3 ps after the routed repair with 28 router
violations and the port registers 27.3 ps (SS) and 20.0 ps (FF) from the mean.
Sign-off's slack and clocks checks on this layout (``--only slack,clocks``):
setup -13.5 ps on 119 ends, now led by the debug write data of
``u_control`` into tile 3 (launched 26 ps after the mean), with
``seg_req_ready`` at -10.3 ps and ``result_out_ready`` at -8.3 ps; the egress
and request outputs kept +85 ps and +94 ps; the clocks check passed, port
skew included, so its pending row had nothing left to hold.

The ready paths still lose their whole clock path to the slow corner's
derates, since the groups share only the clock pin with the register that the
port budgets count from. engine-48 added the request fence of engine-46 to
engine-47: -47.6 ps routed, 46 router violations, not adopted. engine-49 added
a design repair on global routes to engine-47, because the routed repair of
engine-47 had found 718 slew faults and 563 long wires and moved setup from
-15.4 ps to -28.3 ps: it buffered 2,442 long wires with 30,616 buffers and
setup on global routes fell to -34.7 ps; stopped. engine-50 fed the groups
from the register tree's root, behind the delays that balance the tiles, so
that they share that much with every register: the balance of tiles against
registers then overshot, because a delay buffer inserted after the tiles' root
drives the whole H (44 fF) and added 66 ps in one step, and the mean came to
510.9 ps; setup on global routes was -56.5 ps with 199 router violations;
stopped. engine-51 (root feed with a third group for the debug write
register) ended at -40.7 ps routed with 62 router violations and the egress
group 17.9 ps late after the tree. engine-52 (engine-51 with the delay
buffers of the balance placed before the root buffers) reached -4.8 ps after
the tree but -49.9 ps on global routes, on the egress ready; stopped.
engine-53 (the trunk feed of engine-47 with the debug group) overshot in the
balance as engine-50 did (mean 536.3 ps); stopped.

engine-54 is engine-53 with the balance's delay buffers before the root
buffers, which the flow keeps: the tiles and the registers met at 465.3 and
460.9 ps, and the groups lay at -1.9 ps (egress), -2.6 ps (request) and
+15.2 ps (debug, one delay buffer past the mean) after the tree. Setup was
-28.7 ps after the tree, -8.2 ps on global routes (TNS -164 ps, hold +4.9 ps,
89,463 cells), -11.7 ps on the routed wires before the repair and -15.7 ps
after it (TNS -553 ps), with the port registers 23.7 ps (SS) and 16.3 ps (FF)
from the mean and 56 router faults, all at SRAM pin pairs on M4. Sign-off's
slack check reads -20.5 ps on 199 ends, all but five from
``result_out_ready`` into the egress register; ``seg_req_ready`` now passes
(+2.6 ps), the debug write data reach -8.7 ps, and hold at FF keeps +36.2 and
+26.2 ps on the two ready inputs. engine-55 (engine-54 without the debug
group) left both port groups one delay buffer past the mean (+13.5 and
+16.0 ps after the tree) and ended at -29.1 ps routed with the port registers
38.6 ps from the mean; not adopted.

What limits the ready inputs now is the path itself: in engine-54's worst
path the input reaches the egress register's 538 load enables through an
input buffer, three gates and three BUFx12f stages (100 ps for the spread of
130 um), and the register's input mux, an OAI322xp33 with no stronger size in
the library, gives a 97 ps slew and a 34 ps setup time. The group's own clock
arrival on the routed wires varies by about 10 ps between runs that differ
only elsewhere (engine-47 against engine-54), which is the whole margin that
is missing. The egress outputs keep +80 ps (engine-54), so a later egress clock would
trade output slack for input slack; that useful skew against the port skew
limit has not been run.

======================================= ========== ========== ========== ========== ==========
Figure                                  engine-41  engine-46  engine-47  engine-51  engine-54
======================================= ========== ========== ========== ========== ==========
port registers from mean after the      27.5 /     79.6 /     13.0 /     22.7 /     15.1 /
tree, SS / FF (ps)                      24.8       80.9       9.5        14.4       9.2
setup after the tree (ps)               -30.8      -10.6      -20.8      -5.7       -28.7
setup on global routes (ps)             -54.2      -8.8       -8.2       -30.8      -8.2
hold on global routes (ps)              +7.5       -73.7      +5.1       +5.2       +4.9
cells on global routes                  116,718    87,994     89,047     88,831     89,463
setup before routed repair (ps)         -49.4      -52.1      -15.4      -18.5      -11.7
setup after routed repair (ps)          -39.5      -97.2      -28.3      -40.7      -15.7
router faults after repair              20         72         28         62         56
port registers from mean, routed,       35.9 /     77.1 /     27.3 /     37.8 /     23.7 /
SS / FF (ps)                            30.9       78.1       20.0       25.0       16.3
sign-off setup, func SS (ps)            -23.2      not run    -13.5      not run    -20.5
sign-off clocks check                   open       not run    passed     not run    passed
======================================= ========== ========== ========== ========== ==========

The routed stage's last steps: SLVT twins and repacked pin patches (engine-56)
-------------------------------------------------------------------------------

Top sign-off 6 on engine-54 left two items open: setup at SS from
``result_out_ready`` into the egress register (-20.5 ps on 199 ends) and the
router checker's markers at SRAM pin pairs. Both are addressed in the routed
stage (``flow/gpll_engine/10_route_repair.tcl``), on engine-54's routed
database, which the stages before it rebuild unchanged (setup before the
routed repair -11.7 ps, as in engine-54).

The ready path, read in sign-off's report: the input's launch counts from the
register nearest the mean (0.509 ns late at SS), the capture clock of the
egress flop arrives at 0.446 ns early, and the data take 236 ps through an
input buffer, an inverter, an AND2, an inverter, three ``BUFx12f`` stages
(100 ps over the register's 130 um) and the register's ``OAI322xp33`` input
mux (51 ps, with a 97 ps slew that costs 34 ps of setup time), every cell LVT.
The same register's outputs kept +80.2 ps in sign-off, but the flow's own
session reads them at +2.5 ps and the inputs 9.5 ps better than sign-off
(a reading of engine-54's sign-off parasitics in a one-corner session), so a
later egress clock would have been judged on figures that disagree by 78 ps.
The specification allows SLVT on up to 28 % of the cells, and the top used
0.06 %. The new last step swaps the LVT cells on the worst path of every end
within 20 ps of failing setup to their SLVT twins, which keep the footprint and
pins, so no wire changes; a swap that would leave a hold miss is taken back
(none was). One round swapped 3,357 cells (SLVT on 3.6 % of the top's cells),
and the flow's routed setup went from -15.4 ps to +20.2 ps, hold from +9.9 ps
to +4.3 ps. In a separate checkout, sign-off's slack and electrical checks on
that database read +17.0 ps of setup at SS (now a scan input's budget in func
mode), +94.7 ps on the ready input at TT, +5.4 ps of hold at FF, and no
electrical fault.

The pin markers, read pair by pair in the routed DEF: every SRAM pin's V4 via
needs an M4 patch for the minimum area (0.084 um of a 0.024 um wire). Where the
via stands on its pin, the patch is 0.050 um beyond the via's 0.046 um
enclosure; where the via stands on an M5 track beside its pin, the wire that
joins them gives most of the length and the patch is short. The router draws a
run of patches that point east and a run that point west, and the 14 pairs
with markers are exactly the 14 places where an east run meets a west run with
22 nm or less between the two patches. In scratch sessions, turning one patch
the other way moved the markers to the pin beside it (tried at two pairs), and
turning whole runs with mirrored patches left 19 or 20 minimum-area markers at
pins whose vias are offset. The stage now writes its DEF and runs
``flow/gpll_engine/sram_patches.py``, which repacks a window of one to eight
pins on each side of each pair from the west: each pin's M4 starts as far west
as its own shapes and a gap of 48 nm (the end-of-line keep-out), 44 or 40 nm
(the end-to-end spacing) from the pin before it allow, and is as long as the
minimum area asks. Each candidate replaces the nets' routes, the router's
checker counts the markers on the whole layout (3.5 s a count), and a
candidate stays only if the count falls; no net is routed again. Three passes
took the 56 violations at 14 pairs to 23, then 19, then no further. Ten pairs
were cleared; one (net25166 and net25167) moved to the pin beside it; at the
other four no candidate lowered the count. At one of them (net20909 and
``_4851_``) two pins with the via on the pin stand between two pins with offset
vias whose own M4 ends 278 nm apart, where two patches of 84 nm and three gaps
of 48 nm need 312. Reading routes from a DEF resets the core area to the rows'
bounding box, so the stage puts the floorplan's core area back (a first run
of engine-56 reported a utilization of 295.9 % and was stopped before its
pictures).

========================================== ===================== =====================
Figure                                     engine-54             engine-56
========================================== ===================== =====================
setup after the routed repair (ps)         -15.7                 -15.4, then +20.2
                                                                 after the SLVT step
routed setup, final report (ps)            -15.7                 +19.7
hold, final report (ps)                    +9.9                  +4.3
SLVT cells, top                            0.06 %                3.5 % (3,420 of
                                                                 97,584)
router violations                          56 at 14 pairs        19 at 5 pairs
sign-off setup, func SS (ps)               -20.5                 +17.0
sign-off hold, FF (ps)                     +9.7                  +5.4
sign-off routing markers                   70 at 14 pairs        24 at 5 pairs
========================================== ===================== =====================

.. image:: gpll_engine_sram_pins_before.png
   :width: 450
   :alt: two SRAM pins of tile 0's result buffer with facing patches and a marker

.. image:: gpll_engine_sram_pins_after.png
   :width: 450
   :alt: the same pins after the patches were repacked, with no marker

The pins of net1217 and net1218 on tile 0's result buffer (x 52.3 to 53.3 um,
y 156.05 to 156.55 um; M4 blue, V4 and M5 ochre, the checker's markers red):
above, the routes of engine-54 (drawn from the separate checkout's database
with the SLVT step alone, whose wires are engine-54's) with the checker's four
markers between the two facing patches; below, engine-56 after the repacking,
with none. ``make picture-sram-pins`` draws the second from the build with
``flow/common/picture_markers.py``; the first was drawn by the same target with
``PINS_DEF`` and ``PINS_REPORT`` naming the separate checkout's DEF and the
checker's report on engine-54's routed database.

Centre tracks of the SRAM pins (engine-57)
------------------------------------------

Engine-56 left 19 router violations at five pin pairs, where no repacking of
the patches lowered the count. Read in the routed database (a scratch session
on engine-56's routed stage), every SRAM pin's centre lies on an M5 track, and
its V4 via stands either on the pin or on the track 48 nm to one side, joined
to the pin by M4. A via to the east fixes that pin's M4 to start at the pin,
and a via to the west fixes it to end at the pin. With the pins 144 nm apart,
each pin's M4 of at least 84 nm can start at most 12 nm further west than the
one before it and keep the 48 nm end-of-line gap, so an east via a few pins
before a west via leaves the pins between no room, whatever the patches do. At
net20909 and ``_4851_``, ``_4849_`` had its via to the east because
``_1982_`` crossed the pin row on its centre track, and ``_4852_`` to the west
because of ``_1859_``. Of the 16 offset vias within five pins of the markers,
eight stood beside a centre track that another net held, and the others beside
a free one.

After the first patch passes, the routed stage now takes, in rounds, every pin
within five pins of a remaining M4 marker whose via is offset. It routes the
nets that hold those pins' centre tracks again, with a temporary M5
obstruction on each centre track for 0.4 um on both sides of the pin row, takes
the obstructions away, and routes the pins' own nets again. The patch passes
then repack what is left. In scratch sessions on engine-56's routed database
(one round for the held tracks within four pins, a second for the free ones
within five, then one patch pass) the count went from 19 to 8, 4 and 0, so the stage takes both kinds in
each round.

======================================= ===================== =====================
Figure                                  engine-56             engine-57
======================================= ===================== =====================
router violations after the first       19 at 5 pairs         19 at 5 pairs
patch passes
after track round 1 (16 pins, 8         --                    4 at one pair
holders routed again, 11 vias moved
onto their pins)
after track round 2 (one pin)           --                    4
after the last patch pass               --                    0
setup after the SLVT step (ps)          +20.2                 +20.3
routed setup, final report (ps)         +19.7                 +19.7
hold, final report (ps)                 +4.3                  +4.3
SLVT cells, top                         3,420 (3.56 %)        3,423 (3.56 %)
routed stage, wall time                 about 17 min          about 49 min
======================================= ===================== =====================

Each of the three routing calls of the rounds took 10 to 13 minutes, most of
it spent on the other pairs' markers, which the router cannot clear. The
second round moved its one via onto the pin but lowered no count, so the
rounds stop there.

.. image:: gpll_engine_sram_tracks_before.png
   :width: 450
   :alt: SRAM pins of net20909 and _4851_ with offset vias and a marker

.. image:: gpll_engine_sram_tracks_after.png
   :width: 450
   :alt: the same pins with every via on its pin and no marker

The pins from ``_4847_`` to ``net7193`` on tile 0's second edge buffer (x 84.0
to 85.0 um, y 156.05 to 156.55 um; M4 blue, V4 and M5 ochre, the checker's
markers red): above, engine-56, with the vias of ``_4847_`` and ``_4849_`` to
the east, that of ``_4852_`` to the west, the M5 wires of ``_1982_`` and
``_1859_`` across the row, and the marker between net20909 and ``_4851_``;
below, engine-57 with every via on its pin. Both were drawn with ``make
picture-sram-pins PINS_BOX="84.0 156.05 85.0 156.55"``, the first with
``PINS_DEF`` and ``PINS_REPORT`` naming a copy of engine-56's DEF and its
router report.

Layout of the mended register block and the enable ECO (engine-58)
------------------------------------------------------------------

engine-58 takes the netlist of commit ``6226558`` (54,225 cells, 217 more than
engine-57's: the register block's record copy of the configuration and the
control unit's settle counter) through the flow of ``9c0334b`` on the tile of
route-37, which ``make`` rebuilt with the same results. Every stage moved:
setup was -68.7 ps after the tree and -60.7 ps on global routes, where
engine-57 had -28.7 and -8.2 ps. The worst ends on global routes were the two
port groups again. Hold repair on the global routes had put two BUFx2 hold
buffers between ``result_out_ready`` and its input buffer, 62 ps on every
path from that port to the egress register, and the feeder's west clock
gate's enable took a detour (below). Why hold repair needed those buffers at
that port this time was not found.

The routed stage then ran as before: 135 router violations after detailed
routing, 56 markers at SRAM pin pairs, 16 and 12 after the patch passes, and
0 after the first centre-track round (9 pins, 5 holder nets). Setup was
-55.6 ps after the routed repair and -28.8 ps after the SLVT step, which gave
4,163 cells their twins (4.48 % of the top's cells) and left one end below
zero, ``edge_in_valid`` into the enable of ``u_feeder.u_west_gate``:

.. code-block:: text

   547.3  547.3   clock network delay (propagated)
   330.0  877.3 ^ input external delay
    18.3  900.0 ^ input26961/Y (BUFx12f_ASAP7_75t_SL)
    18.3  918.3 v remap32347/Y (NAND2x2_ASAP7_75t_SL)
    23.5  941.9 v rebuffer31934/Y (BUFx12f_ASAP7_75t_SL)
    16.5  958.4 ^ u_feeder._25526_/Y (INVx11_ASAP7_75t_SL)
     7.8  966.2 ^ u_feeder.u_west_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
   342.6 1009.3   clock network delay (propagated)
   -51.9  937.4   library setup time
          -28.8   slack (VIOLATED)

The clock gate stands high in the tree, so its clock arrives 205 ps before
the mean that the port's budget counts from, and it takes 51.9 ps of setup.
Its enable, ``edge_in_valid`` and the registered ready, ran from the port at
x = 0 um to the NAND2 at 54 um, a buffer at 71 um and an inverter at 103 um,
which also drives a load in the east, and back to the gate at 28 um. The new
stage ``flow/gpll_engine/10_route_eco.tcl`` runs on the routed database
before the fill. It finds the clock-gate enables that miss setup, copies the
first gate of each enable's chain that is not a buffer or an inverter, adds
an inverter where the chain inverts, places both at the clock gate with every
other cell locked, and routes the changed nets again:

======================================= =====================
Figure                                  engine-58
======================================= =====================
setup after the SLVT step (ps)          -28.8 (TNS -28.8)
hold after the SLVT step (ps)           +1.5
cells added by the ECO                  2 (NAND2x2 and INVx2, SLVT)
nets routed again                       5
setup after the ECO (ps)                +16.3
hold after the ECO (ps)                 +1.7
router violations after the ECO         0
routed setup, final report (ps)         +16.2
hold, final report (ps)                 +1.7
port registers from the mean, SS / FF   25.4 / 18.6 ps
cells, final report                     95,544 (79.4 % of the core)
======================================= =====================

The ECO stage took about 4 minutes. The flow's hold at +1.7 ps is the
thinnest of any adopted run (engine-57: +4.3 ps).

After top sign-off 9 the ECO stage also gives the buffer of each output that a
tie cell drives a BUFx4 (``s_axi_bresp[0]`` and ``s_axi_rresp[0]``), which left
every figure above as it was. Flat timing then read hold at -2.1 ps on four
ends of the egress register from ``result_out_ready`` (open item
``flat_timing``), where this session reads +1.7 to +3.0 ps. Three hold steps
for the ECO stage were run on a scratch copy of engine-58's routed database
and not adopted:

=============================================== ========== ========= ===========
Step after the enable copy and port buffers     Cells      Setup     Hold
                                                added      (ps)      (ps)
=============================================== ========== ========= ===========
none (engine-58 as adopted)                     2          +16.3     +1.7
repair_timing -hold -hold_margin 8              3,592      +9.4      +9.8
one LVT BUFx2 before each of the 36 ends under  36         -5.6      +8.0
8 ps of hold whose setup kept 20 ps
one SLVT BUFx2 before each such end whose setup 28         +7.4      +2.0
kept 30 ps (8 egress bits left)
=============================================== ========== ========= ===========

An LVT BUFx2 behind the egress register's OAI322xp33 input mux took 31.9 ps
at SS. The ready input's paths to the egress register keep 16 to 40 ps of
setup at SS and 1.7 to 8 ps of hold at FF in this session, so a delay on
those ends trades one margin for the other; a later clock on the egress
register, or a hold margin in the routed stage's SLVT step, was not tried.

.. image:: gpll_engine_routed.png
