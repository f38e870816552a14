Top sign-off
============

Eleventh whole run (engine-59): SIGNOFF PASS
--------------------------------------------

The eleventh whole run took the top of run engine-59, whose ECO stage puts
delay cells before the egress muxes' pins that the short paths from
``result_out_ready`` enter (flow of commit ``56c0b2f``), on the tile of
route-37 and tile sign-off 11, in both modes on eight jobs with
``--record``. The top's hand-off views were built and checked first by
``make route-engine views-gpll_engine``. The run took 94 minutes, with a
clean-checkout run of ``make test`` and the project's scan, reset, routed,
floorplan and equivalence checks beside it for part of that time. Short
excerpt of its verdict:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1015 s
   PASS  slack        36 of 36 items passed, 1034 s
   PASS  ir           2 of 2 items passed, 2455 s
   PASS  gatesim      24 of 24 items passed, 2578 s
   PASS  routing      6 of 6 items passed, 2751 s
   PASS  clocks       13 of 13 items passed, 2816 s
   PASS  mutants      2 of 2 items passed, 4495 s
   PASS  drc          3 of 3 items passed, 5613 s
         note: the deck ran on 221 of the die's 1104 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS gpll_engine: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

=========================== ================= =================
Figure                      Tenth run         Eleventh run
                            (engine-58)       (engine-59)
=========================== ================= =================
die                         105,671 um2       105,671 um2
cell area                   15,304.8 um2      15,307.9 um2
router checker's markers    0                 0
setup, func SS              +14.2 ps          +14.2 ps
setup from result_out_ready +93.2 / +130.6 ps +93.2 / +130.3 ps
(TT / FF)
hold, FF                    +5.4 ps           +5.4 ps
port skew, SS / TT / FF     24.8 / 20.8 /     24.8 / 20.8 /
                            18.1 ps           18.1 ps
static drop, VDD / VSS      1.36 / 1.07 %     1.36 / 1.07 %
power (workload, TT)        604.5 mW          604.5 mW
wire length                 1.411 x 10^6 um   1.411 x 10^6 um
mutants caught              96.7 % and 95 %   96.7 % and 95 %
=========================== ================= =================

The 43 delay cells add 3.1 um2 of cells and about 70 um of wire. The worst
setup at SS is still ``edge_in_valid`` into the enable of the feeder's west
clock gate, and the worst hold a shift path inside the collector's pipe
(``g_pipe[0].data[349]`` to ``[285]``); the egress ends that the cells
delay are the worst in neither. The draw keeps the same two
surviving faults, now numbered 13 and 108. The levels check passed against
tile sign-off 11. The DRC deck ran on 221 of the 1,104 windows, so the other
883 were not checked.

Tenth whole run (engine-58): SIGNOFF PASS
-----------------------------------------

The tenth whole run took the top of run engine-58 with the port-buffer ECO
(flow of commit ``ae202d0``), on the tile of route-37 and tile sign-off 10,
in both modes on eight jobs with ``--record``, as ``make
signoff-gpll_engine``. The make target built and checked the top's hand-off
views first. The run took 85 minutes, with a clean-checkout run of ``make
test`` beside it for most of that time. Short excerpt of its verdict:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 751 s
   PASS  slack        36 of 36 items passed, 770 s
   PASS  ir           2 of 2 items passed, 1748 s
   PASS  routing      6 of 6 items passed, 2177 s
   PASS  clocks       13 of 13 items passed, 2521 s
   PASS  gatesim      24 of 24 items passed, 2844 s
   PASS  mutants      2 of 2 items passed, 4285 s
   PASS  drc          3 of 3 items passed, 5119 s
         note: the deck ran on 221 of the die's 1104 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS gpll_engine: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

=========================== ================= =================
Figure                      Eighth run        Tenth run
                            (engine-57)       (engine-58)
=========================== ================= =================
die                         105,549 um2       105,671 um2
cells (synthesis, counted   54,008            54,193
by sign-off)
router checker's markers    0                 0
setup, func SS              +17.0 ps          +14.2 ps
setup from result_out_ready +95.2 / +135.4 ps +93.2 / +130.6 ps
(TT / FF)
hold, FF                    +5.4 ps           +5.4 ps
port skew, SS / TT / FF     23.5 / 19.4 /     24.8 / 20.8 /
                            17.3 ps           18.1 ps
