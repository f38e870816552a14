Tile sign-off, first whole run
==============================

The whole sign-off ran on the routed tile of route-24 (RTL freeze commit
``1538f4d``, layout of the flow as committed with it), in both modes, with
``--record``. It took 30 minutes on four jobs. Twenty-three checks pass, and
three fail:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 1.2989 % (at most 1), 9.09 mV at clkbuf_leaf_44_clk (1.701, 1.89)
   FAIL  drc          3 of 4 items passed
         fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
         direction perpendicular to the M1 length' at (42.31, 9.05) in gpll_tile
   FAIL  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught
   SIGNOFF FAIL gpll_tile (not signed off): 23 passed; failed: mutants, ir, drc

Timing passes in every mode at SS, TT and FF: setup slack is +24.2 ps and
hold slack +9.2 ps. The main figures are recorded in ``runs/signoff.csv``:

========================= ============
Figure                    Value
========================= ============
setup slack               +24.2 ps
hold slack                +9.2 ps
power (workload)          28.0 mW
cells (synthesis)         27,254
cell area                 5,252.5 um2
core area                 8,011.8 um2
wire length               372,384 um
results per cycle         12.8
========================= ============

What failed and why
-------------------

* The static drop on VDD is 1.30 % against the tile's 1 % share of the 3 %
  budget. The grid feeds the rails from M5 and M6 straps 8.64 um apart, and the
  worst point is a clock buffer in the south-west corner. Straps at 4.32 um did
  not route (route-25).
* One via at (42.31, 9.05) um breaks a rule that stock blocks do not break.
  It was not repaired.
* The tile's own mutant draw leaves seven survivors, in the packer's word
  reservation, the proportional shift select, the sequencer's in-flight and
  busy flags, the debug entry select and the lanes' reset. The engine's draw,
  which runs in CI, passes. Better tests for these survivors are open.

Earlier runs on the same tile found the faults that the flow now avoids: two
drivers on each scan output, a scan input at 334 ps of slew against 320 ps, and
hold misses of 17 ps in shift mode from the read data, whose shift-mode budget
now takes the macro's clock to output, as the functional one does. The
comparison of the final netlist with the RTL could not follow the sequencer's
re-encoded open flags, which are listed under ``[[retimed]]`` and proved by the
project's own equivalence check of the routed netlist.

Every failing check stands in ``signoff/pending``.

Second whole run: SIGNOFF PASS
------------------------------

The second whole run took the tile of commit ``2fde6ca``, whose grid adds one
strap at each edge that the regular straps fed from one side, and whose routed
repair reroutes nets whose M1 wires cross one of their own M1 pin bars
(``runs/power_tile.rst``). It ran in both modes on four jobs in 29 minutes,
without ``--record``, so ``runs/signoff.csv`` still holds the first run's
figures. The layout that the top's final run was built on has the same DEF,
netlist and LEF, and its GDS differs from this run's only in the structures'
dates.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 36 of the die's 88 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS gpll_tile: 26 passed; not applicable: lock, frozen, macros,
   antenna, rebuilt, levels, goals, faults

========================= ============ ============
Figure                    First run    Second run
========================= ============ ============
setup slack               +24.2 ps     +23.3 ps
hold slack                +9.2 ps      +10.0 ps
static drop, VDD          1.30 %       0.76 %
static drop, VSS          0.93 %       0.81 %
DRC markers judged        1            0
power (workload)          28.0 mW      28.2 mW
cell area                 5,252.5 um2  5,263 um2
========================= ============ ============

