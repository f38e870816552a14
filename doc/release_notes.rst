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
of run engine-59, both built by the flow of commit ``56c0b2f``. The top's
clock tree stage gives its port registers trees of their own, and its routed
stage gives the cells of near-failing paths their SLVT twins, routes again
the nets at SRAM pins whose vias stood beside their pins, and repacks the M4
patches there. An ECO stage on the routed database then copies the enable
logic of a clock gate that misses setup beside it, strengthens the buffers
of constant outputs, and puts a delay cell before each input-gate pin that a
short path from an input port enters. The RTL of that build holds the changes after
the freeze that the specification lists (Kobellite-GPLL Engine
Specification, section RTL freeze); the last of them, ``6226558``, makes a
START take the record's configuration at one edge and holds BUSY until every
tile has seeded its entries. Each figure names the run that gave it.

Release 1.0 is not made. Both levels are signed off on the build made by
``make`` from the committed files: tile sign-off 11 and top sign-off 11, each
with ``--record``, and the project's own checks pass on it. A clean checkout
of ``56c0b2f`` passed ``make test``, with DEFs and the top's final netlist
identical to the ones signed off.
``signoff run --release`` was not run.

What is signed off
------------------

The tile's eleventh whole sign-off, in both modes at SS, TT and FF, printed
**SIGNOFF PASS** (tile sign-off 11), with the figures of tile sign-off 7.
The delivered tile is that of run route-37, fitted to the outline at freeze;
its layout is the same as in tile sign-off 5. The tile's run reads the top's
RTL and bench for its mutant draw and gate-level runs, so it was repeated
after each change of those: tile sign-off 10 follows the register-block mend
of ``6226558`` and its tests, and tile sign-off 11 was run with the top's
sign-off 11 on the same build.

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

The top's eleventh whole sign-off (top sign-off 11, run engine-59) printed
**SIGNOFF PASS** with twenty-nine checks passing, among them routing with no
violation, open or short, slack in both modes at every corner, the clock
check with the port skew, DRC on the windows drawn, LVS, parasitics, the port
buffers, the static drop, the RTL comparison, equivalence, the exceptions
with the debug read's two-cycle paths, power, the gate-level runs, coverage,
crossings, the mutant draw, the levels check against tile sign-off 11 and
goals.

========================== ================== ==============================
Top figure                 Value              Run
========================== ================== ==============================
outline                    454.032 x          engine-59, top sign-off 11
                           232.740 um,        (limit 106,000 um2)
                           105,671 um2
channels between tiles     9.936 um           engine-41 (same floorplan)
results per cycle (W=128)  12.8, no bubble    top sign-off 11
router checker's markers   0, no open or      top sign-off 11
                           short
setup slack (SS, OCV)      +14.2 ps           top sign-off 11
hold slack (FF)            +5.4 ps            top sign-off 11
port skew, SS / TT / FF    24.8 / 20.8 /      top sign-off 11 (limit 33.3 ps,
                           18.1 ps            specification 30 ps)
static drop, VDD / VSS     1.36 % / 1.07 %    top sign-off 11 (share 2 %)
combined drop, VDD / VSS   1.65 % / 1.44 %    own check (limit 3 %)
flat timing                +18.5 ps setup     own check
                           (func, SS), hold
                           +10.0 ps (SS) and
                           +5.4 ps (FF)
SLVT share, tile / top /   0.33 / 4.46 /      own check (limit 28 %)
whole engine               1.42 %
mutants caught, all and    96.7 % and 95 %    top sign-off 11 (bar 85 %)
control
power at TT (workload)     604.5 mW           top sign-off 11
========================== ================== ==============================

