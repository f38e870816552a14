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

This draft describes the databases that stand while the top's route and the
tile's outline are still being closed: the tile of commit ``2fde6ca`` and the
top of run engine-25. Each figure names the run that gave it, and every figure
must be taken again from the final build before the release.

What is signed off
------------------

The tile is signed off. Its second whole sign-off (commit ``2fde6ca``, both
modes at SS, TT and FF) printed **SIGNOFF PASS** with 26 checks passed and
the rest not applicable.

========================== ================ ==============================
Tile figure                Value            Run
========================== ================ ==============================
setup slack (SS, OCV)      +23.3 ps         tile sign-off 2
hold slack                 +10.0 ps         tile sign-off 2
router violations          0                tile sign-off 2
static drop, VDD / VSS     0.76 % / 0.81 %  tile sign-off 2 (share 1 %)
power at TT (workload)     28.15 mW         tile sign-off 2
cells (synthesis)          27,254           tile sign-off 2
========================== ================ ==============================

The top is **not signed off**. Its third whole sign-off (configuration of
commit ``a034af7``, run engine-25) ended with SIGNOFF FAIL: 21 checks pass,
among them the RTL comparison, levels, the mutant draw, the gate-level runs,
coverage, crossings and power. The top's figures below meet their targets,
and the last two rows give its power in the sustained workload:

========================== ================ ==============================
Top figure                 Value            Run
========================== ================ ==============================
results per cycle (W=128)  12.8, no bubble  top sign-off 3
static drop, VDD / VSS     1.85 % / 1.58 %  top sign-off 3 (share 2 %)
combined drop, VDD / VSS   1.95 % / 2.02 %  own check, commit ``6e5e273``
                                            (limit 3 %)
channels between tiles     9.94 um          own check, commit ``6e5e273``
SLVT share, whole engine   0.37 %           own check, commit ``6e5e273``
power at TT (workload)     604.2 mW         top sign-off 3
power at SS (workload)     551.8 mW         ``runs/power_report.rst``
========================== ================ ==============================

Open items
----------

Each item below stands in ``signoff/pending`` with its figure. Until all of
them are closed, the engine is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Item
     - Figure
     - Cause
   * - Top routing (``gpll_engine:routing``, ``gpll_engine.router_violations``)
     - 4,922 router violations (engine-25)
     - The last violations lie on M4 at the SRAMs' pins in the band, where the
       router stops after three passes.
   * - Top LVS (``gpll_engine:lvs``)
     - 125 shorts and one open net (engine-25)
     - The unconverged route. ``net47683``, a feeder input, is not reached by
       its driver's wire.
   * - Top parasitics (``gpll_engine:parasitics``)
     - one net without full parasitics (engine-25)
     - The open net of the route.
   * - Top DRC (``gpll_engine:drc``)
     - 143 markers in eight rules on 230 of 1,150 windows (engine-25)
     - Spacing on M4 to M6 and V5 where the route's last violations lie, two
       V0.M1.AUX.3 markers and four V6 markers at the grid's via arrays.
   * - Top slack (``gpll_engine:slack``)
     - -37.0 ps setup at SS, 18 ends; -1.9 ps hold at FF in func and -2.1 ps in
       shift (top sign-off 3)
     - Setup runs from ``result_out_ready`` to the enable of the collector's
       skid clock gate, which is clocked at the head of its gated branch. Hold
       fails on one shift path from ``scan_in[1]``.
   * - Top routed setup (``gpll_engine.wns_ps``)
     - -49.4 ps on extracted wires (engine-25)
     - The flow repairs no setup after the clock tree.
   * - Top port skew (``gpll_engine:clocks``)
     - 54.0 ps at SS and 38.7 ps at TT against 33.3 ps (top sign-off 3)
     - The collector's ``advance`` register and four more of 1,209 port
       registers are clocked away from the mean.
   * - Top port buffer (``gpll_engine:electrical``)
     - one input without a buffer (top sign-off 3)
     - ``seg_req_ready`` meets logic directly.
   * - Flat timing (``flat_timing``)
     - -71.6 ps setup at SS in func, 198 ends; -6.2 to -8.6 ps hold at SS and
       FF (own check, commit ``6e5e273``)
     - Setup fails on the collector's egress outputs into their port budget,
       hold on the shift path from ``scan_in[1]``. The open net has no
       parasitics.
   * - Tile utilization (``tile_utilization``)
     - 65.7 % against 72 % (own check, tile of ``2fde6ca``)
     - Cores sized for 66 % and 67 % did not route (route-12, route-19).
   * - Tile outline (``gpll_tile:goals:die_area_um2``)
     - 8,208 um2 (104.112 x 78.840 um) against 7,500 um2
     - The lower utilization above.
   * - Top outline (``gpll_engine:goals:die_area_um2``)
     - 111,801 um2 (450.576 x 248.130 um, engine-25) against 106,000 um2
     - The tile's outline, and a spine sized for 45 % density, which the route
       needed.

Known weaknesses
----------------

* The SRAM macro is a model. Its Liberty is a typical view only, so the
  timing of the SRAM paths, the SRAMs' 8.3 mW each at the workload and the
  static drop that rests on them are estimates, and its GDS cell is empty.
  The real macro's layout and views must replace it.
* ASAP7 has one set of extraction rules, so the parasitics of all corners are
  the same wires.
* The top's hold margin is thin. Sign-off reads +2.3 ps at TT and -1.9 ps at
  FF.
* Five of the tile's mutants and four of the top's survive the bench,
  although both draws pass (``runs/signoff_tile.rst``,
  ``runs/signoff_engine.rst``).
* The reset run does not show the largest number of outstanding beats
  (Kobellite-GPLL Design Review, row L5).
* The DRC deck ran on a draw of the windows, 36 of the tile's 88 and 230 of
  the top's 1,150, so a marker outside them would not be seen.
* The static drop holds only if every M9 strap of the top is fed along its
  length, as the analysis assumed.
* Power figures come from a run without cell delays, so glitch power is left
  out.