static drop, VDD / VSS      1.28 / 1.02 %     1.36 / 1.07 %
power (workload, TT)        603.9 mW          604.5 mW
wire length                 1.430 x 10^6 um   1.411 x 10^6 um
mutants caught              96.7 % and 95 %   96.7 % and 95 %
=========================== ================= =================

The worst setup at SS is the path that the ECO stage mended,
``edge_in_valid`` into the enable of the feeder's west clock gate (+16.3 ps
in the flow's session), and the ready input's paths to the egress register
read +15.8 ps at SS. The worst hold is a shift path inside the collector's
pipe, as before. The die is one row of 0.27 um taller, because the
floorplan sizes the spine from the top's own cells, which grew with the
record copy and the settle counter. The bench includes the new START and debug
sweeps, and the draw, redrawn with 11 mutants set aside by rule, keeps the
same two surviving faults, now numbered 13 and 107. The levels check passed
against tile sign-off 10. The DRC deck ran on 221 of the 1,104 windows, so
the other 883 were not checked.

Ninth whole run (engine-58): FAIL on one slew, stopped
------------------------------------------------------

The ninth whole run took the top of run engine-58 (``runs/route_engine.rst``)
at commit ``be2ef32``: the mended register block and control unit of
``6226558``, the bench of ``eab6922`` and the routed stage's new ECO of the
west clock gate's enable, on the tile of route-37 and tile sign-off 10, in
both modes on eight jobs with ``--record``. It was stopped after 41 minutes,
once the gate-level runs had passed, because its electrical check had failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 864 s
         fail slew/func/SS: 1 pins over; worst _6219_/Y 0.3926 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst _6219_/Y 0.3926 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 885 s
   PASS  routing      6 of 6 items passed, 2111 s
   PASS  clocks       13 of 13 items passed, 2305 s
   PASS  gatesim      24 of 24 items passed, 2346 s

``_6219_`` is the HB1xp67 port buffer of ``s_axi_bresp[0]``, which a tie
cell in the spine feeds. It drove about 87 um of wire to the port on the
south edge between the tiles. The flow's session propagates the constant and
times no transition on that net, so its routed report listed no slew. The
ECO stage now gives the buffer of every output that a tie cell drives a
BUFx4 (commit ``ae202d0``), which swapped the buffers of ``s_axi_bresp[0]``
and ``s_axi_rresp[0]`` and left the routed setup and hold unchanged. The
mutant draw and DRC of this run did not finish, and the checks that had
passed were run again in the tenth run.

Eighth whole run (engine-57): SIGNOFF PASS
------------------------------------------

The eighth whole run is the second step of ``make signoff`` at commit
``9c0334b``, after tile sign-off 9 on the tile of route-37. It took the top of
run engine-57 (``runs/route_engine.rst``), whose routed stage routes the nets
at SRAM pins with offset vias again, in both modes on four jobs with
``--record``. The make target built and checked the top's hand-off views
first. The run took 128 minutes, with a clean-checkout run of ``make test``
beside it for its first 90. Short excerpt of its verdict:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 783 s
   PASS  electrical   13 of 13 items passed, 922 s
   PASS  slack        36 of 36 items passed, 938 s
   PASS  bench        15 of 15 items passed, 1330 s
   PASS  clocks       13 of 13 items passed, 2186 s
   PASS  power        3 of 3 items passed, 2319 s
   PASS  ir           2 of 2 items passed, 3007 s
   PASS  routing      6 of 6 items passed, 3291 s
   PASS  gatesim      24 of 24 items passed, 4250 s
   PASS  mutants      2 of 2 items passed, 6687 s
   PASS  drc          3 of 3 items passed, 7538 s
         note: the deck ran on 221 of the die's 1104 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS gpll_engine: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

The routing check now reads no violation, no open (0 of 101,753 signal nets)
and no short, where the seventh run found 24 markers at five SRAM pin pairs.
The other figures follow the seventh run's, as the route changed only at
those pins:

=========================== ================= =================
Figure                      Seventh run       Eighth run
=========================== ================= =================
router checker's markers    24                0
setup, func SS              +17.0 ps          +17.0 ps
setup from result_out_ready +94.7 / +135.4 ps +95.2 / +135.4 ps
(TT / FF)
hold, FF                    +5.4 ps           +5.4 ps
port skew, SS / TT / FF     23.5 / 19.4 /     23.5 / 19.4 /
                            17.3 ps           17.3 ps