The DRC deck ran on a draw of 36 of the tile's 88 windows, so a marker of the
fixed kind outside them would not be seen. The mutant draw leaves five
survivors (the packer's word reservation, the sequencer's in-flight and busy
flags, its start flag in the debug accept, and the lanes' reset stage), and
catches enough to pass. The next section answers them.

Mutant draw with the tile port bench
------------------------------------

The five survivors change nothing that the top's ports can show, so the top's
bench, which is the tile's sign-off bench, cannot catch them. The top never
sends a tile a debug write while the record is busy, its collector reads
every beat in eight consecutive cycles, and its reset pipe holds a tile's
reset for at least two cycles. The tile port bench (``tb/gpll_tile_tb.sv``)
drives a tile alone through its own ports, in the ways that the tile's
interface allows and the top does not use.

The draw was run alone twice, on the unchanged RTL and the benches of commit
``f1fbf1c``, on four jobs, so it drew the same mutants: with the configuration as
committed (``signoff run signoff/gpll_tile.toml --only mutants``, 362 s), and
with a copy that adds the port bench as an ``[[extra_bench]]`` of the tile
(328 s). That copy stood outside the project, because the configuration does
not list the port bench yet.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 328 s
         note: all: 86.7% by the design's own bench alone, which is what binds at a release
         note: control: 95.0% by the design's own bench alone, which is what binds at a release

======== ============================================= ===============================================
Mutant   Change                                        Caught by (``gpll_tile_tb``, ``test=ports``)
======== ============================================= ===============================================
2        result word 24 (entry 3, word 3) never        a collector that pauses before word 3: the
         reserved                                      tile writes word 24 again before it is read
10       bit 8 of the in-flight shift stuck at 0, so   debug writes swept over the end of a
         the tile is idle two cycles early             segment: one sent two cycles before the last
                                                       beat notice is taken
15       the busy flag of open slots stuck at 0        a debug write while a context waits in
                                                       mid-beat is taken
21       record_start left out of the debug accept     a debug write in the cycle of record_start is
                                                       taken
90       lane 0's S3 valid keeps its value through a   a one-cycle reset while both lanes issue:
         reset                                         ``rb_wen`` rises after it
======== ============================================= ===============================================

==================================== ================ ==================
Draw                                 Top bench alone  With the port bench
==================================== ================ ==================
all mutants caught                   26 of 30         30 of 30
control mutants caught               19 of 20         20 of 20
==================================== ================ ==================

Sign-off counts an extra bench for the draw but not at a release, where the
top's bench alone gives 86.7 % and 95 %, both above the bars. The port bench
passes on the RTL and on the draw's mutated tile with no mutant on, and runs
in under half a second. The tile's sign-off configuration lists it since
commit ``258a6cb``:

.. code-block:: toml

   [[extra_bench]]
   top = "gpll_tile_tb"
   files = ["tb/gpll_tile_tb.sv"]
   plusargs = ["+test=ports"]

Third whole run: the outline at freeze
--------------------------------------

The third whole run took route-35 (``runs/route_tile_outline.rst``), the
tile of the outline at freeze, 104.976 x 70.740 um at 72.1 %, in both modes
on four jobs with ``--record``. Twenty-five checks passed, among them the
goal of at most 7,500 um2 of die, and drc failed on two V0.M1.AUX.3 markers
at (72.87, 2.29) and (71.79, 9.31) um, where a net crossed its own M1 pin bar
in two pieces. The routed repair now reroutes such nets too (route-37).

Fourth whole run
----------------

The fourth whole run took route-37, in both modes on four jobs with
``--record``, so ``runs/signoff.csv`` holds its figures.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 36 of the die's 88 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS gpll_tile: 26 passed; not applicable: lock, frozen, macros,
   antenna, rebuilt, levels, faults, record

========================= ============ ============ ============
Figure                    Second run   Third run    Fourth run
========================= ============ ============ ============
die                       8,208 um2    7,426 um2    7,426 um2
setup slack               +23.3 ps     +18.6 ps     +18.6 ps
hold slack                +10.0 ps     +9.8 ps      +9.8 ps
static drop, VDD          0.76 %       0.76 %       0.76 %
static drop, VSS          0.81 %       0.78 %       0.78 %
DRC markers judged        0            2            0
power (workload)          28.2 mW      27.9 mW      27.9 mW
cell area                 5,263 um2    5,219 um2    5,219 um2
========================= ============ ============ ============

It took 28 minutes. The mutant draw catches 26 of 30 and 19 of 20, with the
same survivors as before, and the DRC deck again ran on 36 of the 88 windows.
The tile's pending rows for its utilization and its die area are removed,
because nothing fails under them.

Fifth whole run: the release build
----------------------------------

The fifth whole run took the same tile, rebuilt from a clean stage chain in the
project's build at commit ``dba66e0``, whose configuration lists the tile port
bench as an extra bench. It ran in both modes on four jobs with ``--record``,
which wrote its figures to ``runs/signoff.csv``, and took 30 minutes.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 513 s
   PASS  routing      6 of 6 items passed, 922 s
   PASS  ir           2 of 2 items passed, 1283 s
   PASS  drc          3 of 3 items passed, 1515 s
         note: the deck ran on 36 of the die's 88 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1835 s
         note: all: 86.7% by the design's own bench alone, which is what binds at a release
         note: control: 95.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS gpll_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

Its figures equal the fourth run's: setup +18.6 ps at SS, hold +9.8 ps at FF,
static drop 0.78 %, 27.9 mW, 7,426 um2 of die at 72.5 % with taps. With the
port bench the draw catches every mutant (100 % and 100 %), and the top's
bench alone catches 86.7 % and 95 %. The DRC deck ran on 36 of the 88
windows, so the other 52 were not checked.

Release run
-----------

After the fifth whole run, ``signoff run signoff/gpll_tile.toml --release``
ran on the same build with its own ``--out`` on two jobs, beside the top's
whole run, and took 50 minutes. It holds the release bars, under which
nothing may be open, compares the run's figures with ``runs/signoff.csv``
and counts the mutant draw by the tile's own bench alone.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gpll_tile: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

Sixth and seventh whole runs: after the debug change
----------------------------------------------------

The tile's run reads the top's RTL and bench for its mutant draw and its
gate-level runs, so the top's levels check took tile sign-off 5 as stale once
``rtl/gpll_control.sv`` had changed (top sign-off 5). The sixth whole run
took the same tile on six jobs, with ``--record``, at commit ``444f05a``
(the RTL of ``6154db2``), and took 23 minutes:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 889 s
         fail synth/test=smoke,seed=1: fails from ones: %Error: gpll_control.sv:205: Assertion
         failed in gpll_engine_tb.dut.u_control.dbg_data_steady: 'assert' failed.; ...
   SIGNOFF FAIL gpll_tile (not signed off): 26 passed; failed: gatesim

Every gate-level run failed from the all-ones start, and none from the random
starts: the new assertion of the debug path fired before the first reset,
while the all-ones start held a pending debug command with every acknowledge
set. Commit ``7476663`` keeps the assertion off until a reset has been seen,
with a register that synthesis leaves out (the synthesized top is the same).
The seventh whole run, at that commit on six jobs with ``--record``, took
17 minutes:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 127 s
   PASS  routing      6 of 6 items passed, 386 s
   PASS  ir           2 of 2 items passed, 766 s
   PASS  drc          3 of 3 items passed, 767 s
         note: the deck ran on 36 of the die's 88 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 870 s
   PASS  mutants      2 of 2 items passed, 1010 s
         note: all: 86.7% by the design's own bench alone, which is what binds at a release
         note: control: 95.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS gpll_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

Its figures equal the fifth run's: setup +18.6 ps at SS, hold +9.8 ps at FF,
static drop 0.76 % on VDD and 0.78 % on VSS, 27.9 mW, 7,426 um2 of die at
72.5 % with taps, every mutant caught with the port bench (100 % and 100 %)
and 86.7 % and 95 % by the top's bench alone. The DRC deck ran on 36 of the 88
windows, so the other 52 were not checked. No release run was made on this
build.


Eighth whole run: the tile on a new machine
-------------------------------------------

The build folder did not survive a change of machine, so the tile was built
again from a clean stage chain at commit ``34852be`` (the tile's RTL, flow and
layout as in the release build) and its views written and checked by ``make
views-gpll_tile``. The eighth whole run, on four jobs with ``--record``, took
31 minutes, and its report is the one that the top's levels check reads:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 424 s
   PASS  clocks       10 of 10 items passed, 922 s
   PASS  ir           2 of 2 items passed, 1183 s
   PASS  drc          3 of 3 items passed, 1634 s
         note: the deck ran on 36 of the die's 88 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 1670 s
   PASS  mutants      2 of 2 items passed, 1866 s
         note: all: 86.7% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS gpll_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

Its figures equal the seventh run's (setup +18.6 ps at SS, 27.9 mW, 7,426 um2
of die), with hold read as +9.7 ps at FF against +9.8 ps. The DRC deck ran on
the same 36 of 88 windows.


