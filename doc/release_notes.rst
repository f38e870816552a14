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

This draft describes the latest build: the tile of run route-37 at commit
``34852be`` and the top of run engine-56 with the flow of commit ``9fc1bbe``,
whose clock tree stage gives the top's port registers trees of their own and
whose routed stage gives the cells of near-failing paths their SLVT twins and
repacks the M4 patches at facing SRAM pins. The RTL of that
build holds the changes after the freeze that the specification lists
(Kobellite-GPLL Engine Specification, section RTL freeze); the last of them,
``6154db2``, takes a tile's debug answer one cycle after its acknowledge, as a
two-cycle path, and ``7476663`` only keeps that path's assertion quiet before
the first reset. Synthesis gives the same netlists from ``6e98f72`` on. Each
figure names the run that gave it.

Release 1.0 is not made. The top is not signed off, and neither ``make
signoff`` from a clean checkout nor ``signoff run --release`` was run on this
build. On it, the whole sign-off of each level ran with ``--record``: tile
sign-off 8 at ``34852be`` and top sign-off 7 at ``912d614`` (the layout of
``9fc1bbe``). CI passed ``make test`` on a clean checkout of ``34852be``.

What is signed off
------------------

The tile's eighth whole sign-off, in both modes at SS, TT and FF, printed
**SIGNOFF PASS** (tile sign-off 8), with the figures of tile sign-off 7. The delivered tile is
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

The top is **not signed off**. Its seventh whole sign-off (top sign-off 7, run
engine-56) ended with SIGNOFF OPEN: twenty-eight checks pass, among them slack
in both modes at every corner, the clock check with the port skew, DRC on the
windows drawn, LVS, parasitics, the port buffers, the static drop, the RTL
comparison, equivalence, the exceptions with the debug read's two-cycle
paths, power, the gate-level runs, coverage, crossings, the mutant draw, the
levels check against tile sign-off 8 and goals. Routing stays open.

========================== ================== ==============================
Top figure                 Value              Run
========================== ================== ==============================
outline                    454.032 x          engine-56, top sign-off 7
                           232.470 um,        (limit 106,000 um2)
                           105,549 um2
channels between tiles     9.936 um           engine-41 (same floorplan)
results per cycle (W=128)  12.8, no bubble    top sign-off 7
router checker's markers   24, no open or     top sign-off 7
                           short
setup slack (SS, OCV)      +17.0 ps           top sign-off 7
hold slack (FF)            +5.4 ps            top sign-off 7
port skew, SS / TT / FF    23.5 / 19.4 /      top sign-off 7 (limit 33.3 ps,
                           17.3 ps            specification 30 ps)
static drop, VDD / VSS     1.28 % / 1.02 %    top sign-off 7 (share 2 %)
combined drop, VDD / VSS   1.65 % / 1.45 %    own check (limit 3 %)
flat timing, func          +18.5 ps setup     own check
                           (SS), hold +4.2 ps
                           (shift, FF)
SLVT share, tile / top /   0.33 / 3.50 /      own check (limit 28 %)
whole engine               1.18 %
mutants caught, all and    96.7 % and 95 %    top sign-off 7 (bar 85 %)
control
power at TT (workload)     603.9 mW           top sign-off 7
========================== ================== ==============================

The project's own checks on this build also passed the scan shift through
every chain (the top's 16 chains of 5,713 to 5,714 flops), the four-state
reset run at both levels, the layout, clock-tree and SLVT checks and the
combined static drop, and the floorplan check with the placed tile's
utilization listed as open, and flat timing (``runs/own_checks.rst``). The
power report gives the top 552.3 mW at SS and 600.3 mW at TT.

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
     - 24 markers of the router's checker, all on M4 at five pairs of SRAM
       pins in both rows, with no open or short (top sign-off 7, engine-56)
     - End-of-line keep-outs, end-of-line and metal spacing at the SRAM
       pins. Each pin's via needs an M4 patch for the layer's minimum area,
       and where the patches of two neighbouring pins face each other the gap
       closes.
   * - ``gpll_engine.router_violations``
     - 19 router violations after the routed stage (engine-56)
     - The same five pairs. The macros on their sides and the abstract with
       its rails clear of the pins took the count from 4,922 to 56 at 14
       pairs; routing the named nets again left them open (engine-36 to
       engine-39); the routed stage's repacking of the patches cleared ten
       pairs and moved one. At the five left no repacking within eight pins
       on each side lowers the count: at one of them two pins with the via on
       the pin stand between pins with offset vias whose M4 ends 278 nm apart,
       where two patches and three end-of-line gaps need 312 nm.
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
  sign-off 8) and 221 of the top's 1,104 (top sign-offs 6 and 7), so a marker
  outside them would not be seen.
* Two of the top's mutants survive its bench, although the draw passes at
  96.7 % and 95 % (top sign-offs 5 to 7). Survivor 13 holds the read enable of the
  collector's stage for tile 7 at 1 under reset, and survivor 107 holds
  lane 1's ``!s1_odd`` at 1 in tile 4's hold register. Neither changes
  anything that the top's ports can show, so no test at those ports can
  catch them. They are the faults that survived as 13 and 108 in top
  sign-off 4 and as 14 and 107 in the draw of engine-25.
* The tile's mutants are all caught only with the tile port bench. The top's
  bench alone, which is what counts at a release, catches 86.7 % and 95 %
  (tile sign-off 7).
* The top's hold margin is thin. Sign-off reads +5.4 ps at FF (top sign-off
  7, +9.7 ps before the SLVT step), and flat timing with the tiles' clocks
  +4.2 ps in shift mode and +4.7 ps in func mode at FF.
* The top's setup rests on 3,357 SLVT cells that the routed stage swaps in on
  the paths within 20 ps of failing in the flow's session; sign-off then
  reads +17.0 ps. That margin was set from one reading (engine-54), in which
  the flow's session read the ready inputs 9.5 ps better and the egress
  outputs 78 ps worse than sign-off; a layout on which the two disagree more
  could leave a path under sign-off's bar.
* The flow's own routed reports differ from sign-off on the same layouts. For
  the tile the flow reads -0.2 ps of setup where sign-off reads +18.6 ps
  (route-37). For the top it reads +19.7 ps of setup and +4.3 ps of hold
  where sign-off reads +17.0 ps and +5.4 ps, and 19 router violations where
  sign-off's checker finds 24 markers (engine-56).
* The port registers' clock arrival on the routed wires moves by about 10 ps
  between runs that differ only elsewhere (engine-47 against engine-54), and
  sign-off's setup from ``result_out_ready`` moved with it, from -8.3 to
  -20.5 ps before the SLVT step.
* A debug command takes one clk cycle more than in the plan, and its read
  data's paths into the control unit have two cycles in the functional
  constraints. The RTL assertion ``dbg_data_steady`` checks in every
  simulation that the data taken were steady; no formal proof of the two
  cycles was made.
* The static drop figures hold only if every M9 strap of the top is fed along
  its length, as the analysis assumed.
* Power figures come from a run without cell delays, so glitch power is left
  out.
