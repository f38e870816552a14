Tile routing: clock tree, route and views
=========================================

These runs take the tile netlist of 25,687 cells from detailed placement
through the clock tree, global and detailed routing, repair on extracted
wires, fill and the GDS merge. The flow now times the slow (SS) and fast (FF)
corners together from the clock tree on, and lets ``scan_en`` switch, so that
the shift paths from each flop to the next get hold repair. Figures in the
table's WNS, TNS and hold columns are on global routes after repair, and the
routed columns are on extracted wires after fill.

Clock tree
----------

The tree is built from the clock pin in the middle of the south edge with
BUFx12f at the root and BUFx4 to BUFx12f below, and clock wires timed as M5.
It balances the register file's 18 gated entries with the free flops. On the
placement estimate the 7,318 sinks arrive at 174 ps (SS) with a spread of
9.6 ps, and the 577 port registers lie within 4.1 ps of the mean, against
the 30 ps that sign-off allows on ASAP7. After routing the tree is faster
than its estimate:

=========================== ========= ========= ========= ==========
Stage                       Corner    Latency   Spread    Port regs
=========================== ========= ========= ========= ==========
Clock tree (estimate)       SS        174.3 ps  9.6 ps    4.1 ps
Clock tree (estimate)       FF        100.8 ps  8.5 ps    3.2 ps
Routed (extracted)          SS        115.1 ps  21.6 ps   9.5 ps
Routed (extracted)          FF        67.0 ps   11.1 ps   5.1 ps
=========================== ========= ========= ========= ==========

The first tree (route-08) read 6,858 failing ends right after it was built.
Nearly all of them were ``scan_en`` reaching the SE pins at 1.5 GHz once the
flow freed it. ``scan_en`` is static in both sign-off modes, so the flow now
sets a false path from it and keeps the shift paths timed. Scan flops may also
be sized within SDFH, which took the clock-to-output of loaded flops such as
``u_sequencer.seed_slot[0]`` (167 ps as SDFHx1) down.

Routing at 72 %
---------------

A core sized for 72 % at the placed stage did not route on M1 to M6. Global
routing finds no gcell edge over capacity once no tracks are held back, but it
reports that about 60 % of the die asks for more than detailed routing can
fill, most of it over the register file fence and on the vertical layers M3
and M5. Detailed routing then stalled:

======== ==================================================== ============== ==========
Run      Change                                               Die (um)       Violations
======== ==================================================== ============== ==========
route-08  72 %, fences by cell area                            94.6 x 69.7    23,333
route-09  72 %, routability-driven global placement            94.6 x 69.7    9,331
route-10  62 %, routability-driven, fences by cell area        100.7 x 75.6   3,248
route-11  67 %, routability-driven, register file fence 1.5x   97.6 x 72.4    0
======== ==================================================== ============== ==========

At 62 % the lanes routed clean and every remaining violation lay over the
register file fence, so the register file needs more tracks for each cell
than the multipliers. route-11 widens that fence by a weight of 1.5 on its
cell area and routes with no violation. Because the clock tree, hold buffers
and routed repair add about 5 % of cell area after placement, the routed tile
stands at 70.1 % (cells, taps and fill excluded), short of the
specification's 72 %. Reaching 72 % needs fewer wires in the register file's
read and write buses, which is an RTL change.

The kit's technology LEF has no antenna rules, so ``check_antennas`` finds
nothing, and no antenna repair was made.

Routed timing
-------------

On extracted wires after fill, route-11 meets setup at SS with +22.1 ps and
no failing end. Hold at FF fails by up to 22.9 ps, all at the SRAM outputs:

========= ==========================================================
Slack     Path
========= ==========================================================
-22.9     ``u_packer.rb_wdata[3]`` to ``rb_wdata[3]``
-17.1     ``u_packer.rb_wdata[23]`` to ``rb_wdata[23]``
-16.8     ``u_packer.rb_waddr[5]`` to ``rb_waddr[5]``
-16.1     ``u_packer.rb_waddr[2]`` to ``rb_waddr[2]``
========= ==========================================================

These outputs must arrive 55 ps after the mean clock at FF (the macro's
hold) and within 422 ps less the period at SS, so their window is narrow.
The routed tree is 50 ps faster than its estimate, and the packer's output
flops sit a few picoseconds early in it. Repair on extracted wires
(``10_route_repair``) inserted about 50 hold buffers but could not close these
ends without breaking setup, and the incremental route after it moved them
again.

On global routes before that repair, the worst setup paths were the register
file's clock gate enables, which the tree clocks about 105 ps before the
flops they gate:

========= ==================================================================
Slack     Path
========= ==================================================================
-36.5     ``u_sequencer.seed_slot[0]`` to ``u_regfile.g_entry[1].u_gate.u_icg``
-15.2     ``u_sequencer.seed_slot[0]`` to ``u_regfile.g_entry[3].u_gate.u_icg``
-14.1     ``u_sequencer.unfreed[1][6][1]`` to ``u_regfile.g_entry[17].u_gate.u_icg``
-5.4      ``sp[1]`` to ``g_lane[1].u_lane.s5_prop_increment``
========= ==================================================================

An entry's write enable is decoded from the seed slot and lane write slots
through five cells before the gate. Registering the decoded enable one cycle
earlier in the RTL would leave the gate a whole cycle.

Picture
-------

.. image:: gpll_tile_routed.png

The picture shows route-11's routed layout without the supply grid. It is a
copy of ``build/gpll_tile/flow/gpll_tile_routed.png``.

What failed or was not run
--------------------------

* Hold at FF fails at the SRAM outputs (above), so the routed tile does not
  yet meet its constraints.
* The utilization target of 72 % is missed by 1.9 points.
* The router, not a sign-off deck, judged the routes. No ``signoff`` run was
  made on the routed tile, and the tile's equivalence check was not run on its
  routed netlist.
* The runs used 8 and 4 threads with 4 in the placement stages, and the
  clock tree used a skew bound of 30 ps given by the tool's own option, which
  the flow takes from a hook that is not yet in the repository. Without it the
  tree builder may spend skew on timing.
* The routed figures are from a private copy with the committed scripts, in
  which the floorplan comment differed.

These runs used routing stages that are not in the landed flow yet: the top
is still built on views of the placed tile, because the routed tile is wider
(97.6 x 72.4 um) and the top's floorplan has not been rebuilt on it. The
stages stand in the history of the flow and come back with that rebuild.