Eleventh whole run: with the top's delay-cell ECO
-------------------------------------------------

The eleventh whole run took the same tile (route-37, built by ``make`` on
this machine from the committed files at commit ``56c0b2f``) with the same
bench and RTL as the tenth, so that both levels were signed off on the build
of the top's run engine-59. It ran on six jobs with ``--record`` and took 41
minutes, beside the top's flow and a clean-checkout run of ``make test``:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 309 s
   PASS  routing      6 of 6 items passed, 1018 s
   PASS  ir           2 of 2 items passed, 1272 s
   PASS  bench        15 of 15 items passed, 1343 s
   PASS  drc          3 of 3 items passed, 1739 s
         note: the deck ran on 36 of the die's 88 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 1985 s
   PASS  mutants      2 of 2 items passed, 2373 s
         note: all: 86.7% by the design's own bench alone, which is what binds at a release
         note: control: 95.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS gpll_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

Its figures equal the tenth run's: setup +18.6 ps at SS, hold +9.8 ps at FF,
27.9 mW, 7,426 um2 of die and 27,254 cells, static drop 0.78 %, coverage of
lines and branches at 100 % and 30 of 30 and 20 of 20 mutants caught. The
record check wrote its 16 figures, which equal those in
``runs/signoff.csv``. The DRC deck ran on the same 36 of 88 windows, so the
other 52 were not checked.

