Tile placement: the drain read
==============================

In tile-07 the worst tile path on global-route parasitics was the register
file's drain read, at -295.5 ps. Each of the 18 one-hot drain select
registers fanned out to 96 mux inputs, and the 18-way AND-OR ran across the
band into the packer's ``held_tag`` and ``beat_tag`` registers in the same
cycle::

   -295.5   8  u_regfile.drain_select[17]$_DFF_P_/QN -> u_packer.held_tag[11]$_DFFE_PP_/D
   -292.0   8  u_regfile.drain_select[17]$_DFF_P_/QN -> u_packer.beat_tag[11]$_DFFE_PP_/D

Fix
---

The closing edge's entry does not change from the edge's own read in S1 until
its write lands after S8, so the drain read can be issued earlier without
giving up the rule that it returns the entry as it stood before that write.
The sequencer now addresses it in S6. The register file reads only the tag
and edge count (28 bits), one tree and one register per lane's nine entries,
at the end of S7. The packer forms the beat tag from that data and registers
it at the end of S8, in time for the close. The tree, the wire to the packer
and the beat notice are then in three different cycles. The drain select is
held twice (tag and count), and the debug select four times, each copy
driving a quarter of the debug word.

The debug write's seed enable reached every entry's clock gate through the
sequencer's busy flag, which ORs the state of all 18 slots. The busy flag is
now registered. The tile leaves idle only at a record start, which is still
checked directly, so no write is accepted that was refused before.

Results
-------

tile-08 runs the same flow on the new netlist. The figures are on ideal
clocks, and the path slacks on global-route parasitics.

============================================ ================ ================
Figure                                       tile-07          tile-08
============================================ ================ ================
Cells after placement                        29,067           28,936
Flip-flops                                   7,318            7,458
Utilization                                  72.0 %           71.8 %
Placed WNS / hold                            +30.9 / +21.4    +25.2 / +19.6
Drain select to its register                 -295.5 ps        +116.9 ps
Drain register to the packer                 (none)           +151.4 ps
Packer beat tag to the notice                (none)           +405.1 ps
Debug select to ``dbg_rdata`` register       -51.3 ps         -21.5 ps
Debug register to the ``dbg_rdata`` port     -72.5 ps         -67.9 ps
Clock-gate enables in the register file      +103.6 ps        +87.5 ps
Routed WNS / TNS of the tile                 -295.5 / -4344   -180.3 / -25474
============================================ ================ ================

The drain read no longer appears among the worst paths. The tile's worst
path is now lane 1's S1 to S2 subtract::

   -180.3  12  g_lane[1].u_lane.s1_entry[94]$_DFF_P_/QN -> g_lane[1].u_lane.s2_diff[16]$_DFF_P_/D

The lanes' own paths move by more than 100 ps from one placement to the next
(an intermediate netlist of this change placed lane 0's S3 to S4 path at
-290.9 ps), which is why the total negative slack rose.

Verification
------------

The tile bench passes its eleven runs, among them a run from a random start
state and a run that forces a seed write beside a lane write, which stops on
``seed_beside_lane_write`` as it must. The engine bench passes all twelve of
its runs, ``both_resets`` included, which failed at time 0 on that assertion
before this change. Synthesis meets the clock with 2 ps to spare.

What was not checked
--------------------

The debug read tree and the ``dbg_rdata`` output still fail on global routes.
No clock tree, detailed routing or repair after routing was run, so the
clock-gate enables have not yet lost the gates' earlier clock arrival.
Equivalence of the new netlist was not run. The lane and register file unit
bench still checks the drain read as the full entry one cycle after its
address and does not connect the register file's reset, so it needs a
matching change.
