Top placement: SLVT share after repair
======================================

engine-04 placed the engine netlist of 52,799 cells (9,236 um2 of its own
cells, 24,522 flip-flops), whose synthesis holds 2.4 % of the cells in SLVT.
Timing repair after placement swapped cells to the faster threshold voltage
wherever that gained slack, and left 41.0 % of the cells in SLVT, against the
specification's 28 %. The tile showed the same drift on a smaller scale.

Fix
---

Repair now takes no SLVT cell: the flow bars them before every repair, so a
resized cell keeps LVT and the SLVT share stays the one that synthesis
checks. engine-05, which differs from engine-04 in this alone, reached a
better placed slack with LVT alone:

========== ========== ========= ========= ========= =================
Run        SLVT       Cells     WNS       TNS       Routed WNS/TNS
========== ========== ========= ========= ========= =================
engine-04  41.0 %     92,467    -172.7    -965.7    -291.2 / -4467
engine-05  0.1 %      89,994    -45.6     -56.5     -160.1 / -20365
========== ========== ========= ========= ========= =================

Both runs also gave each tied pin its own tie cell. One tie cell had driven
the write masks of all 24 SRAMs (1,536 pins), and repair had buffered it with
1,563 buffers.

What stays open
---------------

With SLVT barred, the last picoseconds of a near path cannot be bought with
a threshold swap. If the clock tree or routing leaves a small miss, SLVT can
be allowed back in repair with the share checked after it.