Tenth whole run: the mended register block's bench
---------------------------------------------------

The tenth whole run took the same tile (route-37, which ``make`` rebuilt on
this machine from the committed files with the same flow report) with the bench
of commit ``eab6922``, whose axi_reset and registers runs sweep a START
against an AXI reset and debug commands round an empty record, and the
mended top RTL of ``6226558`` for its mutant draw and gate-level runs. It ran
as ``make signoff-gpll_tile`` on six jobs with ``--record`` and took 39
minutes:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 516 s
   PASS  routing      6 of 6 items passed, 561 s
   PASS  bench        15 of 15 items passed, 1322 s
   PASS  ir           2 of 2 items passed, 1666 s
   PASS  drc          3 of 3 items passed, 1886 s
         note: the deck ran on 36 of the die's 88 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 1977 s
   PASS  mutants      2 of 2 items passed, 2338 s
         note: all: 86.7% by the design's own bench alone, which is what binds at a release
         note: control: 95.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS gpll_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

Its figures equal the ninth run's: setup +18.6 ps at SS, hold +9.8 ps at FF,
27.9 mW, 7,426 um2 of die and 27,254 cells, with coverage of lines and
branches at 100 % and 30 of 30 and 20 of 20 mutants caught. The record
check wrote its 16 figures, which equal those in ``runs/signoff.csv``. The
DRC deck ran on the same 36 of 88 windows, so the other 52 were not checked.
The flow's own routed report still reads -0.2 ps (the open item
``gpll_tile.wns_ps``).

Ninth whole run: part of make signoff
-------------------------------------

The ninth whole run is the first step of ``make signoff`` at commit
``9c0334b``, on the same tile (route-37) and with the bench that resets the
engine while it holds the most beats (the core reset run's third phase). It ran
on four jobs with ``--record`` and took 33 minutes:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 584 s
   PASS  routing      6 of 6 items passed, 780 s
   PASS  bench        15 of 15 items passed, 1090 s
   PASS  ir           2 of 2 items passed, 1277 s
   PASS  coverage     3 of 3 items passed, 1336 s
   PASS  drc          3 of 3 items passed, 1584 s
         note: the deck ran on 36 of the die's 88 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 1727 s
   PASS  mutants      2 of 2 items passed, 1945 s
         note: all: 86.7% by the design's own bench alone, which is what binds at a release
         note: control: 95.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS gpll_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

Its figures equal the seventh run's: setup +18.6 ps at SS, hold +9.8 ps at FF,
27.9 mW and 7,426 um2 of die, with coverage of lines and branches at 100 %.
The DRC deck ran on the same 36 of 88 windows, so the other 52 were not
checked. In a clean checkout of the same commit, after its ``make test``,
``make signoff`` on eight jobs passed the tile again (27 checks, lock not
applicable there), and its record check matched all 18 recorded figures.

The flow's own routed report still reads -0.2 ps of setup on the output
``rb_wdata[57]`` (the open item ``gpll_tile.wns_ps``). A scratch session on the
routed tile read the same -0.2 ps with only the SS corner loaded and with
both, so loading both corners in one session is not the cause. With the
reference register that sign-off's constraints chose for the port budget
(``g_lane[0].u_lane.i0_copy[5]``, where the flow's session chose
``g_lane[1].u_lane.res_word[20]``) the session read -5.3 ps on the worst
``rb_wdata`` bit. Sign-off reads the path at +30.8 ps, so the two read the
clock arrivals of the same layout differently; the cause was not found.