static drop, VDD / VSS      1.28 / 1.02 %     1.28 / 1.02 %
power (workload, TT)        603.9 mW          603.9 mW
wire length                 1.430 x 10^6 um   1.430 x 10^6 um
mutants caught              96.7 % and 95 %   96.7 % and 95 %
=========================== ================= =================

The worst setup at SS is a scan input's budget in func mode (``scan_in[0]``
into a feeder register), and the worst hold a shift path inside the
collector's pipe. The bench now includes the core reset run's third phase
(a reset while the engine holds 310 beats), and the mutant draw, redrawn
with 11 mutants set aside by rule, keeps the same two survivors, now numbered
13 and 108 (the faults of 13 and 107 before). The levels check passed
against tile sign-off 9. The DRC deck ran on 221 of the 1,104 windows, so the
other 883 were not checked.

A clean checkout of ``9c0334b``, after its ``make test``, then ran ``make
signoff`` on eight jobs without ``--record``. The top's run printed
``SIGNOFF PASS gpll_engine: 29 passed`` (lock not applicable, since the
checkout had no locked limits beside it), its record check matched all 19
figures of ``runs/signoff.csv``, and the draw kept the same two surviving
faults. The tile's run passed as well, and every later step of the target.

Seventh whole run (engine-56)
-----------------------------

The seventh whole run took the top of run engine-56 (``runs/route_engine.rst``),
whose routed stage ends with the SLVT step and the repacking of facing SRAM
pin patches, at commit ``912d614`` (the flow of ``9fc1bbe``), on the tile of
route-37 and its eighth whole sign-off, in both modes on four jobs with
``--record``. It took 94 minutes, with no other run beside it. Short excerpt
of its verdict:

.. code-block:: text

   PASS  power        3 of 3 items passed, 1087 s
   PASS  electrical   13 of 13 items passed, 1146 s
   PASS  slack        36 of 36 items passed, 1154 s
   PASS  ir           2 of 2 items passed, 1705 s
   PASS  clocks       13 of 13 items passed, 2115 s
   OPEN  routing      5 of 8 items passed, 2675 s
         fail rules/Lef58EolKeepOut/M4: 15 ..., rules/Lef58SpacingEndOfLine/M4: 5 ...,
         rules/Metal_Spacing/M4: 4 ...
   PASS  gatesim      24 of 24 items passed, 2854 s
   PASS  mutants      2 of 2 items passed, 4641 s
   PASS  drc          3 of 3 items passed, 5430 s
         note: the deck ran on 221 of the die's 1104 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN gpll_engine (not signed off): 28 passed; open: routing

Against the sixth run, the slack check now passes in every mode at every
corner: setup at SS is +17.0 ps (-20.5 ps on 199 ends before), now on a scan
input's budget in func mode, and ``result_out_ready`` into the egress register
reads +94.7 ps at TT and +135.4 ps at FF, where it leads; hold is +5.4 ps at
FF (+9.7 ps), on a shift path inside the collector's pipe. The electrical
check passes with the 3,357 SLVT twins in place. The clocks check passes as
before (port skew 23.5, 19.4 and 17.3 ps at SS, TT and FF). The routing check
finds 24 markers of the router's checker at five pairs of SRAM pins (70 at 14
pairs), 15 end-of-line keep-outs, 5 end-of-line and 4 metal spacings, all on
M4, and no open or short. The static drop is 1.28 % on ``VDD`` and 1.02 % on
``VSS``, power at TT 603.9 mW (603.4 mW), and the mutant draw catches 96.7 %
and 95 % with the same two survivors, 13 and 107. The levels check passed
against tile sign-off 8. The DRC deck ran on 221 of the 1,104 windows, so the
other 883 were not checked.

Before the whole run, sign-off's slack and electrical checks ran in a separate
checkout on the database of engine-56's SLVT step alone (engine-54's routes):
setup +17.0 ps, hold +5.4 ps, no electrical fault, and the slack check
failed only on the pending row for the top's slack, which was then removed.

Sixth whole run (engine-54)
---------------------------

