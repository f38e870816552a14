Kobellite-GPLL Engine Release Notes
===================================

Release 1.0 (draft)
-------------------

Release commit: to be entered when the release is made.

Release 1.0 hands over the golden-PLL jitter engine for ASAP7 at 1.5 GHz as
one hardened top, ``gpll_engine``, with eight copies of the hardened tile
``gpll_tile`` and 24 two-port 128 x 64 SRAMs. It recovers the clock of a
serial-data record from its edge timestamps and reports the TIE of every
edge, with 16 edge updates per cycle. The views that you integrate are built
by ``make views`` and listed in the hand-off document (Kobellite-GPLL Engine
Hand-off Views), and the integration notes give the clocks, resets, protocols
and power hook-up.

This draft describes the release build: the flow of commit ``af0e1c2``,
built at commit ``dba66e0``, with the tile of run route-37 and the top of run
engine-31. The RTL of that build holds the changes after the freeze that the
specification lists (Kobellite-GPLL Engine Specification, section RTL
freeze). Two of them, commits ``a484e82`` and ``eb88b5a``, came after run
engine-25. Each figure names the run that gave it and the commit that
records it.

Release 1.0 is not made. The top is not signed off, and neither ``make
signoff`` from a clean checkout nor ``signoff run --release`` was run on the
top. On the release build, the whole sign-off of each level ran with
``--record``, then a release run of the tile (``signoff run
signoff/gpll_tile.toml --release``) printed **SIGNOFF PASS** with 28 checks
(recorded in ``841cd7c``). CI passed ``make test`` at commit ``7cc117f`` (23
steps, 51 minutes).

What is signed off
------------------

The tile's fifth whole sign-off, on the release build in both modes at SS, TT
and FF, printed **SIGNOFF PASS** with 27 checks passed and the rest not
applicable (tile sign-off 5, recorded in ``642bee8``). The delivered tile is
that of run route-37, fitted to the outline at freeze.

========================== ================== ==============================
Tile figure                Value              Run and commit
========================== ================== ==============================
outline                    104.976 x          route-37, tile sign-off 5,
                           70.740 um,         ``642bee8`` (limit 7,500 um2)
                           7,426 um2
utilization                72.1 % (72.5 %     route-37, tile sign-off 5,
                           with taps)         ``642bee8`` (target 72 %)
router violations          0                  tile sign-off 5, ``642bee8``
setup slack (SS, OCV)      +18.6 ps           tile sign-off 5, ``642bee8``
hold slack (FF)            +9.8 ps            tile sign-off 5, ``642bee8``
static drop, VDD / VSS     0.76 % / 0.78 %    tile sign-off 5, ``642bee8``
                                              (share 1 %)
power at TT (workload)     27.9 mW            tile sign-off 5, ``642bee8``
cells (synthesis)          27,254             tile sign-off 5, ``642bee8``
mutants caught, all and    100 % and 100 %    tile sign-off 5, ``642bee8``
control                    (86.7 % and 95 %   (bar 85 %)
                           by the top's bench
                           alone)
========================== ================== ==============================

The top is **not signed off**. Its fourth whole sign-off (top sign-off 4, run
engine-31, recorded in ``5179f4b``) ended with SIGNOFF FAIL. Twenty-one
checks pass, among them the RTL comparison, equivalence, power, the
gate-level runs, coverage, crossings, the mutant draw, levels and goals. Routing, slack, port skew (the clocks check) and the static drop fail.
DRC, LVS, parasitics and the port buffers failed only because their open
items of engine-25 were still listed. After those items were removed, a run
of LVS, parasitics and the port buffers alone passed them, and DRC, which had
judged no marker on its windows, was not run again.

========================== ================== ==============================
Top figure                 Value              Run and commit
========================== ================== ==============================
outline                    454.032 x          engine-31, top sign-off 4,
                           232.470 um,        ``5179f4b`` (limit
                           105,549 um2        106,000 um2)
