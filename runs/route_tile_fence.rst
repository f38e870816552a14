Tile routing: packer fence, SRAM port window and extracted timing
=================================================================

These runs route the tile netlist of 27,333 cells (8,174 flops after the
scan swap) that the landed placement uses. Its lanes carry more pipeline
registers than the netlist of route-11 (25,687 cells), and at the same core
size it no longer routed.

Router violations
-----------------

At a core sized for 67 % (route-12) the detailed router stopped after six
passes with 14,203 violations, spread over lane 0 and the register file. A
smaller core alone did not cure it: at 60 % (route-14) the router stopped at
2,622, and at 63 % (route-13) it crept below 100 without closing. The
violations that were left lay in lane 0, at 20 to 40 um from the pin edge,
and a third of their nets belonged to the packer.

The packer had no fence. Global placement put it in the band along the pin
edge under lane 0, 8 to 50 um from the west edge, so that its wires to lane 1
and to the result pins in the middle crossed the band and were pushed up
through lane 0. A fence for the packer in the middle half of the band, under
the result pins, fixed that. With it and a global-route adjustment of a
quarter of each layer's tracks, route-17 routed with no violation after four
passes, against nineteen for route-16 without the fence.

======== ================================================ =========== ============
Run      Change                                           Core sized  Violations
======== ================================================ =========== ============
route-12 netlist of 27,333 cells, settings of route-11    67 %        14,203
route-13 smaller core                                     63 %        62 (stopped)
route-14 smaller core                                     60 %        2,622
route-16 global-route adjustment 0.25                     63 %        0 (19 passes)
route-17 packer fence in the band's middle half           63 %        0 (4 passes)
route-19 larger core with the fence                       66 %        2,640
======== ================================================ =========== ============

At 66 % (route-19) the router stopped at 2,640, so the core stays sized for
63 %, and the routed tile lands at about 67 % utilization, 5 points short of
the 72 % in the specification. Reaching 72 % needs fewer wires in the lanes or
the register file, which is an RTL change that was not made.

Extracted timing
----------------

The earlier repair on extracted wires (route-11) timed wire-free nets: the
router's extraction reaches the timer only through a SPEF, and the stage did
not read one. Read back, the SPEF of route-11 gave -65.0 ps of setup at SS
instead of +22.1 ps. The repair and finish stages now write the extracted
SPEF and read it back.

On real wires, the worst paths were all at the SRAM-facing outputs
(``rb_wdata``, ``rb_waddr``, ``rb_wen``, ``eb_raddr``). They must arrive at
least 55 ps after the mean clock at FF for the macro's hold and by 422 ps
before the next edge at SS, and the hold padding that FF needs costs about
twice as much at SS. route-17 repaired hold at the tree stage with 80 ps of
margin on estimated clocks, which left three hold buffers on each output and
-55.8 ps of setup:

========= ==============================================================
Delay, ps Stage of ``rb_wdata[23]`` at SS, route-17
========= ==============================================================
194.1     clock network delay of the packer's output register
80.7      clock to QN, ``SDFHx4``
17.3      inverter
96.5      three hold buffers (``HB1xp67``, ``HB2xp67``, ``HB1xp67``)
67.0      output buffer (``HB2xp67``)
456.1     arrival, against 400.3 required: -55.8
========= ==============================================================

Two changes closed the window:

* The tree stage now repairs these ports to 50 ps of hold, less than the
  55 ps that sign-off asks, and the routed repair, on the routed clock and
  extracted wires, to 65 ps.
* The spine's part of these paths is only a wire across the pair channel to
  the macro, so their output budget went from 422 ps to 300 ps. The tile gets
  366.7 ps for them instead of 244.7 ps (tile constraints, integration notes
  and the specification's timing budgets give the derivation).

======== ============================================== ========= =========
Run      Change                                         Setup, ps Hold, ps
======== ============================================== ========= =========
route-17 80 ps of hold margin at the tree stage         -55.8     -1.5 (80)
route-20 65 ps at the tree stage                        -24.4     +0.6 (65)
route-21 60 ps at the tree stage                        -23.4     +0.7 (60)
route-22 40 ps at the tree, 62 ps after routing         -1.1      -3.2
route-23 30 ps at the tree, 62 ps after routing         -1.3      -4.4
======== ============================================== ========= =========

Hold figures in brackets are against the flow's margin, the others against
sign-off's 55 ps. All runs are on a core sized for 63 % with the packer fence.

The flow also stops timing the setup of scan inputs (``SI``) at the
functional clock. Scan data moves only in shift mode, whose 5 ns sign-off
times, and the flow had spent repair on those paths at the top.

Final run
---------

route-24 sizes the core for 62 %, keeps the packer fence and the global-route
adjustment of 0.25, and repairs the SRAM ports to 50 ps of hold at the tree
stage and 65 ps after routing, against the 300 ps output budget. It routed
with no violation after 20 passes and closes timing on extracted wires:

================================ =============== ==============
Figure                           Flow            Sign-off
================================ =============== ==============
utilization                      66.0 %
setup, SS                        +3.3 ps         met, every mode
hold, FF                         +10.2 ps        met, every mode
clock latency, SS (spread)       190.4 ps (14.8)
port registers from the mean     5.7 ps at SS
router violations                0
================================ =============== ==============

A larger grid pitch does not fix the tile's static drop: straps at 4.32 um, as
the first grid plan had them, left 9,458 router violations (route-25).

Two fixes went in as scripted steps on the routed tile. The finish stage
removes the tie cells and port buffers that synthesis put on the scan outputs
and that stitching left without a load, since a netlist read them as second
drivers of the ports (16 cells). The repair stage after routing repairs slew
and load first, which cleared a scan input at 334 ps against the 320 ps limit.

What failed or was not run
--------------------------

* The tile misses the 72 % utilization of the requirements by 6 points.
* Sign-off's whole run on route-24 (``runs/signoff_tile.rst``) fails on the
  static drop, one DRC marker and the tile's own mutant draw. These stand in
  ``signoff/pending``.
* The routed tiles of route-20 to route-23 were not run through sign-off.