The sixth whole run took the top of run engine-54 (``runs/route_engine.rst``),
whose port registers have clock trees of their own, at commit ``4c3e2d9``
(the flow of ``304496b``), on the tile of route-37 and its eighth whole
sign-off, in both modes on four jobs with ``--record``. It took 120 minutes,
with the scan, reset and slack checks of other runs beside it in its first 15 minutes. Short
excerpt of its verdict:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1202 s
   PASS  power        3 of 3 items passed, 1522 s
   OPEN  slack        35 of 36 items passed, 984 s
         fail setup/func/SS: -0.020513 ns (at least 0), result_out_ready to
         u_collector.result_out_data[344]$_DFFE_PP_/D; 199 of 56876 endpoints miss, by 0.5779 ns in all
   PASS  clocks       13 of 13 items passed, 2432 s
   PASS  ir           2 of 2 items passed, 2852 s
   OPEN  routing      5 of 8 items passed, 3640 s
         fail rules/Lef58EolKeepOut/M4: 42 ..., rules/Lef58SpacingEndOfLine/M4: 14 ...,
         rules/Metal_Spacing/M4: 14 ...
   PASS  gatesim      24 of 24 items passed, 4226 s
   PASS  mutants      2 of 2 items passed, 6519 s
   PASS  drc          3 of 3 items passed, 6960 s
         note: the deck ran on 221 of the die's 1104 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN gpll_engine (not signed off): 27 passed; open: routing, slack

Against the fifth run, the clocks check now passes: the port skew is 23.5 ps
at SS, 19.4 ps at TT and 17.3 ps at FF (36.7, 33.0 and 31.4 ps before), the
farthest port registers being the feeder's ingress tag flops behind their
clock gate and, at FF, its skid entry, early; none of 1,203 is over. Setup at
SS is -20.5 ps on 199 ends (-23.2 ps on 248), every failing end but five now
from ``result_out_ready`` into the egress register, and ``seg_req_ready``
passes (+2.6 ps in the run of the same layout's slack and clocks checks).
Hold is +9.7 ps at FF in both modes (+6.9 ps). The static drop is 1.28 % on
``VDD`` and 1.01 % on ``VSS`` (1.28 % and 1.50 %), power at TT 603.4 mW
(606.0 mW), and the mutant draw catches 96.7 % and 95 % with the same two
survivors, 13 and 107. The routing check finds 70 markers of the router's
checker at 14 pairs of SRAM pins in both rows (25 markers at five pairs),
and no open or short. The levels check passed against tile sign-off 8. The
DRC deck ran on 221 of the 1,104 windows, so the other 883 were not checked.

Fifth whole run (engine-41)
---------------------------

The fifth whole run took the top of run engine-41 (``runs/route_engine.rst``)
at the flow of commit ``6e98f72`` with the open items of commit ``444f05a``,
on the tile of route-37, in both modes on four jobs with ``--record``. It
took 90 minutes. Short excerpt of its verdict:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 857 s
   PASS  electrical   13 of 13 items passed, 1334 s
   PASS  parasitics   3 of 3 items passed, 1336 s
   OPEN  slack        35 of 36 items passed, 1341 s
         fail setup/func/SS: -0.023204 ns (at least 0), seg_req_ready to
         u_feeder.skid_edge[10]$_DFFE_PP_/D; 248 of 56876 endpoints miss, by 2.01 ns in all
   PASS  ir           2 of 2 items passed, 1546 s
   PASS  exceptions   3 of 3 items passed, 2449 s
   OPEN  clocks       12 of 13 items passed, 2450 s
         fail port_skew/func/SS/clk: 0.036698 ns (at most 0.033333),
         u_collector.result_out_data[241]$_DFFE_PP_/CLK at 0.4982, mean 0.4615; 53 of 1203 port registers over
   OPEN  routing      5 of 8 items passed, 2678 s
         fail rules/Lef58EolKeepOut/M4: 15 ..., rules/Lef58SpacingEndOfLine/M4: 5 ..., rules/Metal_Spacing/M4: 5
   PASS  gatesim      24 of 24 items passed, 2922 s
   PASS  mutants      2 of 2 items passed, 4747 s
   PASS  drc          3 of 3 items passed, 5356 s
         note: the deck ran on 221 of the die's 1104 windows; --seed draws others
   FAIL  levels       0 of 1 items passed, 0 s
         fail gpll_tile: build/signoff/gpll_tile/report.json says PASS, but changed since: rtl/gpll_control.sv
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL gpll_engine (not signed off): 25 passed; failed: levels; open: routing, slack, clocks

The levels check failed because the tile's passing run (tile sign-off 5) had
read ``rtl/gpll_control.sv`` before the debug change of ``6154db2``: the
tile's run reads the top's bench and RTL for its mutant draw. The tile's whole
sign-off was run again on the same tile afterwards; tile sign-off 6 failed its
gate-level runs on the new assertion, which ``7476663`` mends, and tile
sign-off 7 passed (``runs/signoff_tile.rst``). The top's levels check then
ran alone, with its own ``--out``:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 11 s
   SIGNOFF PARTIAL gpll_engine (not signed off): 1 passed; not run: ...

At ``f642ab8`` (the RTL of ``7476663``), the clean-checkout run of ``make
test`` passed the top's design, bench, coverage and mutant checks (``--only``,
its own folder; the same draw, 29 of 30 and 19 of 20, with survivors 13 and
107). The top's other checks were not run again at ``7476663``: that commit
changes only the assertion, and its synthesized top is the same netlist as the
one that top sign-off 5 judged.