channels between tiles     9.936 um           engine-31
results per cycle (W=128)  12.8, no bubble    top sign-off 4, ``5179f4b``
router checker's markers   93, no open or     top sign-off 4, ``5179f4b``
                           short
setup slack (SS, OCV)      -24.4 ps, 42 ends  top sign-off 4, ``5179f4b``
hold slack (FF, shift)     +1.8 ps            top sign-off 4, ``5179f4b``
port skew, SS / TT / FF    68.2 / 46.3 /      top sign-off 4, ``5179f4b``
                           34.4 ps            (limit 33.3 ps)
static drop, VDD / VSS     39.99 % / 1.64 %   top sign-off 4, ``5179f4b``
                                              (share 2 %)
combined drop, VDD / VSS   39.99 % / 1.64 %   own check, build of
                                              ``dba66e0`` (limit 3 %)
flat timing, func          -30.8 ps setup     own check, build of
                           (SS), -9.3 ps hold ``dba66e0``
                           (FF)
SLVT share, tile / top /   0.33 / 0.07 /      own check, build of
whole engine               0.27 %             ``dba66e0`` (limit 28 %)
mutants caught, all and    96.7 % and 95 %    top sign-off 4, ``5179f4b``
control                                       (bar 85 %)
power at TT (workload)     602.7 mW           top sign-off 4, ``5179f4b``
power at SS (workload)     551.8 mW           engine-25, power report on
                                              the inputs of top sign-off 3
                                              (not run on engine-31)
========================== ================== ==============================

The project's own checks on the release build also passed the scan shift
through every chain (the top's 16 chains of 5,712 to 5,713 flops) and the
four-state reset run at both levels (recorded in ``5179f4b``).

Open items
----------

Each item below stands in ``signoff/pending`` under the key named, with its
figure. Until all of them are closed, the engine is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Item
     - Figure
     - Cause
   * - ``gpll_engine:routing``
     - 93 markers of the router's checker, all on M4 at the SRAM pin rows,
       with no open or short (top sign-off 4, engine-31)
     - End-of-line keep-outs, end-of-line and metal spacing and minimum area
       at the SRAM pins. Each pin's via needs an M4 patch for the layer's
       minimum area, and where the patches of two neighbouring pins grow
       towards each other the gap closes.
   * - ``gpll_engine.router_violations``
     - 75 router violations after the routed stage (engine-31)
     - The same M4 spacing and end-of-line keep-outs at the SRAM pins. The
       macros on their sides, the abstract with its rails clear of the pins
       and 64 passes with the named nets rerouted did not close them.
   * - ``gpll_engine:slack``
     - -24.4 ps setup in func at SS on 42 ends, with hold passing (top
       sign-off 4, engine-31)
     - The debug read buses from the east tiles (``g_tile[3]``,
       ``g_tile[7]``) to ``u_control.dbg_rdata`` in the middle of the spine.
   * - ``gpll_engine.wns_ps``
     - -50.3 ps setup on the extracted wires in the flow's report, hold
       +9.7 ps (engine-31)
     - The debug paths between ``u_control`` and the east tiles, then
       ``result_out_ready`` into the egress register.
   * - ``gpll_engine:clocks``
     - Port skew 68.2 ps at SS, 46.3 ps at TT and 34.4 ps at FF against
       33.3 ps, 418 of 1,200 port registers over at SS (top sign-off 4,
       engine-31)
     - The egress register (``u_collector.result_out_data``) is clocked up
       to 68 ps after the mean. Moving its leaves after the tree left it
       47.5 ps out by the estimate, and routing moved it further.
   * - ``gpll_engine:ir``
     - Static drop 40.0 % on VDD against the top's 2 % share (top sign-off 4,
       engine-31)
     - The SRAM grid's halo stops the spine's M5 straps 0.5 um short of the
       rows of the spine's logic next to the SRAM rows, so their rails are
       fed only at their ends. The SRAM grid needs no halo north and south of
       the macros.
   * - ``combined_ir``
     - Static drop of tile and top together 39.99 % on VDD against 3 %, VSS
       1.64 % (own check, build of ``dba66e0``)
     - The top's drop at the rows next to the SRAM rows.
   * - ``flat_timing``
     - -30.8 ps setup in func at SS on 62 ends, and -4.2 to -9.3 ps hold in
       both modes (own check, build of ``dba66e0``, engine-31)
     - Setup fails on the egress outputs into their port budget, and hold
       from ``result_out_ready`` into the egress register, because that
       register is clocked up to 68 ps after the mean.
   * - ``gpll_tile.wns_ps``
     - -0.2 ps on one end in the flow's routed report (route-37)
     - The report reads the output ``rb_wdata[57]`` with both corners in one
       session. Sign-off reads the same path at +30.8 ps (tile sign-off 4)
       and the tile's setup at +18.6 ps (tile sign-offs 4 and 5).
   * - ``tile_utilization``
     - The placed tile at 69.4 % of its core (route-37)
     - The clock tree, hold and routed repair bring it to 72.1 % (72.5 % with
       taps in tile sign-off 5), but the floorplan check judges the placed
       layout against 72 % within 2 points.

