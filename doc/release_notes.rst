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

This draft describes the release build: commit ``7476663``, with the tile of
run route-37 and the top of run engine-41. The RTL of that build holds the
changes after the freeze that the specification lists (Kobellite-GPLL Engine
Specification, section RTL freeze); the last of them, ``6154db2``, takes a
tile's debug answer one cycle after its acknowledge, as a two-cycle path, and
``7476663`` only keeps that path's assertion quiet before the first reset.
Synthesis gives the same netlist at ``6e98f72`` and ``7476663``, so both
commits build the same layouts. Each figure names the run that gave it.

Release 1.0 is not made. The top is not signed off, and neither ``make
signoff`` from a clean checkout nor ``signoff run --release`` was run on the
release build. On it, the whole sign-off of each level ran with ``--record``:
top sign-off 5 at ``444f05a`` (the RTL of ``6154db2``) and tile sign-off 7 at
``7476663``. CI passed ``make test`` at commit ``7cc117f`` (23 steps, 51
minutes), before the changes of this build.

What is signed off
------------------

The tile's seventh whole sign-off, on the release build in both modes at SS, TT
and FF, printed **SIGNOFF PASS** (tile sign-off 7). The delivered tile is
that of run route-37, fitted to the outline at freeze; its layout is the same
as in tile sign-off 5. The tile's run reads the top's RTL and bench for its
mutant draw and gate-level runs, so it was repeated after the debug change:
tile sign-off 6 failed its gate-level runs from an all-ones start on the new
assertion, which fired before the first reset, and ``7476663`` mends that.

========================== ================== ==============================
Tile figure                Value              Run
========================== ================== ==============================
outline                    104.976 x          route-37, tile sign-off 7
                           70.740 um,         (limit 7,500 um2)
                           7,426 um2
utilization                72.1 % (72.5 %     route-37, tile sign-off 7
                           with taps)         (target 72 %)
router violations          0                  tile sign-off 7
setup slack (SS, OCV)      +18.6 ps           tile sign-off 7
hold slack (FF)            +9.8 ps            tile sign-off 7
static drop, VDD / VSS     0.76 % / 0.78 %    tile sign-off 7 (share 1 %)
power at TT (workload)     27.9 mW            tile sign-off 7
cells (synthesis)          27,254             tile sign-off 7
mutants caught, all and    100 % and 100 %    tile sign-off 7 (bar 85 %)
control                    (86.7 % and 95 %
                           by the top's bench
                           alone)
========================== ================== ==============================

The top is **not signed off**. Its fifth whole sign-off (top sign-off 5, run
engine-41) ended with SIGNOFF FAIL. Twenty-five checks pass, among them DRC on
the windows drawn, LVS, parasitics, the port buffers, the static drop, the
RTL comparison, equivalence, the exceptions with the debug read's two-cycle
paths, power, the gate-level runs, coverage, crossings, the mutant draw and
goals. Routing, slack and port skew (the clocks check) stay open. The levels
check failed because the tile's passing run had read the top's RTL before
``6154db2``; after tile sign-off 7 it passed when run alone (``--only
levels``, its own ``--out``).

========================== ================== ==============================
Top figure                 Value              Run
========================== ================== ==============================
outline                    454.032 x          engine-41, top sign-off 5
                           232.470 um,        (limit 106,000 um2)
                           105,549 um2
channels between tiles     9.936 um           engine-41
results per cycle (W=128)  12.8, no bubble    top sign-off 5
router checker's markers   25, no open or     top sign-off 5
                           short
setup slack (SS, OCV)      -23.2 ps, 248 ends top sign-off 5
hold slack (FF, shift)     +6.9 ps            top sign-off 5
port skew, SS / TT / FF    36.7 / 33.0 /      top sign-off 5 (limit 33.3 ps)
                           31.4 ps
static drop, VDD / VSS     1.28 % / 1.50 %    top sign-off 5 (share 2 %)
combined drop, VDD / VSS   1.65 % / 1.50 %    own check (limit 3 %)
flat timing, func          -63.5 ps setup     own check
                           (SS), -2.5 ps hold
SLVT share, tile / top /   0.33 / 0.04 /      own check (limit 28 %)
whole engine               0.24 %
mutants caught, all and    96.7 % and 95 %    top sign-off 5 (bar 85 %)
control
power at TT (workload)     606.0 mW           top sign-off 5
========================== ================== ==============================