What changed against the fourth run:

* Static drop passes: 1.28 % on VDD and 1.50 % on VSS against the top's 2 %
  share, with the SRAM grid's halo at the macros' ends only.
* The debug read buses no longer fail: with the two-cycle paths of
  ``6154db2`` they are not among the 248 ends that miss. The exceptions check
  passes with the two multicycle lines and their comment.
* DRC now reads no marker on its windows, with no open item listed for it.

What is open:

* Routing: 25 markers of the router's checker (15 end-of-line keep-outs, 5
  end-of-line and 5 metal spacing), all on M4 at five pairs of neighbouring
  SRAM pins in the north row, where the minimum-area patches of the two pins'
  vias face each other. No open or short.
* Slack: -23.2 ps setup at SS on 248 ends, from ``seg_req_ready`` (an input
  with a 330 ps budget) through the feeder's request hand-off into its skid
  and request registers, which are clocked about 30 ps before the mean. TT
  passes with +68.7 ps, and hold passes in both modes at every corner
  (worst +6.9 ps).
* Port skew: the egress register (``u_collector.result_out_data[241]``)
  arrives 36.7 ps after the mean at SS, 53 of 1,203 port registers over
  33.3 ps; 33.0 ps at TT and 31.4 ps at FF pass.

=========================== ================= =================
Figure                      Fourth run        Fifth run
=========================== ================= =================
outline                     454.0 x 232.5 um  454.0 x 232.5 um
router checker's markers    93                25
setup, SS                   -24.4 ps          -23.2 ps
ends missing setup          42                248
hold                        +1.8 ps           +6.9 ps
port skew, SS / TT / FF     68.2 / 46.3 /     36.7 / 33.0 /
                            34.4 ps           31.4 ps
static drop, VDD / VSS      40.0 / 1.64 %     1.28 / 1.50 %
power (workload, TT)        602.7 mW          606.0 mW
mutants caught              96.7 % and 95 %   96.7 % and 95 %
=========================== ================= =================

