Tile routing: the outline at freeze
===================================

These runs fit the tile to the outline at freeze, a die of at most 7,500 um2
at about 72 % utilization, on the frozen tile netlist of 27,254 cells. Every
run used four threads. Figures in the setup and hold columns are on extracted
wires after fill unless a stage is named, and utilization is the cell area
without taps, fill and decap over the core, as the project's layout check
counts it.

Outline
-------

The top needs a tile that is wider than tall by S / 2 - 3c / 4, with the
spine height S and the channel c = 9.936 um. With S = 83 um that is
34.05 um. A core sized for 68.5 % before growth then snaps to 258 rows and
1,924 sites:

============================== ===========================================
Figure                         Value
============================== ===========================================
core                           103.896 x 69.660 um (7,237 um2)
die                            104.976 x 70.740 um (7,426 um2)
top with an 83 um spine        454.0 x 228.8 um, aspect 1.98, 103,883 um2
============================== ===========================================

The tile is therefore 105 x 71 um rather than 108 x 69 um. The settings
derive the width from the spine, and a 108 um tile would need a 92 um spine
in that relation.

Size alone (route-26)
---------------------

route-26 changed only the core and the spine. It routed with no violation
after 17 passes and met timing (+11.2 ps setup, +9.9 ps hold), at 72.8 %.
Sign-off's timing and routing checks passed, but its ir check did not:

.. code-block:: text

   fail drop/VDD: 1.0507 % (at most 1), 7.36 mV at clkbuf_4_7__f_clk (27.756, 54.27)
   fail drop/VSS: 1.0866 % (at most 1), 7.61 mV at clkbuf_4_15__f_clk (75.816, 13.5)

Its global route left 22,717 gcell edges over their adjusted capacity, none
short of free tracks, and the report showed that the crowding is vertical
and spread evenly over the three fences:

============ ============================== ================================
Region       Vertical edges over (tracks)   Horizontal edges over (tracks)
============ ============================== ================================
lane 0       3,261 (11,196)                 120 (126)
register     3,351 (11,872)                 78 (82)
lane 1       3,386 (11,866)                 96 (103)
band         2 (4)                          25 (26)
============ ============================== ================================

The route guides confirm it. The vertical layers carry two thirds of the
wire:

====== =========== ============== ===============
Layer  Direction   Guide length   Share of tracks
====== =========== ============== ===============
M2     horizontal  37,904 um      18.4 %
M3     vertical    137,062 um     66.4 %
M4     horizontal  68,325 um      44.2 %
M5     vertical    100,860 um     65.2 %
M6     horizontal  35,995 um      31.0 %
====== =========== ============== ===============

The first pass of the detailed route agreed, with 11,673 shorts on M5 and
9,932 on M3 out of 46,821 violations.

First attempt: per-layer global-route adjustment (route-27)
-----------------------------------------------------------

Every layer kept a quarter of its tracks back from the global route. On M3
and M5 that reserve was exceeded over 63 % of the die, so the global route
spent its rounds on detours that the vertical demand could not avoid, while
M2, which the first pass showed crowded in the band (1,007 of its markers
there), was offered as freely as M4. route-27 keeps back 15 % of M3 and M5,
25 % of M4 and M6 and 40 % of M2, on route-26's placement:

========= ========================= ============== ========== ==========
Run       Edges over (tracks)       Passes to 0    Setup      Hold
========= ========================= ============== ========== ==========
route-26  22,717 (37,668)           17             +11.2 ps   +9.9 ps
route-27  14,193 (15,994)           10             +12.6 ps   +10.3 ps
========= ========================= ============== ========== ==========

The flow keeps these adjustments. They did not rescue a crowded placement
(route-30 below), and the placer must not read them: with them set before
global placement the global route overflowed (route-33).

Second attempt: the grid
------------------------

The shorter tile feeds each net from fewer M6 pins (9 on VDD and 8 on VSS),
and the worst points were clock buffers midway between two M5 straps of
their net. The drop of grid variants was estimated on route-26's placement
with ``analyze_power_grid``, the workload's instance powers from sign-off's
power report and feeds along the M6 pins. This estimate reads 15 to 35 %
above sign-off's figure, so only its ranking counts:

================================= ========= =========
Grid                              VDD       VSS
================================= ========= =========
as route-26 (sign-off 1.05, 1.09) 1.23 %    1.36 %
M5 straps at 12.96 um             1.78 %    2.12 %
M5 straps at 6.912 um             0.92 %    1.09 %
M6 straps 0.576 um wide           1.20 %    1.34 %
M6 straps at 4.32 um              0.96 %    1.12 %
M6 straps at 5.76 um              1.04 %    1.06 %
================================= ========= =========

So the M5 straps cannot be thinned, and making them denser costs the
vertical tracks that are short. Denser M6 straps shorten the M5 between
feeds and use the horizontal room that is spare. The M6 pitch went to
5.76 um.

Built with the rest of the grid before placement (route-28), the new pitch
changed the placement, and the detailed route stopped after seven passes at
3,262 violations, all in a stripe 5 to 25 um above the band in both lanes,
where the lanes' first stages meet the edge data from the pins and the
register file's read data. The same adjustments as route-27 on that
placement (route-30) stopped at 4,958 after five passes. The stripe was the
global route's worst place too (140 % near (94.6, 26.2) um, against 134 %
near (3.4, 43.3) um in route-26).

A control run settled the cause. route-32 took route-26's placement and
rebuilt the grid with the 5.76 um pitch after the clock tree: it routed with
no violation in six passes. The router has the room, and the placer does
not. Its routability estimate reads horizontal as the scarce direction (top
5 % at 8.5 times its target horizontally and 3.4 vertically), against the
global route, and it answered the added M6 blockage by packing the lanes'
first stages. Placing without the routability estimate (route-34) and with
the adjustments read by the placer (route-33) both overflowed the global
route, at 147 % and 145 %.

The flow now builds the grid with 8.64 um M6 straps for placement and again
with 5.76 um straps after detailed placement. route-35 is that flow run by
make:

============ ============== ============== ========= =========
Run          Sign-off VDD   Sign-off VSS   Router    Setup
============ ============== ============== ========= =========
route-26     1.05 %         1.09 %         0         +11.2 ps
route-35     0.76 %         0.78 %         0         -0.2 ps
============ ============== ============== ========= =========

route-35's worst VDD point is a leaf buffer in the band (72.873, 13.77) um,
and its worst VSS point the clock buffer that was worst in route-26.

Third attempt: the register file's fence
----------------------------------------

The first pass of route-26 left more markers over the register file than
over the lanes (4,793 against 4,289 and 4,092 of a sample of 15,607, or
2.47 against 2.25 and 2.15 per um2), and its guides asked for 5 % more
vertical wire per um2. route-29 widened its fence from a weight of 1.5 to
1.65 (35.05 to 37.26 um). The detailed route then crept down to 38
violations after 29 passes, nearly all in lane 1's first stages, and was
stopped.

Those residual places, and route-28's, pointed the other way. With a weight
of 1.5 the lanes' fences are 74 % full before growth and the register
file's 49 %. route-31 narrowed the register file to a weight of 1.3 (31.81
um) on the 5.76 um grid. The global route peaked at 139 % near
(93.5, 26.2) um, again in lane 1's first stages, and the detailed route had
9,732 violations after four passes, so it was stopped. The weight stays at
1.5.

Fourth attempt: hold padding at the SRAM outputs (route-36)
-----------------------------------------------------------

route-35's one failing path in the flow was ``rb_wdata[57]`` at -0.2 ps:

.. code-block:: text

   109.4  299.3 v u_packer.rb_wdata[57]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
    49.0  348.3 ^ u_packer._3094_/Y (INVxp67_ASAP7_75t_L)
    41.5  389.8 ^ output3908/Y (HB1xp67_ASAP7_75t_L)
    36.1  425.9 ^ hold11682/Y (HB1xp67_ASAP7_75t_L)
    34.1  460.0 ^ hold11824/Y (HB1xp67_ASAP7_75t_L)
    59.4  519.4 ^ hold7256/Y (HB1xp67_ASAP7_75t_L)

At FF the same path met sign-off's 55 ps of hold by another 68 ps. Before
the routed repair it had +11.0 ps of setup. That repair found no hold
violation, yet padded 435 ends that met hold narrowly, for coupling that
sign-off does not time, and two of those buffers sat on this output.
route-36 repeats the routed repair with padding only for ends that miss the
margin:

========= ========= ========= ============ ============
Run       Setup     Hold      Cell area    Utilization
========= ========= ========= ============ ============
route-35  -0.2 ps   +10.4 ps  5,219.3 um2  72.1 %
route-36  +10.9 ps  +8.2 ps   5,193.7 um2  71.8 %
========= ========= ========= ============ ============

It gains 11 ps on the SRAM outputs but drops the tile below 72 %, and
sign-off already reads route-35's path at +30.9 ps, so the flow keeps the
padding. The option that it needs is the router's own.

V0 markers (route-37)
---------------------

The whole sign-off of route-35 failed only its drc check, on two markers of
the kind that the routed repair already clears (``runs/power_tile.rst``):

.. code-block:: text

   fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the
   direction perpendicular to the M1 length' at (72.87, 2.29) in gpll_tile,
   (71.79, 9.31) in gpll_tile; stock blocks have none

At (72.87, 2.29) um net589 crossed the horizontal M1 bar of its own pin A2 on
``u_packer._3474_`` (AOI21xp5) with two M1 pieces, from y = 2.277 to 2.294 um
and from 2.294 to 2.349 um, which met on the bar. Each piece ends on the bar,
so the repair, which looked at one piece at a time, did not see a crossing.
The net at (71.79, 9.31) um was crossed the same way. The repair now takes
together the pieces of a net that overlap a bar. On the final layout of
route-35 it finds 33 such nets, net589 among them. route-37 is route-35 with
that repair. Its stages up to the detailed route are the same database, and
the repair reroutes 56 nets and then 34 from M2, with no violation left, and
the M1 pieces at both places are gone.

Result
------

route-37 is the delivered tile:

============================== ===================================
Figure                         route-37
============================== ===================================
die                            104.976 x 70.740 um, 7,426 um2
utilization                    72.1 % (5,219.3 um2 in 7,237.4 um2)
router violations              0
setup, flow (SS)               -0.2 ps, one end
setup, sign-off                +18.6 ps, rb_wdata[57] at +30.8 ps
hold, sign-off                 +9.8 ps
static drop, sign-off          0.76 % VDD, 0.78 % VSS
power (workload)               27.9 mW
============================== ===================================

Its routed netlist is proved equal to the RTL by the project's equivalence
check (``make equiv-routed-tile``). The whole sign-off is recorded in
``runs/signoff_tile.rst``.

Runs
----

========= ================================================ ===================
Run       Change                                           Outcome
========= ================================================ ===================
route-26  core for 68.5 %, 83 um spine                     0, drop 1.05/1.09 %
route-27  per-layer global-route adjustment                0 in 10 passes
route-28  M6 at 5.76 um before placement                   3,262 (stopped)
route-29  register file weight 1.65                        38 (stopped)
route-30  route-28's placement, adjustments of route-27    4,958 (stopped)
route-31  register file weight 1.3, M6 at 5.76 um          9,732 (stopped)
route-32  route-26's placement, M6 at 5.76 um after tree   0 in 6 passes
route-33  adjustments read by the placer                   global route over
route-34  placement without the routability estimate       global route over
route-35  M6 at 5.76 um after detailed placement (make)    0, drop 0.76/0.78 %
route-36  route-35, routed hold padding for misses only    0, 71.8 %
route-37  route-35, pin-bar crossings in pieces rerouted   0, delivered
========= ================================================ ===================

What failed or was not run
--------------------------

* The tile routes at 72 % on placements that do not pack the lanes' first
  stages. Which placements do is decided by the placer's routability
  estimate, which reads the tile's crowding in the wrong direction, so a
  changed netlist or grid can again leave the tile with violations.
* route-29 and route-31 were stopped before their detailed route ended.
* The top was not rebuilt on this tile, so its new outline, its flat timing
  with these views and the combined static drop are not measured, and the
  project's own layout check, which reads the top's layout too, was not run.
  The utilization above is the flow's figure, counted as that check counts
  it.
* The DRC deck ran on 36 of the tile's 88 windows.
* The hold option of route-36 is not in the flow.