The project's own checks on the release build also passed the scan shift
through every chain (the top's 16 chains of 5,713 to 5,714 flops), the
four-state reset run at both levels, the layout, clock-tree and SLVT checks,
the combined static drop and the floorplan check (with the placed tile's
utilization listed as open); flat timing fails (``runs/own_checks.rst``). The
power report gives the top 553.1 mW at SS and 601.8 mW at TT.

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
     - 25 markers of the router's checker, all on M4 at five pairs of SRAM
       pins in the north row, with no open or short (top sign-off 5,
       engine-41)
     - End-of-line keep-outs, end-of-line and metal spacing at the SRAM
       pins. Each pin's via needs an M4 patch for the layer's minimum area,
       and where the patches of two neighbouring pins face each other the gap
       closes.
   * - ``gpll_engine.router_violations``
     - 20 router violations after the routed stage (engine-41)
     - The same five pairs. The macros on their sides and the abstract with
       its rails clear of the pins took the count from 4,922 to 20; routing
       the named nets again left them open (engine-36 to engine-39), so the
       flow no longer does.
   * - ``gpll_engine:slack``
     - -23.2 ps setup in func at SS on 248 ends, with hold passing (top
       sign-off 5, engine-41)
     - ``seg_req_ready``, an input with a 330 ps budget from the mean, reaches
       the feeder's skid and request registers through the request
       hand-off, and those registers are clocked about 30 ps before the mean.
   * - ``gpll_engine.wns_ps``
     - -39.5 ps setup on the extracted wires in the flow's report, hold
       +9.8 ps (engine-41)
     - The same paths from ``seg_req_ready``, read with both corners in one
       session.
   * - ``gpll_engine:clocks``
     - Port skew 36.7 ps at SS against 33.3 ps, 53 of 1,203 port registers
       over; 33.0 ps at TT and 31.4 ps at FF pass (top sign-off 5, engine-41)
     - The egress register (``u_collector.result_out_data``) is clocked
       36.7 ps after the mean. The flow gives late branches stronger cells
       and moves leaves after the tree (27.5 ps by its estimate), and routing
       adds 8 ps.
   * - ``flat_timing``
     - -63.5 ps setup in func at SS on 189 ends; hold -0.6 to -2.5 ps on 1 to
       19 ends in both modes (own check, build of ``6e98f72``, engine-41)
     - Setup fails on the egress outputs into their port budget: the flat
       design's clock mean over all 91,129 sinks, the tiles' flops included,
       lies 17 ps before sign-off's, and the egress register is clocked late
       against either. Hold fails from ``scan_in[13]`` and
       ``result_out_ready``, where sign-off with the tiles as timing views
       passes.
   * - ``gpll_tile.wns_ps``
     - -0.2 ps on one end in the flow's routed report (route-37)
     - The report reads the output ``rb_wdata[57]`` with both corners in one
       session. Sign-off reads the same path at +30.8 ps (tile sign-off 4)
       and the tile's setup at +18.6 ps (tile sign-offs 4, 5 and 7).
   * - ``tile_utilization``
     - The placed tile at 69.4 % of its core (route-37)
     - The clock tree, hold and routed repair bring it to 72.1 % (72.5 % with
       taps in tile sign-offs 5 and 7), but the floorplan check judges the placed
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
  sign-off 6) and 221 of the top's 1,104 (top sign-off 5), so a marker
  outside them would not be seen.
* Two of the top's mutants survive its bench, although the draw passes at
  96.7 % and 95 % (top sign-off 5). Survivor 13 holds the read enable of the
  collector's stage for tile 7 at 1 under reset, and survivor 107 holds
  lane 1's ``!s1_odd`` at 1 in tile 4's hold register. Neither changes
  anything that the top's ports can show, so no test at those ports can
  catch them. They are the faults that survived as 13 and 108 in top
  sign-off 4 and as 14 and 107 in the draw of engine-25.
* The tile's mutants are all caught only with the tile port bench. The top's
  bench alone, which is what counts at a release, catches 86.7 % and 95 %
  (tile sign-off 7).
* The top's hold margin is thin. Sign-off reads +6.9 ps at FF in shift mode
  and +7.1 ps in func (top sign-off 5), and flat timing with the tiles' clocks
  misses by up to 2.5 ps.
* The flow's own routed reports differ from sign-off on the same layouts. For
  the tile the flow reads -0.2 ps of setup where sign-off reads +18.6 ps
  (route-37). For the top it reads -39.5 ps of setup and +9.8 ps of hold
  where sign-off reads -23.2 ps and +6.9 ps, 20 router violations where
  sign-off's checker finds 25 markers, and the egress registers 35.9 ps from
  the mean where sign-off's port skew is 36.7 ps (engine-41).
* A debug command takes one clk cycle more than in the plan, and its read
  data's paths into the control unit have two cycles in the functional
  constraints. The RTL assertion ``dbg_data_steady`` checks in every
  simulation that the data taken were steady; no formal proof of the two
  cycles was made.
* The reset run does not show the largest number of outstanding beats
  (Kobellite-GPLL Design Review, row L5).
* The static drop figures hold only if every M9 strap of the top is fed along
  its length, as the analysis assumed.
* Power figures come from a run without cell delays, so glitch power is left
  out.
