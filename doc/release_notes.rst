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

This draft describes the final build: the flow of commit ``af0e1c2``, the
tile of run route-37 and the top of run engine-31. The RTL of that build holds
the changes after the freeze that the specification lists (Kobellite-GPLL
Engine Specification, section RTL freeze), and two of them, commits
``a484e82`` and ``eb88b5a``, came after run engine-25. Each figure names the
run that gave it. Figures of the static drop, power, slack, port skew and the
DRC draw still come from the earlier whole sign-off runs named beside them,
and the final build's whole sign-off of each level replaces them before the
release.

What is signed off
------------------

The tile's second whole sign-off (commit ``2fde6ca``, both modes at SS, TT
and FF) printed **SIGNOFF PASS** with 26 checks passed and the rest not
applicable. The delivered tile is that of run route-37, fitted to the outline
at freeze, and its layout figures below are taken from that run.

========================== ================ ==============================
Tile figure                Value            Run
========================== ================ ==============================
outline                    104.976 x        route-37 (limit 7,500 um2)
                           70.740 um,
                           7,426 um2
utilization                72.1 %           route-37 (target 72 %)
router violations          0                route-37
setup slack (SS, OCV)      +23.3 ps         tile sign-off 2
hold slack                 +10.0 ps         tile sign-off 2
static drop, VDD / VSS     0.76 % / 0.81 %  tile sign-off 2 (share 1 %)
power at TT (workload)     28.15 mW         tile sign-off 2
cells (synthesis)          27,254           tile sign-off 2
========================== ================ ==============================

The top is **not signed off**. Its third whole sign-off (configuration of
commit ``a034af7``, run engine-25) ended with SIGNOFF FAIL: 21 checks pass,
among them the RTL comparison, levels, the mutant draw, the gate-level runs,
coverage, crossings and power. The final layout (run engine-31) keeps 75
router violations at the SRAM pins, listed below. The top's figures below
meet their targets, and the last two rows give its power in the sustained
workload:

========================== ================ ==============================
Top figure                 Value            Run
========================== ================ ==============================
outline                    454.032 x        engine-31 (limit 106,000 um2)
                           232.470 um,
                           105,549 um2
channels between tiles     9.936 um         engine-31
results per cycle (W=128)  12.8, no bubble  top sign-off 3
static drop, VDD / VSS     1.85 % / 1.58 %  top sign-off 3 (share 2 %)
combined drop, VDD / VSS   1.95 % / 2.02 %  own check, commit ``6e5e273``
                                            (limit 3 %)
SLVT share, whole engine   0.37 %           own check, commit ``6e5e273``
power at TT (workload)     604.2 mW         top sign-off 3
power at SS (workload)     551.8 mW         ``runs/power_report.rst``, on
                                            the layout of engine-25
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
     - 75 router violations after the routed stage (engine-31)
     - M4 spacing and end-of-line keep-outs at the SRAM pins. Each pin's via
       needs an M4 patch for the layer's minimum area, and where the patches
       of two neighbouring pins grow towards each other the gap closes. The
       macros on their sides, the abstract with its rails clear of the pins
       and 64 passes with the named nets rerouted did not close it.
   * - Top LVS (``gpll_engine:lvs``)
     - 125 shorts and one open net (top sign-off 3, engine-25)
     - The unconverged route of engine-25, in which ``net47683``, a feeder
       input, was not reached by its driver's wire.
   * - Top parasitics (``gpll_engine:parasitics``)
     - one net without full parasitics (top sign-off 3, engine-25)
     - The open net of that route. In the views of engine-31, 6 of 96,054
       drivers have no parasitics.
   * - Top DRC (``gpll_engine:drc``)
     - 143 markers in eight rules on 230 of 1,150 windows (top sign-off 3,
       engine-25)
     - Spacing on M4 to M6 and V5 where the route's last violations lay, two
       V0.M1.AUX.3 markers and four V6 markers at the grid's via arrays.
   * - Top slack (``gpll_engine:slack``)
     - -37.0 ps setup at SS, 18 ends; -1.9 ps hold at FF in func and -2.1 ps in
       shift (top sign-off 3, engine-25)
     - Setup ran from ``result_out_ready`` to the enable of the collector's
       skid clock gate, which commit ``a484e82`` removes. Hold fails on one
       shift path from ``scan_in[1]``.
   * - Top routed setup (``gpll_engine.wns_ps``)
     - -50.3 ps on extracted wires, hold +9.7 ps (engine-31)
     - The debug buses between ``u_control`` in the middle of the spine and
       the east tiles, then ``result_out_ready`` into the egress register.
   * - Top port skew (``gpll_engine:clocks``)
     - 54.0 ps at SS and 38.7 ps at TT against 33.3 ps (top sign-off 3,
       engine-25)
     - The collector's ``advance`` register and four more of 1,209 port
       registers were clocked away from the mean. On the routed tree of
       engine-31 the flow puts the egress registers up to 69.4 ps from the
       mean at SS.
   * - Top port buffer (``gpll_engine:electrical``)
     - one input without a buffer (top sign-off 3, engine-25)
     - ``seg_req_ready`` meets logic directly.
   * - Flat timing (``flat_timing``)
     - -71.6 ps setup at SS in func, 198 ends; -6.2 to -8.6 ps hold at SS and
       FF (own check, commit ``6e5e273``, engine-25)
     - Setup fails on the collector's egress outputs into their port budget,
       hold on the shift path from ``scan_in[1]``. The open net of engine-25
       has no parasitics.
   * - Tile flow setup (``gpll_tile.wns_ps``)
     - -0.2 ps on one end in the flow's routed report (route-37)
     - The report reads the output ``rb_wdata[57]`` with both corners in one
       session. Sign-off reads the same path at +30.8 ps and the tile's setup
       at +18.6 ps (tile sign-off 4, route-37).

Known weaknesses
----------------

* The SRAM macro is a model. Its Liberty is a typical view only, so the
  timing of the SRAM paths, the SRAMs' 8.3 mW each at the workload and the
  static drop that rests on them are estimates, and its GDS cell is empty.
  The real macro's layout and views must replace it.
* The layout reads a copy of the SRAM's abstract, written by
  ``flow/sram_abstract.py``, whose M4 supply rails start 0.100 um from the
  signal pins instead of the kit's 0.024 um. The real macro must keep its
  supply at least that far from its pins, or the top's pin connections break
  the M4 spacing rule.
* ASAP7 has one set of extraction rules, so the parasitics of all corners are
  the same wires.
* The top's hold margin is thin. Sign-off reads +2.3 ps at TT and -1.9 ps at
  FF (top sign-off 3, engine-25), and the flow +9.7 ps on the routed top of
  engine-31.
* Five of the tile's mutants and four of the top's survive the bench,
  although both draws pass (``runs/signoff_tile.rst``,
  ``runs/signoff_engine.rst``).
* The reset run does not show the largest number of outstanding beats
  (Kobellite-GPLL Design Review, row L5).
* The DRC deck ran on a draw of the windows, 36 of the tile's 88 (tile
  sign-off 4, route-37) and 230 of the top's 1,150 (top sign-off 3,
  engine-25), so a marker outside them would not be seen.
* The static drop holds only if every M9 strap of the top is fed along its
  length, as the analysis assumed.
* Power figures come from a run without cell delays, so glitch power is left
  out.
