Power of the sustained workload at SS and TT
============================================

Latest build (engine-59)
------------------------

``make power-report`` ran on the inputs of top sign-off 11 (run engine-59,
flow of commit ``56c0b2f``) and tile sign-off 11 (the tile of route-37),
with the same script. Every figure of the table below for engine-58 came out
the same to the tenth of a milliwatt: the top 553.0 mW at SS and 601.0 mW at
TT, each tile 23.1 and 27.9 mW, repair and port buffers 8.1 and 9.5 mW, which
hold the 43 delay cells of the ECO stage. Sign-off's own figure at TT is
604.5 mW (top sign-off 11).

Build of engine-58
------------------

``make power-report`` ran on the inputs of top sign-off 10 (run engine-58,
flow of commit ``ae202d0``) and tile sign-off 10 (the tile of route-37),
with the same script:

================================= =========== ===========
Figure (mW)                       SS          TT
================================= =========== ===========
top, all of it                    553.0       601.0
each tile                         23.1        27.9
the 24 SRAMs (Liberty)            196.8       196.8
the 24 SRAMs (limits' 5 mW each)  120.0       120.0
clock tree of the top             12.8        15.9
repair and port buffers           8.1         9.5
u_feeder                          17.4        20.7
u_collector                       12.1        13.6
================================= =========== ===========

Sign-off's own figure at TT is 604.5 mW (top sign-off 10). Against
engine-57, the top's own logic adds 0.7 mW at both corners, most of it in
the clock tree and the collector, and the routed stage gave 4,163 cells
their SLVT twins (3,420 in engine-57). The SRAM figures are estimates, and glitch power
is left out, as below.

Build of engine-57
------------------

``make power-report`` ran inside ``make signoff`` at commit ``9c0334b``, on
the inputs of top sign-off 8 (run engine-57) and tile sign-off 9 (the tile of
route-37), with the same script. Every figure of the table below equals
engine-56's to the 0.1 mW: the top 552.3 mW at SS and 600.3 mW at TT, each
tile 23.1 and 27.9 mW, the clock tree 12.6 and 15.6 mW, the feeder 17.4 and
20.8 mW and the collector 11.8 and 13.3 mW. Sign-off's own figure at TT is
603.9 mW (top sign-off 8).

Build of engine-56
------------------

``make power-report`` ran on the inputs of top sign-off 7 (run engine-56, flow
of commit ``9fc1bbe``) and tile sign-off 8 (the tile of route-37), with the
same script:

================================= =========== ===========
Figure (mW)                       SS          TT
================================= =========== ===========
top, all of it                    552.3       600.3
each tile                         23.1        27.9
the 24 SRAMs (Liberty)            196.8       196.8
the 24 SRAMs (limits' 5 mW each)  120.0       120.0
clock tree of the top             12.6        15.6
repair and port buffers           8.1         9.4
u_feeder                          17.4        20.8
u_collector                       11.8        13.3
================================= =========== ===========

Sign-off's own figure at TT for the same run is 603.9 mW (top sign-off 7).
Against engine-54, the 3,357 cells that the routed stage gave their SLVT twins
add 1.0 mW at SS and 0.5 mW at TT, 0.7 mW of it at SS in the collector. The SRAM figures are estimates, and glitch power is
left out, as below.

Build of engine-54
------------------

``make power-report`` ran on the inputs of top sign-off 6 (run engine-54,
commit ``304496b``) and tile sign-off 8 (the tile of route-37), with the same
script:

================================= =========== ===========
Figure (mW)                       SS          TT
================================= =========== ===========
top, all of it                    551.3       599.8
each tile                         23.1        27.9
the 24 SRAMs (Liberty)            196.8       196.8
the 24 SRAMs (limits' 5 mW each)  120.0       120.0
clock tree of the top             12.6        15.6
repair and port buffers           7.8         9.4
u_feeder                          17.4        20.8
u_collector                       11.1        12.9
================================= =========== ===========

Sign-off's own figure at TT for the same run is 603.4 mW (top sign-off 6).
Against engine-41, the port registers' own clock trees add 0.5 mW to the
clock tree at TT, and the repair and port buffers draw 4.6 mW less, with
21,508 fewer cells in the routed top (97,584 against 119,092). The SRAM figures are
estimates, and glitch power is left out, as below.

Release build (engine-41)
-------------------------

``make power-report`` ran again on the release build, on the inputs of top
sign-off 5 (run engine-41, layouts of commit ``6e98f72``) and tile sign-off 6
(the same tile layout as tile sign-off 7), with the script described below.
The top's totals count each tile with its own run at the corner and each SRAM
with its Liberty's 8.2 mW plus the limits' 5 mW:

================================= =========== ===========
Figure (mW)                       SS          TT
================================= =========== ===========
top, all of it                    553.1       601.8
each tile                         23.1        27.9
the 24 SRAMs (Liberty)            196.8       196.8
the 24 SRAMs (limits' 5 mW each)  120.0       120.0
clock tree of the top             12.2        15.1
repair and port buffers           11.7        14.0
u_feeder                          16.2        19.3
u_collector                       10.5        12.2
================================= =========== ===========

Sign-off's own figure at TT for the same run is 606.0 mW (top sign-off 5).
The SRAM figures are estimates, since the macro has a typical view only, and
glitch power is left out, since the activity comes from a run without cell
delays.

Top sign-off 3 (engine-25)
--------------------------

Sign-off reports power at TT only. Its top run (top sign-off 3, configuration
of commit ``a034af7``, layout of run engine-25 on the tile of commit
``2fde6ca``) reads 604.2 mW for the sustained workload (``test=workload``,
seed 10, 15,626 ns at ``clk`` = 0.666 ns, functional mode). The SS figures
below come from OpenROAD's ``report_power`` on the same inputs: sign-off's
layout databases and extracted wires of both levels, the activity files that
its workload runs wrote, and the committed functional SDC. The TT run of the
same script serves as a check against sign-off's own figures and gives the
units, which sign-off does not.

Commands
--------

::

    make power-report POWER_SIGNOFF=<folder of the two sign-off runs>

It runs ``flow/checks/power.tcl`` in OpenROAD once for each level and corner,
tile first, each in a session of its own with the corner's LVT, RVT and SLVT
cells and the SRAM's typical Liberty. Each run writes ``report_power`` to
``build/checks/power/LEVEL_CORNER.rpt``, the power of every instance with its
unit to ``LEVEL_CORNER.instances.tsv`` and the sums to
``LEVEL_CORNER.summary.txt``. The units are found from the flat instance
names, and the cells that the flow adds without a unit's name (clock tree,
repair and port buffers) are counted apart. At the top, each tile counts with
the total of the tile's own run at the same corner, because the tile's timing
model carries no power, and each SRAM with the 5 mW of the limits on top of
its Liberty, as sign-off counts them. The script of commit ``0eee69e`` ran on
the sign-off runs named above, and the four runs took 6 minutes on four
threads.

Check against sign-off
----------------------

================================ =========== =========== =========
Figure at TT                     Sign-off    This run    Change
================================ =========== =========== =========
tile                             28.152 mW   28.135 mW   -0.06 %
top's own cells                  60.17 mW    58.63 mW    -2.6 %
24 SRAMs, Liberty                198.84 mW   196.79 mW   -1.0 %
whole top                        604.23 mW   600.47 mW   -0.6 %
================================ =========== =========== =========

Sign-off reads its own copies of two Liberty files: in the sequential cells'
files the clock gates' clock-pin power has no ``when`` condition, and in the
SRAM's file the clock-to-read-data arc is combinational. These runs read the
kit's files as they are, which gives the SRAMs no switching power on their
read data and 0.1 mW less each. The TT figures in the tables below are
sign-off's where it gives them, and this run's for the units.

Totals
------

================================= ============ ============ ====================
Part                              SS           TT           TT source
================================= ============ ============ ====================
tile, each                        23.28 mW     28.15 mW     tile sign-off 2
8 tiles                           186.22 mW    225.22 mW    tile sign-off 2
top's own cells                   48.83 mW     60.17 mW     top sign-off 3
24 SRAMs, Liberty at the workload 196.79 mW    198.84 mW    top sign-off 3
24 SRAMs, 5 mW each of the limits 120.00 mW    120.00 mW    limits
whole top                         551.85 mW    604.23 mW    top sign-off 3
leakage, tile                     0.373 mW     0.039 mW     this run, tile
leakage, top's own cells          1.224 mW     0.127 mW     this run
================================= ============ ============ ====================

Power at SS is lower than at TT, because the switching and internal power
fall with the supply (0.63 V against 0.70 V), and leakage, which grows about
ten times at SS, is under 2 % of each level. The SRAM's Liberty is a
typical view only, so its figure is the same at both corners, and every SRAM
figure here is an estimate.

By unit
-------

Each tile, from this run (mW):

================================ ======== ========
Unit                             SS       TT
================================ ======== ========
``g_lane[0]``                    6.46     7.76
``g_lane[1]``                    6.43     7.73
``u_packer``                     1.77     2.10
``u_regfile``                    1.51     1.76
``u_sequencer``                  1.14     1.34
clock tree (buffers and gates)   4.18     5.27
repair and port buffers          1.46     1.78
tile-level registers and reset   0.34     0.40
total                            23.28    28.14
================================ ======== ========

The top's own cells, from this run (mW):

================================ ======== ========
Unit                             SS       TT
================================ ======== ========
``u_feeder``                     17.56    20.99
``u_collector``                  10.56    12.29
``u_control``                    0.58     0.68
``u_regblock``                   0.26     0.29
``u_axi_clock``, ``u_reset``     0.01     0.02
clock tree (buffers and gates)   12.49    15.43
repair and port buffers          7.36     8.92
column registers and the rest    0.02     0.01
total                            48.83    58.63
================================ ======== ========

SRAMs
-----

Each SRAM draws 8.2 mW from its Liberty at the workload in these runs and
8.3 mW in sign-off's, nearly all of it internal power.
The 24 SRAMs with the 5 mW each of the limits take 318.8 mW, 52.8 % of the
top at TT, and 316.8 mW, 57.4 %, at SS.

======================================== ================ ===========================
Figure for each SRAM                     Power            Where
======================================== ================ ===========================
the specification's count                5 mW             Power grid and IR budget,
                                                          the limits
Liberty at the workload                  8.3 mW (TT)      top sign-off 3
the static-drop analysis (sign-off's and 13.3 mW          top sign-off 3,
the flow's grid runs)                                     ``runs/power_engine.rst``
======================================== ================ ===========================

The drop analysis adds the specification's 5 mW to the Liberty's 8.3 mW, so
its 1.85 % on ``VDD`` counts each SRAM at 2.7 times the specification's
figure. Whether the model's 8.3 mW is realistic was not judged.

Clock network
-------------

The clock network here is OpenSTA's clock group: the clock buffers and the
clock gates, with the registers' clock pins counted under sequential power.

========================= ========== ========== ========================
Part                      SS         TT         TT source
========================= ========== ========== ========================
top's tree                12.49 mW   15.44 mW   top sign-off 3
8 tiles' trees            33.41 mW   42.19 mW   tile sign-off 2
engine                    45.90 mW   57.63 mW
share of the whole top    8.3 %      9.5 %
========================= ========== ========== ========================

What was not run
----------------

The activity comes from a run without cell delays, so glitch power is left
out. No FF figure was taken. The runs read sign-off's layouts of engine-25 and
of the tile of ``2fde6ca``; the top's route there still has 4,922 violations
and one open net, so its wires, and with them the switching power, will change
on the final build. Run ``make power-report`` again on the final sign-off runs
to refresh every figure here.