Known weaknesses
----------------

* The SRAM macro is a model. Its Liberty is a typical view only, so the
  timing of the SRAM paths at SS and FF (derated by 10 %), the SRAMs' 8.3 mW
  each at the workload and the static drop that rests on them are estimates.
  Its GDS cell is empty, and sign-off's DRC took it as a black box of its LEF
  pins. The real macro's layout and views must replace it.
* The layout reads a copy of the SRAM's abstract, written by
  ``flow/sram_abstract.py``, whose M4 supply rails start 0.100 um from the
  signal pins instead of the kit's 0.024 um. The real macro must keep its
  supply at least that far from its pins, or the top's pin connections break
  the M4 spacing rule. This was not checked against any real macro.
* ASAP7 has one set of extraction rules, so the parasitics of all corners are
  the same wires.
* The DRC deck ran on a draw of the windows, 36 of the tile's 88 (tile
  sign-off 5, ``642bee8``) and 221 of the top's 1,104 (top sign-off 4,
  ``5179f4b``), so a marker outside them would not be seen.
* Two of the top's mutants survive its bench, although the draw passes at
  96.7 % and 95 % (top sign-off 4). Survivor 13 holds the read enable of the
  collector's stage for tile 7 at 1 under reset, and survivor 108 holds
  lane 1's ``!s1_odd`` at 1 in tile 4's hold register. Neither changes
  anything that the top's ports can show, so no test at those ports can
  catch them. They are the faults that survived as 14 and 107 in the draw of
  engine-25.
* The tile's mutants are all caught only with the tile port bench. The top's
  bench alone, which is what counts at a release, catches 86.7 % and 95 %
  (tile sign-off 5).
* The top's hold margin is thin. Sign-off reads +1.8 ps at FF in shift mode
  and +2.7 ps in func (top sign-off 4), while flat timing with the tiles'
  clocks misses by up to 9.3 ps.
* The flow's own routed reports differ from sign-off on the same layouts. For
  the tile the flow reads -0.2 ps of setup where sign-off reads +18.6 ps
  (route-37). For the top it reads -50.3 ps of setup and +9.7 ps of hold
  where sign-off reads -24.4 ps and +1.8 ps, 75 router violations where
  sign-off's checker finds 93 markers, and the egress registers 69.4 ps from
  the mean where sign-off's port skew is 68.2 ps (engine-31).
* The reset run does not show the largest number of outstanding beats
  (Kobellite-GPLL Design Review, row L5).
* The static drop figures hold only if every M9 strap of the top is fed along
  its length, as the analysis assumed.
* Power figures come from a run without cell delays, so glitch power is left
  out.
