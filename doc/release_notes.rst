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

This draft describes the latest build: the tile of run route-37 and the top
of run engine-57, both built by the flow of commit ``9c0334b``. The top's
clock tree stage gives its port registers trees of their own, and its routed
stage gives the cells of near-failing paths their SLVT twins, routes again
the nets at SRAM pins whose vias stood beside their pins, and repacks the M4
patches there. The RTL of that
build holds the changes after the freeze that the specification lists
(Kobellite-GPLL Engine Specification, section RTL freeze); the last of them,
``6154db2``, takes a tile's debug answer one cycle after its acknowledge, as a
two-cycle path, and ``7476663`` only keeps that path's assertion quiet before
the first reset. Synthesis gives the same netlists from ``6e98f72`` on. Each
figure names the run that gave it.

Release 1.0 is not made. Both levels are signed off by one ``make
signoff`` at commit ``9c0334b`` on the build made by ``make`` from the
committed files: tile sign-off 9 and top sign-off 8, each with ``--record``.
A clean checkout of ``9c0334b`` passed ``make test`` and then ``make
signoff`` (SIGNOFF PASS at both levels, every figure as recorded, every step
passing). ``signoff run --release`` was not run.

What is signed off
------------------

The tile's ninth whole sign-off, in both modes at SS, TT and FF, printed
**SIGNOFF PASS** (tile sign-off 9), with the figures of tile sign-off 7. The delivered tile is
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

The top's eighth whole sign-off (top sign-off 8, run engine-57) printed
**SIGNOFF PASS** with twenty-nine checks passing, among them routing with no
violation, open or short, slack in both modes at every corner, the clock
check with the port skew, DRC on the windows drawn, LVS, parasitics, the port
buffers, the static drop, the RTL comparison, equivalence, the exceptions
with the debug read's two-cycle paths, power, the gate-level runs, coverage,
crossings, the mutant draw, the levels check against tile sign-off 9 and
goals.

========================== ================== ==============================
Top figure                 Value              Run
========================== ================== ==============================
outline                    454.032 x          engine-57, top sign-off 8
                           232.470 um,        (limit 106,000 um2)
                           105,549 um2
channels between tiles     9.936 um           engine-41 (same floorplan)
results per cycle (W=128)  12.8, no bubble    top sign-off 8
router checker's markers   0, no open or      top sign-off 8
                           short
setup slack (SS, OCV)      +17.0 ps           top sign-off 8
hold slack (FF)            +5.4 ps            top sign-off 8
port skew, SS / TT / FF    23.5 / 19.4 /      top sign-off 8 (limit 33.3 ps,
                           17.3 ps            specification 30 ps)
static drop, VDD / VSS     1.28 % / 1.02 %    top sign-off 8 (share 2 %)
combined drop, VDD / VSS   1.65 % / 1.45 %    own check (limit 3 %)
flat timing, func          +18.5 ps setup     own check
                           (SS), hold +4.7 ps
                           (shift, FF)
SLVT share, tile / top /   0.33 / 3.51 /      own check (limit 28 %)
whole engine               1.18 %
mutants caught, all and    96.7 % and 95 %    top sign-off 8 (bar 85 %)
control
power at TT (workload)     603.9 mW           top sign-off 8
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
figure. Both are the project's own figures: sign-off passes at both levels
with them open.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Item
     - Figure
     - Cause
   * - ``gpll_tile.wns_ps``
     - -0.2 ps on one end in the flow's routed report (route-37)
     - The report reads the output ``rb_wdata[57]`` at -0.2 ps with one
       corner loaded as with both, and at -5.3 ps with sign-off's reference
       register for the port budget. Sign-off reads the same path at +30.8 ps
       (tile sign-off 4) and the tile's setup at +18.6 ps (tile sign-offs 4,
       5 and 7 to 9), so the two read the clock arrivals differently. The
       cause was not found.
   * - ``tile_utilization``
     - The placed tile at 69.4 % of its core (route-37)
     - The clock tree, hold and routed repair bring it to 72.1 % (72.5 % with
       taps in tile sign-offs 5, 7 and 9), but the floorplan check judges the placed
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
  sign-offs 8 and 9) and 221 of the top's 1,104 (top sign-offs 6 to 8), so a marker
  outside them would not be seen.
* Two of the top's mutants survive its bench, although the draw passes at
  96.7 % and 95 % (top sign-offs 5 to 8). Survivor 13 holds the read enable of the
  collector's stage for tile 7 at 1 under reset, and survivor 108 (top
  sign-off 8, 107 in sign-offs 6 and 7) holds
  lane 1's ``!s1_odd`` at 1 in tile 4's hold register. Neither changes
  anything that the top's ports can show, so no test at those ports can
  catch them. They are the faults that survived as 13 and 108 in top
  sign-off 4 and as 14 and 107 in the draw of engine-25.
* The tile's mutants are all caught only with the tile port bench. The top's
  bench alone, which is what counts at a release, catches 86.7 % and 95 %
  (tile sign-off 7).
* The top's hold margin is thin. Sign-off reads +5.4 ps at FF (top sign-offs
  7 and 8, +9.7 ps before the SLVT step), and flat timing with the tiles'
  clocks +4.7 ps in shift mode and +4.8 ps in func mode at FF.
* The top's setup rests on 3,357 SLVT cells that the routed stage swaps in on
  the paths within 20 ps of failing in the flow's session; sign-off then
  reads +17.0 ps. That margin was set from one reading (engine-54), in which
  the flow's session read the ready inputs 9.5 ps better and the egress
  outputs 78 ps worse than sign-off; a layout on which the two disagree more
  could leave a path under sign-off's bar.
* The flow's own routed reports differ from sign-off on the same layouts. For
  the tile the flow reads -0.2 ps of setup where sign-off reads +18.6 ps
  (route-37). For the top it reads +19.7 ps of setup and +4.3 ps of hold
  where sign-off reads +17.0 ps and +5.4 ps (engine-57).
* The top's routed stage takes about 49 minutes, about 30 of them in the
  three routing calls that move nets off the SRAM pins' centre tracks, and
  a clean ``make test`` now takes about two hours with a sign-off beside it.
  The rounds take only the pins near a marker, so a new layout could still
  leave a pin pair that neither the rounds nor the patch passes clear.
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