The mutant draw leaves two survivors, 13 (``u_collector.g_tile[7].u_stage``'s
read enable stuck at 1 under reset) and 107 (lane 1's ``!s1_odd`` stuck at 1
in tile 4's hold register), the same two faults as in the fourth run.

Every miss stands in ``signoff/pending``.

Fourth whole run (engine-31)
----------------------------

The fourth whole run took the top of run engine-31 (``runs/route_engine.rst``)
on the tile of route-37, whose fifth whole run had passed just before, at
commit ``dba66e0`` with the open items of that commit, in both modes on four
jobs with ``--record``. It took 85 minutes.

.. code-block:: text

   FAIL  parasitics   3 of 4 items passed, 681 s
         fail pending/*: nothing fails under the pending row gpll_engine:parasitics: remove the row
   FAIL  electrical   13 of 14 items passed, 682 s
         fail pending/*: nothing fails under the pending row gpll_engine:electrical: remove the row
   OPEN  slack        35 of 36 items passed, 686 s
         fail setup/func/SS: -0.024445 ns (at least 0), g_tile[3].u_tile/dbg_rdata[20] to
         u_control.dbg_rdata[20]$_SDFFE_PP0P_/D; 42 of 56860 endpoints miss
   FAIL  lvs          7 of 8 items passed, 808 s
         fail pending/*: nothing fails under the pending row gpll_engine:lvs: remove the row
   PASS  power        3 of 3 items passed, 1139 s
   FAIL  ir           1 of 2 items passed, 1713 s
         fail drop/VDD: 39.988 % (at most 2), 280 mV at g_tile[4].u_tile_25637 (11.691, 85.59)
   OPEN  clocks       10 of 13 items passed, 2251 s
         fail port_skew/func/SS/clk: 0.068173 ns (at most 0.033333),
         u_collector.result_out_data[40]$_DFFE_PP_/CLK at 0.5867, mean 0.5185; 418 of 1200 port registers over
   OPEN  routing      5 of 9 items passed, 2343 s
   PASS  gatesim      24 of 24 items passed, 2778 s
   PASS  mutants      2 of 2 items passed, 4746 s
   FAIL  drc          3 of 4 items passed, 5051 s
         fail pending/*: nothing fails under the pending row gpll_engine:drc: remove the row
         note: the deck ran on 221 of the die's 1104 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL gpll_engine (not signed off): 21 passed; failed: ir, drc, lvs, parasitics,
   electrical; open: routing, slack, clocks

Four checks failed only because the open items still listed their faults of
engine-25: parasitics, the port buffers, LVS and DRC now find nothing, and
their rows are removed. DRC ran on a draw of 221 of the die's 1,104 windows,
so the other 883 were not checked. A run of those three checks alone after the removal
(``--only parasitics,electrical,lvs,ir``, its own ``--out``) passed them:
LVS 7 of 7, the port buffers and electrical limits 13 of 13, parasitics 3 of
3. DRC was not run again.

What is open:

* Routing: 93 markers of the router's checker, all on M4 at the SRAM pin rows,
  and no open or short. They are the router's last 75 violations.
* Slack: -24.4 ps setup at SS on 42 ends of the debug read buses from the east
  tiles (``g_tile[3]``, ``g_tile[7]``) to ``u_control.dbg_rdata`` in the middle
  of the spine. Hold passes in both modes at every corner.
* Port skew: the egress register (``u_collector.result_out_data``) arrives up to
  68.2 ps after the mean at SS (418 of 1,200 port registers over 33.3 ps),
  46.3 ps at TT and 34.4 ps at FF.
* Static drop: 40.0 % on VDD at the bottom row of the spine's logic, at
  (11.7, 85.6) um. The SRAM grid's 1 um halo stops the spine's M5 straps at
  y = 86.1 um, so the rails of the rows next to the SRAM rows cross no strap
  and are fed from their ends only. The old floorplan, with the SRAMs in the
  middle, read 1.85 %. The SRAM grid needs no halo north and south of the
  macros.

=========================== ================= =================
Figure                      Third run         Fourth run
=========================== ================= =================
outline                     450.6 x 248.1 um  454.0 x 232.5 um
router checker's markers    4,744             93
LVS shorts and opens        125 and 1         0
setup, SS                   -37.0 ps          -24.4 ps
hold                        -1.9 ps           +1.8 ps
port skew, SS               54.0 ps           68.2 ps
static drop, VDD            1.85 %            40.0 %
DRC markers judged          143               0
power (workload)            604.2 mW          602.7 mW
mutants caught              passes            96.7 % and 95.0 %
=========================== ================= =================

The mutant draw leaves two survivors: 13 (``u_collector.g_tile[7].u_stage``'s
read enable stuck at 1 under reset) and 108 (lane 1's ``!s1_odd`` stuck at 1 in
tile 4's hold register). They are the same two faults as survivors 14 and 107
of the draw below, which change nothing that the top's ports can show.

A trial after the run (engine-32, worktree only, not committed and not the
release build) gave the SRAM grid no halo north and south of the macros. Its
static drop, checked alone (``--only ir``, own ``--out``), came to 1.43 %
(10.0 mV), within the top's 2 % share, which confirms the cause. The same
trial routed to 41 router violations with -66.7 ps of flow setup and
35.7 ps of port offset, so the change needs its own whole run.

Every miss stands in ``signoff/pending``.

Third whole run
---------------

The third whole run took the final top of run engine-25 (``runs/route_engine.rst``),
built on the tile that passes its own sign-off, with the configuration of
commit ``a034af7``, in both modes at SS, TT and FF, with ``--record``. The
tile's passing run of commit ``2fde6ca`` stood under ``build/signoff`` on the
same GDS and RTL. The run took 103 minutes on four jobs, most of them in
DRC and the mutant draw.

.. code-block:: text

   PASS  lock, placement, size, structure, design, equiv, grid, crossings,
         bench, coverage, power, macros, corners, exceptions, constrained,
         sdc, rtl, gatesim
   FAIL  ir           nothing fails under the pending row gpll_engine:ir
   FAIL  parasitics   1 of 97700 loaded nets have no or partial parasitics
                      (unrouted or open?): net47683
   FAIL  clocks       port_skew/func/SS/clk: 0.053977 ns (at most 0.033333),
                      u_collector.advance$_SDFF_PP1_/CLK at 0.5247, mean 0.4707
   OPEN  lvs          125 shorts; 1 of 97706 nets open: net47683
   OPEN  electrical   1 ports meet logic with no buffer or pad between:
                      seg_req_ready
   OPEN  slack        setup/func/SS: -0.036983 ns, result_out_ready to
                      u_collector.u_skid_gate.u_icg/ENA; 18 of 56861 endpoints
                      hold/func/FF: -0.001897 ns, scan_in[1] to
                      u_collector.g_tile[7].u_stage.g_word[4].placed[26]$_DFF_P_/SI
   OPEN  routing      3 of 40 items passed: 1 open, rule violations on M1 to M7
   FAIL  drc          3 of 11 items passed: M1.W.1 (2), M4.S.2 (30),
                      M5.S.2 (42), M6.S.2 (22), V0.M1.AUX.3 (2), V1.M2.EN.2 (1),
                      V5.S.1-2-3 (40), V6.S.1-2-3 (4); stock blocks have none
         note: the deck ran on 230 of the die's 1150 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL gpll_engine (not signed off): 21 passed; failed: ir, drc,
   parasitics, clocks; open: routing, lvs, slack, electrical

========================= ================ ================
Figure                    Second run       Third run
========================= ================ ================
router violations         360,040          4,922
setup slack, SS           -322.6 ps        -37.0 ps
hold slack                -18.3 ps (TT)    -2.1 ps (FF)
static drop, VDD / VSS    20.2 % / 18.9 %  1.85 % / 1.58 %
LVS shorts                832              125
slew over the limit       7 pins           none
power (workload)                           604.2 mW
wire length                                1.60 x 10^6 um
========================= ================ ================

The static drop now passes at 1.85 % on VDD and 1.58 % on VSS (worst at the
SRAMs of the spine's east end), against the top's 2 % share, so the run
failed the ``ir`` check only because the open item for it still stood. The
row is gone. The comparison with the RTL now reads the top and passes, one
compare point resting on random cycles (``u_feeder.started_3``).

What failed and why
-------------------

* Routing, LVS and parasitics: the route's last 4,922 violations leave 125
  shorts and one open net (``net47683``, a feeder input whose driver's wire
  stops short of it), so that net has no full parasitics.
* Slack: 18 ends miss setup at SS by 37 ps at most, all from the input
  ``result_out_ready`` to the enables of the collector's skid and egress
  clock gates, which are clocked at the head of their gated branch. One
  shift path from ``scan_in[1]`` misses hold at FF by 2 ps.
* Clocks: the collector's ``advance`` register, a port register, is clocked
  54 ps after the mean of the top's registers at SS, where sign-off allows
  33.3 ps. Four more port registers are over at SS, two at TT.
* Electrical: the input ``seg_req_ready`` meets logic with no buffer.
* DRC: 143 markers in eight rules that stock blocks do not break, on the 230
  windows that the deck drew out of 1,150. They lie in the band and the
  channels, where the route's last violations are (spacing on M4 to M6 and
  V5), with two V0.M1.AUX.3 markers of the kind that the tile's flow now
  reroutes, and four on V6, which the checker ties to the grid's via arrays.
  The windows it did not draw were not checked.

The top's mutant draw passes with four survivors: a collector stage's read
enable held at 1 during reset, one inverted term in a lane multiplier's
reduction tree, a sequencer slot compare and a lane's odd-stage hold. The
section below answers them.

Every miss stands in ``signoff/pending``.

Mutant draw on the stronger bench
---------------------------------

The draw was run again alone (``signoff run signoff/gpll_engine.toml --only
mutants``, four jobs, 880 s) on the bench of commit ``059e24a``, with the RTL
unchanged, so it drew the same mutants.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 880 s
         note: survivor 14 (all): rtl/gpll_tile.sv:71: u_collector.g_tile[7].u_stage.read_enable
         stuck at 1 in 'if (!reset_n) begin', in the logic of g_tile[7].u_tile.free_valid_q
         note: survivor 107 (control): rtl/gpll_lane.sv:166: '!s1_odd' stuck at 1, in the logic
         of g_tile[4].u_tile.g_lane[1].u_lane.hold

======== =============================================== ===========================================
Mutant   Change                                          Caught by
======== =============================================== ===========================================
14       tile 7 frees the word that the collector read   none; see below
         last, in every cycle
31       one input of a majority term inverted in the    ``test=warmup_edges``: its first record
         frequency term's reduction tree (tile 7, lane   has runs of up to 2000 UI, so the UI
         0, digits 3 to 5)                               count reaches Booth digits 4 and 5
95       the same-cycle word notice lost in tile 1,      ``test=latency``: at a 101-cycle round
         lane 0                                          trip tiles 1 and 5 must keep every beat,
                                                         and tile 1 loses 127
107      a lane's hold register written on odd visits    none; see below
         too (tile 4, lane 1)
======== =============================================== ===========================================

========================= ============ ==========
Draw                      Third run    This draw
========================= ============ ==========
all mutants caught        28 of 30     29 of 30
control mutants caught    18 of 20     19 of 20
========================= ============ ==========

The two survivors change nothing that the top's ports can show. Mutant 14
keeps the collector's last read address free. A read sequence never stops
between its tail word and word 6, so that address is word 6 of a beat
already read, and the tile reaches it again only after word 0 of the same
entry has been read once more, when word 6 is read within six cycles. Mutant
107 writes the high half of the next word into the hold register on an odd
visit, which is the value that the following even visit writes from the same
word. The last edge of a segment, which reads no word, leaves stale data
there, and the next segment starts on an even edge that rewrites it first.

Second run (engine-16)
----------------------

The first two runs took the routed top of engine-16 on the tile of route-24,
with the top's route at 360,040 router violations.

Checks that had finished when this record was written, after 58 minutes of
the run. DRC, the mutant draw and the checks that follow them (levels, goals,
faults, record) were still running, and their results are not recorded here:

.. code-block:: text

   PASS  lock, placement, size, design, grid, crossings, corners, macros,
         bench, parasitics, coverage, power, exceptions, clocks, constrained,
         sdc, gatesim (24 of 24 runs on the synthesized and final netlists)
   FAIL  routing      4 of 49 items passed: rule violations on every layer,
                      for example Corner_Spacing on M2 at 998 places
   FAIL  structure    fail constant_output: s_axi_bresp[0], s_axi_rresp[0]
                      fail unread_input: s_axi_araddr[1:0], s_axi_awaddr[1:0]
   FAIL  equiv        fail macros: 64 of 6216 macro inputs differ from the
                      synthesised netlist: g_tile[7].u_tile/scan_in[0] ...
   ERROR rtl          read_slang: these cells are in no Liberty file and no
                      [[macro]]: $mem_v2; the fallback reader stops at
                      rtl/gpll_lane_mult.sv:32
   FAIL  slack        setup/func/SS: -0.32257 ns, g_tile[2].u_tile/scan_out[7]
                      to column_kp[2][2]/SI; 119 of 56861 endpoints miss
                      hold/func/SS: -0.009275 ns, collector scan shift path
   FAIL  electrical   slew/func/SS: 7 pins over; worst 0.396 ns (at most 0.32)
   FAIL  lvs          shorts: 832 shorts, from the unconverged route
   FAIL  ir           drop/VDD: 20.169 % (at most 2), 141 mV at the SRAM
                      g_tile[0].g_lane[0].u_edge_buffer.u_macro

What failed and why
-------------------

* Structure: the AXI response bit 0 is always 0 and the two byte-address bits
  are not decoded, as the interface specifies. Both are now listed under
  ``[[allow]]`` with their reasons. No run has checked the entries yet.
* Equivalence of the final netlist with the synthesized one: the RTL ties the
  tiles' scan inputs low, and the chains drive them. They are now listed with
  the rewired scan ports under ``[[inserted]]``. No run has checked it yet.
  The project's own equivalence check proves the routed top equal to the RTL
  with ``scan_en`` at 0.
* The comparison with the RTL cannot read the top. It is open.
* Setup in functional mode fails on scan paths from the tiles' last chain flops
  into the top's scan inputs. Sign-off times them at the functional clock,
  while the flow had set the setup of scan inputs false and did not repair
  them. The flow has to time them as sign-off does.
* The static drop of 20 % at the SRAMs of the spine's ends shows that the
  macros' grid does not carry their 5 mW each, on top of the route's shorts.
* The route's shorts fail LVS. Routing, DRC and the gate-level runs follow
  from the same unconverged route.

Every miss stands in ``signoff/pending``.

First run (engine-16)
---------------------

The first run stopped the netlist checks at once (``Cannot add cell
\clock_sram_0 because a signal with the same name was already created``):
each hand-built clock buffer of the top had the name of its output net. It
also found the four south tiles off their outlines in the GDS. The flow now
names the nets apart and gives the tile's abstract an origin in the GDS merge.
