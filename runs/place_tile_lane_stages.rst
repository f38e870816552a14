Tile placement: lane stages rebalanced for routed wires
=======================================================

Run tile-09 placed the tile with the reworked loop lane (27,095 synthesized
cells, 8,034 flip-flops) through detailed placement at the slow corner, with
the flow, constraints and other units as in tile-07 (so without the drain
read rework of the register file and packer). Timing is on ideal
clocks, and the routed figures time the same layout on global-route
parasitics before any repair after routing.

Cause
-----

In tile-07 the lane met on placed parasitics (+30.9 ps) but missed on
global routes. The worst lane paths were short in cells and long in wire:

::

   -113.8  7  g_lane[0].u_lane.s3_diff[3]  -> g_lane[0].u_lane.s4_word[22]
    -67.7 14  g_lane[1].u_lane.s6_phase_sum[13] -> g_lane[1].u_lane.s7_phase[38]
    -54.7 11  sp[1] -> g_lane[1].u_lane.s5_prop_increment

The TIE and bit count were formed in S3 from a register that also fed the
product adds, so their inputs travelled across the lane on the smallest
cells. The tile's shared configuration registers (``sp``, ``si``, ``kp``,
``ki``, ``i0``, ``warmup``) drove both lanes across the tile. The visit
parity bit drove 70 loads in S1, and the seed decode sat in front of the
fanout that cleared e. The 40-bit phase add filled S6 alone.

Fix
---

- Each lane registers its own copy of the configuration and decodes it in a
  second register stage: the Booth codes (two registers each, one per half
  of the rows), the last count, and the gain shifts as one-hot and
  below-shift masks, which take the rounding decision off the shifter. The
  first issue reaches S1 at least 18 cycles after both stages settle, as the
  sequencer seeds all 18 entries after the tile loads the configuration.
- S1 subtracts only below the UI point, from both candidates for t, and
  picks one with its own copy of the parity bit. The UI bits of d are
  finished in S2 from the borrow. m is formed for both parities straight
  from the operand registers. The seed clear moved to S2 (integrator, UI
  bits) and S3 (products, e).
- Each product tree has its own register of e, and the phase tree takes -e
  from its own register.
- The integrator and phase sums are cut across S5 and S6, the count and tag
  steps are made in S4, the bit count in S6 and the TIE in S7. The outputs
  stay S8 registers and the round trip stays nine cycles.

Results
-------

The lane rows give the worst routed slack and the lane's total negative
slack on global routes, from the stage table of the placed layout. The
intermediate row is the configuration copy alone.

============== ========= ========= ============ ============= =============== ================
Run            Cells     Die (um)  Placed WNS   Routed WNS    Lane worst      Lane TNS
============== ========= ========= ============ ============= =============== ================
tile-07        29,067    94.6x69.7 +30.9 ps     -295.5 ps     -113.8 ps (S3)  -2,282 ps
copies only    30,024    not kept  +27.7 ps     -246.1 ps     -246.1 ps (S3)  -8,263 ps
tile-09        30,627    97.2x72.4 +28.7 ps     -376.5 ps     -41.7 ps (S4)   -413 ps
============== ========= ========= ============ ============= =============== ================

Worst routed slack by stage (endpoint register) in tile-09, lane 0 / lane 1,
in ps: S1 -16.1/-1.3, S2 -25.3/-16.3, S3 +4.1/-1.5, S4 +5.1/+4.5,
S5 -41.7/-30.8, S6 +11.3/+27.6, S7 +30.8/+14.6, S8 +3.1/+69.6.

The tile's routed WNS and TNS are set by the register file's drain read into
the packer (-376.5 ps, which is worked on apart) and by the sequencer and
packer, whose paths move by tens of ps with every change of placement. The
lane's share fell from -2,282 to -413 ps.

What failed or was not checked
------------------------------

- The synthesis target of 80 ps per stage was not reached. Synthesis maps
  every cone to just meet the clock by its own layout estimate (+0 ps in
  tile-09, +6 ps in tile-07), so the lane's stages show -90 to +18 ps before
  repair, and placement repair stops at about +25 ps. Routed margin needs a
  setup margin in repair or synthesis, which lies outside the lane.
- Placement noise is large. Small RTL changes moved single lane paths by
  50 to 80 ps on global routes, so the table compares single runs.
- The cell area grew by 6.6 % (the register copies and masks), and the die
  with it.
- Equivalence, the tile and engine benches and routing were not run on
  this netlist. The lane unit bench passed bit-exactly on seeds 1, 2 and 3
  (about 240,000 edges each) after each change, with the committed register
  file.
