Own checks on the final layouts
===============================

Latest build (engine-59)
------------------------

``make power-report`` and ``make signoff-checks`` ran after tile sign-off 11
and top sign-off 11 (tile of route-37, top of run engine-59 at the flow of
commit ``56c0b2f``), whose netlists, parasitics and voltage files they read.
``make check-scan``, ``make check-xprop``, ``make check-routed``, ``make
equiv-routed-engine`` and ``make check-floorplan`` ran on the same build,
beside top sign-off 11, on the flow's own netlists and reports. Every check
passes: flat timing in every mode, the clock trees, the layout, the SLVT
share, the combined static drop, the scan shift (16 chains of 5,719 to 5,720
flops at the top, 8 of 1,021 to 1,022 in the tile), the four-state reset
runs, the routed check against ``signoff/pending`` (0 router violations,
setup +16.1 ps and hold +5.9 ps in the flow's report), the floorplan check
(the placed tile's utilization of 69.4 % listed as open) and the equivalence
of the top's routed netlist with its RTL.

===== ====== ============== ============== ========== ============= =========
Mode  Corner Setup WNS (ps) Setup TNS (ps) Setup ends Hold WNS (ps) Hold ends
===== ====== ============== ============== ========== ============= =========
func  SS     +18.5          0.0            0          +10.1         0
func  FF     +139.4         0.0            0          +5.4          0
shift SS     +3,580.7       0.0            0          +10.0         0
shift FF     +3,768.1       0.0            0          +5.4          0
===== ====== ============== ============== ========== ============= =========

.. code-block:: text

   Flat timing of gpll_engine with 8 tiles passed

At SS the worst hold ends are egress bits fed from ``result_out_ready``
(``result_out_data[27]`` at +10.0 ps in shift mode, ``[401]`` at +10.4 ps);
at FF they are shift paths inside the collector's pipe
(``g_pipe[0].data[349]`` to ``[285]`` at +5.4 ps, the path that sign-off
reads at the same figure). The egress bits that failed on engine-58
(``result_out_data[363]``, ``[376]`` and two more, -2.1 ps at worst) now
have a delay cell before the mux pin of their short path and are not among
the worst three of any session. The flat clock mean is 493.3 ps at SS and
298.2 ps at FF over 91,133 sinks, as on engine-58.

The combined static drop is 1.65 % on ``VDD`` and 1.44 % on ``VSS``. The
SLVT share is 0.33 % in the tile, 4.46 % in the top's own cells (4,259 of
95,587) and 1.42 % in all, against the specification's 28 %. The power
report gives the top 553.0 mW at SS and 601.0 mW at TT, as on engine-58.

Build of engine-58
------------------

``make power-report`` and ``make signoff-checks`` ran after tile sign-off 10
and top sign-off 10 (tile of route-37, top of run engine-58 at the flow of
commit ``ae202d0``), whose netlists, parasitics and voltage files they read.
``make check-scan``, ``make check-xprop``, ``make check-routed``, ``make
equiv-routed-engine`` and ``make check-floorplan`` ran on the same build
after them. Flat timing fails on hold; every other check passes: the clock
trees, the layout, the SLVT share, the combined static drop, the scan shift
(16 chains of 5,719 to 5,720 flops at the top, 8 in the tile), the four-state
reset runs, the routed check against ``signoff/pending`` (0 router
violations, setup +16.2 ps and hold +1.7 ps in the flow's report), the
floorplan check (the placed tile's utilization of 69.4 % listed as open) and
the equivalence of the top's routed netlist with its RTL.

===== ====== ============== ============== ========== ============= =========
Mode  Corner Setup WNS (ps) Setup TNS (ps) Setup ends Hold WNS (ps) Hold ends
===== ====== ============== ============== ========== ============= =========
func  SS     +18.5          0.0            0          -0.2          1
func  FF     +139.9         0.0            0          -1.9          3
shift SS     +3,579.3       0.0            0          -2.0          1
shift FF     +3,767.9       0.0            0          -2.1          4
===== ====== ============== ============== ========== ============= =========

.. code-block:: text

   FAIL func SS: hold -0.2 ps from result_out_ready to u_collector.result_out_data[363]$_DFFE_PP_/D
   FAIL func FF: hold -1.9 ps from result_out_ready to u_collector.result_out_data[376]$_DFFE_PP_/D
   FAIL shift SS: hold -2.0 ps from result_out_ready to u_collector.result_out_data[363]$_DFFE_PP_/D
   FAIL shift FF: hold -2.1 ps from result_out_ready to u_collector.result_out_data[376]$_DFFE_PP_/D
   Flat timing of gpll_engine with 8 tiles FAILED

Every failing end is a bit of the egress register fed from the ready input.
Sign-off reads ``result_out_data[363]`` and ``[376]`` at +16.1 and +14.0 ps
of hold at FF. The two differ in the reference of the port budget: flat
timing takes the mean clock arrival over all 91,133 sinks, tiles included
(298.2 ps at FF, 493.3 ps at SS), and sign-off the mean over the top's port
registers (308.9 ps at FF, 515.9 ps at SS), so flat timing has the ready
input arrive about 11 ps earlier at FF. The same paths keep +30.6 and
+36.1 ps of setup at SS in sign-off. The engine-57 build read +4.7 ps here
(shift, FF) on a shift path. Three hold steps for the ECO stage, tried on a
scratch copy of the routed top, either cost the ready paths their setup or
left egress bits under the margin, and none was adopted
(``runs/route_engine.rst``); the item stands in ``signoff/pending`` as
``flat_timing``.

The combined static drop is 1.65 % on ``VDD`` and 1.44 % on ``VSS``. The
SLVT share is 0.33 % in the tile, 4.41 % in the top's own cells (4,216 of
95,544) and 1.41 % in all, against the specification's 28 %. The flat clock
mean at SS is 493.3 ps over 91,133 sinks. The power report gives the top
553.0 mW at SS and 601.0 mW at TT.

Build of engine-57: make signoff
--------------------------------

``make signoff`` at commit ``9c0334b`` ran the power report, ``make
signoff-checks``, ``make check-scan`` and ``make check-xprop`` after tile
sign-off 9 and top sign-off 8 (tile of route-37, top of run engine-57), whose
netlists, parasitics and voltage files they read, and printed ``signoff: every
step passed``. ``make check-routed``, ``make check-floorplan`` and ``make
equiv-routed-engine`` ran on the same build by hand, outside that target.
Every check passes: flat timing in every mode, the scan shift (16 chains of
5,713 to 5,714 flops at the top, 8 of 1,021 to 1,022 in the tile), the
four-state reset runs, the clock trees, the layout, the SLVT share, the
combined static drop, the routed check against ``signoff/pending`` (0 router
violations, setup +19.7 ps and hold +4.3 ps in the flow's report), the
floorplan check (the placed tile's utilization of 69.4 % listed as open) and
the equivalence of the top's routed netlist with its RTL.

===== ====== ============== ============== ========== ============= =========
Mode  Corner Setup WNS (ps) Setup TNS (ps) Setup ends Hold WNS (ps) Hold ends
===== ====== ============== ============== ========== ============= =========
func  SS     +18.5          0.0            0          +6.8          0
func  FF     +145.3         0.0            0          +4.8          0
shift SS     +3,548.1       0.0            0          +6.7          0
shift FF     +3,760.5       0.0            0          +4.7          0
===== ====== ============== ============== ========== ============= =========

Hold at FF reads +4.7 ps where the engine-56 build read +4.2 ps, with the
same cells and only the nets at the SRAM pins routed again. The flat clock
mean at SS is 456.2 ps over 91,129 sinks, as before. The combined static drop
is 1.65 % on ``VDD`` and 1.45 % on ``VSS``, and the SLVT share 0.33 % in the
tile, 3.51 % in the top's own cells (3,423 of 97,584) and 1.18 % in all,
against the specification's 28 %. The power report gives the top 552.3 mW at
SS and 600.3 mW at TT, as on engine-56.

Build of engine-56
------------------

``make power-report`` and ``make signoff-checks`` ran on the tile of route-37
and the top of run engine-56 (flow of commit ``9fc1bbe``, pending rows of
``912d614``) after tile sign-off 8 and top sign-off 7, whose netlists,
parasitics and voltage files they read; ``make check-scan`` and ``make
check-xprop`` ran on the same build's netlists beside them, and ``make
check-routed``, ``make check-floorplan`` and ``make equiv-routed-engine``
afterwards. Every check passes: flat timing now passes in every mode, the
scan shift (16 chains of 5,713 to 5,714 flops at the top, 8 of 1,021 to 1,022
in the tile), the four-state reset runs, the clock trees, the layout, the SLVT
share, the combined static drop, the routed check against
``signoff/pending`` (19 router violations listed as open, setup +19.7 ps and
hold +4.3 ps in the flow's report), the floorplan check (the placed tile's
utilization of 69.4 % listed as open) and the equivalence of the top's routed
netlist, SLVT twins included, with its RTL.

===== ====== ============== ============== ========== ============= =========
Mode  Corner Setup WNS (ps) Setup TNS (ps) Setup ends Hold WNS (ps) Hold ends
===== ====== ============== ============== ========== ============= =========
func  SS     +18.5          0.0            0          +6.6          0
func  FF     +145.2         0.0            0          +4.7          0
shift SS     +3,574.4       0.0            0          +6.1          0
shift FF     +3,744.6       0.0            0          +4.2          0
===== ====== ============== ============== ========== ============= =========

The debug write data into tile 3, which failed by 8.2 ps on engine-54, pass
with the routed stage's SLVT twins; hold fell from +7.8 to +4.2 ps at FF. The
flat clock mean at SS is 456.2 ps over 91,129 sinks, as on engine-54. The
combined static drop is 1.65 % on ``VDD`` and 1.45 % on ``VSS``, and the SLVT
share 0.33 % in the tile, 3.50 % in the top's own cells (3,420 of 97,584) and
1.18 % in all, against the specification's 28 %. The power report gives the
top 552.3 mW at SS and 600.3 mW at TT (551.3 and 599.8 mW on engine-54).

Build of engine-54
------------------

``make power-report`` and ``make signoff-checks`` ran on the tile of route-37
and the top of run engine-54 (commit ``304496b``) after tile sign-off 8 and
top sign-off 6, whose netlists, parasitics and voltage files they read; ``make
check-scan`` and ``make check-xprop`` ran on the same build's netlists while
top sign-off 6 ran, and ``make check-floorplan`` afterwards, which lists the
placed tile's utilization (69.4 %) as open. Flat timing fails; the scan shift (16 chains of
5,713 to 5,714 flops at the top, 8 of 1,021 to 1,022 in the tile), the
four-state reset runs, the clock trees, the layout, the SLVT share and the
combined static drop pass.

===== ====== ============== ============== ========== ============= =========
Mode  Corner Setup WNS (ps) Setup TNS (ps) Setup ends Hold WNS (ps) Hold ends
===== ====== ============== ============== ========== ============= =========
func  SS     -8.2           -28.1          11         +24.6         0
func  FF     +132.7         0.0            0          +7.8          0
shift SS     +3,546.9       0.0            0          +23.8         0
shift FF     +3,745.0       0.0            0          +7.8          0
===== ====== ============== ============== ========== ============= =========

Setup fails from the control unit's debug write register
(``u_control.tile_dbg_wdata[29]``) into tile 3's debug input register,
paths that sign-off with the tiles as timing views reads at -8.7 ps. The
egress outputs, which failed by 63.5 ps on engine-41, pass, and hold passes
in every mode. The flat clock mean at SS is 456.2 ps over 91,129 sinks
(444.8 ps on engine-41). The combined static drop is 1.65 % on ``VDD`` and
1.45 % on ``VSS``, and the SLVT share 0.33 % in the tile, 0.06 % in the top's
own cells and 0.26 % in all.

Release build (engine-41)
-------------------------

The project's own checks ran with ``make signoff-checks``, ``make check-scan``,
``make check-xprop``, ``make power-report`` and ``make check-floorplan`` on
the release build (the layouts of commit ``6e98f72``, which ``7476663`` builds
alike): the tile of route-37 and the top of run engine-41, after their whole
sign-off runs (top sign-off 5, and tile sign-off 6 on the same tile layout as
tile sign-off 7). The timing checks read the netlists and parasitics that
those runs wrote, and the static-drop check their voltage files. Flat timing
fails. The other checks pass; the floorplan check lists the placed tile's
utilization as open. The run of the top before (engine-31, commit
``dba66e0``) is described in the history of this file.

Flat timing
-----------

The top was timed with the eight tiles' routed netlists and parasitics, one
session for each mode and corner:

===== ====== ============== ============== ========== ============= =========
Mode  Corner Setup WNS (ps) Setup TNS (ps) Setup ends Hold WNS (ps) Hold ends
===== ====== ============== ============== ========== ============= =========
func  SS     -63.5          -2,921.9       189        -2.5          1
func  FF     +120.8         0.0            0          -0.6          12
shift SS     +3,483.6       0.0            0          -1.3          1
shift FF     +3,716.9       0.0            0          -1.4          19
===== ====== ============== ============== ========== ============= =========

Setup fails from the egress register (``u_collector.result_out_data[20]``) to
its output port, into the port's budget. The flat design's clock mean at SS is
444.8 ps over 91,129 sinks, the tiles' own flops included, where sign-off with
the tiles as timing views reads 461.5 ps; the egress register, clocked late
against either mean, loses more of its output budget here (-63.5 ps against
sign-off's +18.1 ps on its output setup). Hold misses by 0.6 to 2.5 ps, from
``scan_in[13]`` into a collector stage's scan input and from
``result_out_ready`` into the egress register; sign-off's own hold, with the
tiles as timing views, passes at +6.9 ps. The SRAM has a typical view only,
timed at both corners with a 10 % derate, so its paths are estimates.

Clock trees
-----------

===== ====== ======= ====== =========== ========== ============
Mode  Corner Clock   Sinks  Latency     Spread     Slew max
                            mean (ps)   (ps)       (ps)
===== ====== ======= ====== =========== ========== ============
func  SS     clk     91,129 444.8       125.6      91.3
func  SS     axi_clk 308    441.0       3.5        38.9
func  FF     clk     91,129 270.2       81.1       76.0
func  FF     axi_clk 308    260.3       3.9        24.2
===== ====== ======= ====== =========== ========== ============

Every clock reaches its registers. The constraints set no clock slew limit.

Layout, SLVT share and static drop
----------------------------------

================================== ================= ========== =======
Check                              Measured          Limit      Verdict
================================== ================= ========== =======
tile utilization                   72.1 %            72 %       pass
top outline                        454.0 x 232.5 um, 2:1 in 5 % pass
                                   aspect 1.953
channels between tiles             9.94 um, no cells 10 um      pass
SLVT share, tile / top / total     0.33 / 0.04 /     28 %       pass
                                   0.24 % of cells
static drop, tile and top, VDD     11.58 mV, 1.65 %  3 %        pass
static drop, tile and top, VSS     10.52 mV, 1.50 %  3 %        pass
================================== ================= ========== =======

The combined drop adds each tile's worst drop to the top's drop at that tile:
on VDD the tile's 5.29 mV and the top's 6.29 mV at ``g_tile[2]``, and on VSS
the top's own worst, 10.52 mV, at an SRAM clock buffer of the spine's east
end.

Power of the sustained workload
-------------------------------

``make power-report`` read sign-off's layouts, parasitics and workload
activity and gave the top, tiles and SRAMs included, 553.1 mW at SS and
601.8 mW at TT (sign-off's own figure at TT: 606.0 mW). Each SRAM counts its
Liberty's 8.2 mW and the 5 mW that the limits add, so the SRAMs' share is an
estimate.

Floorplan
---------

The floorplan check on the placed layouts of the release build passes at
both levels (outline and aspect, macro orientation, channels, halos, pin
sides, routing layers, scan enable and chains), and lists the placed tile's
utilization of 69.4 % as open (``tile_utilization``).

Scan shift and reset
--------------------

The scan check traced every chain of both levels against the flow's records
and shifted a pattern through each in the simulator: the tile's 8 chains of
1,021 to 1,022 flops and the top's 16 chains of 5,713 to 5,714, each with
1,626 or 1,627 of the top's own flops and four tile chains, all pass. The
four-state reset run found every control output known in all 400 cycles at
both levels.