The project's own checks on this build passed the scan shift through every
chain (the top's 16 chains of 5,719 to 5,720 flops), the four-state reset run
at both levels, the layout, clock-tree and SLVT checks, the combined static
drop, flat timing in both modes at SS and FF, the routed check, the
equivalence of the top's routed netlist with its RTL, and the floorplan check
with the placed tile's utilization listed as open (``runs/own_checks.rst``).
The power report gives the top 553.0 mW at SS and 601.0 mW at TT.

Open items
----------

Each item below stands in ``signoff/pending`` under the key named, with its
figure. Both are the project's own figures: sign-off passes at both
levels with them open.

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
  sign-offs 8 to 11) and 221 of the top's 1,104 (top sign-offs 6 to 11), so a
  marker outside them would not be seen.
* Two of the top's mutants survive its bench, although the draw passes at
  96.7 % and 95 % (top sign-offs 5 to 11). Survivor 13 holds the read enable
  of the collector's stage for tile 7 at 1 under reset, and survivor 108 (top
  sign-offs 8 and 11, 107 in sign-offs 6, 7 and 10) holds
  lane 1's ``!s1_odd`` at 1 in tile 4's hold register. Neither changes
  anything that the top's ports can show, so no test at those ports can
  catch them. They are the faults that survived as 13 and 108 in top
  sign-off 4 and as 14 and 107 in the draw of engine-25.
* The tile's mutants are all caught only with the tile port bench. The top's
  bench alone, which is what counts at a release, catches 86.7 % and 95 %
  (tile sign-off 7).
* The top's hold margin is thin. Sign-off and flat timing read +5.4 ps at FF
  on a shift path inside the collector's pipe (top sign-offs 7 to 11), and
  the flow's routed report +5.9 ps. The flow times the ports' paths against
  a later clock mean than flat timing, which counts the tiles' registers too:
  on engine-58 flat timing read the egress bits fed from ``result_out_ready``
  about 4 ps worse at FF and 15 ps worse at SS than the flow. The ECO
  stage's delay cells take that gap as a margin for the ports' short paths
  alone, so a path from a port that the flow reads with more margin than
  that but flat timing reads worse would not be seen before the own checks.
* The top's setup rests on 4,163 SLVT cells that the routed stage swaps in on
  the paths within 20 ps of failing in the flow's session, and on the ECO
  stage's copy of one clock gate's enable logic; sign-off then reads
  +14.2 ps. That margin was set from one reading (engine-54), in which
  the flow's session read the ready inputs 9.5 ps better and the egress
  outputs 78 ps worse than sign-off; a layout on which the two disagree more
  could leave a path under sign-off's bar.
* The flow's own routed reports differ from sign-off on the same layouts. For
  the tile the flow reads -0.2 ps of setup where sign-off reads +18.6 ps
  (route-37). For the top it reads +16.1 ps of setup and +5.9 ps of hold
  where sign-off reads +14.2 ps and +5.4 ps (engine-59). The flow's session
  propagates constants, so it times no transition on a net that a tie cell
  drives; one such port buffer broke sign-off's slew limit (top sign-off 9)
  before the ECO stage strengthened those buffers.
* The top's routed stage takes about 40 minutes on the machine of the
  latest build, and a clean ``make test`` about two hours with a sign-off
  beside it. The centre-track rounds take only the pins near a marker, so a
  new layout could still leave a pin pair that neither the rounds nor the
  patch passes clear.
* A small change of the top's netlist moves the whole layout. The 217 cells
  of the register-block mend took setup on global routes from -8.2 to
  -60.7 ps (engine-57 against engine-58): the repair's logic rebuild gave the
  ready input a second, short branch into the egress register's input
  gates, and hold repair padded it with a buffer at the port that the long
  branch shares. The ECO stage mends the two paths that this left (the west
  clock gate's enable, and the short branch's hold), but a later netlist can
  move the layout again in ways the stage does not cover.
* The tests of the register-block mend reach a debug command only on
  ``axi_clk`` edges, two core cycles apart, so odd delays after an empty
  record's START and delays under 6 cycles are not exercised. The sweep
  round the last result beat holds the sink, so the tiles are idle before
  the beat transfers and no tile is still closing its last beat when the
  control unit ends BUSY. The write response of a START that meets an AXI
  reset 2 or more cycles after its handshake is printed but not checked.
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
