Top placement: spine size, pins and scan ends
=============================================

These runs placed an engine netlist of 77,788 cells (12,474 um2 of its own
cells, 28,032 flip-flops) synthesized from the RTL of that time, with the
tiles as blocks seen through the placed tile's abstract and timing views.
The tiles stand in two rows of four, the south row mirrored, and the 24
SRAMs in facing pairs under each tile's pin groups. Timing is at the slow
corner on ideal clocks with 5 % OCV, the routed column on global-route
parasitics before any repair after routing.

Rows and tracks
---------------

The first attempt stopped in detailed placement: 3,240 end caps lay under
the blockages that kept cells out of the channels between tiles, and the die
margin of 3.024 um put the rows 0.216 um off the tiles' edges. The margin is
now 2.16 um and the tile channel 9.936 um, both multiples of the site, the
row and the M5 pitch, and the rows beside the tiles are removed instead of
blocked, so that cells and taps stand in the spine only.

Spine too small, then too crowded at the edges
----------------------------------------------

engine-01 sized the spine for 70 % utilization with 5 % growth, 71.28 um
tall. Repair added 43,000 cells, so the spine's own rows ended 82 % full,
and the global route left 41,743 gcell edges short of tracks. The overflow
sat in the SRAM band, where the macros close M1 to M4: horizontal wires
there have only M6, and the west and east pins that stood in the band faced
a macro at once.

engine-02 took the measured growth (1.24) and the M6 straps to 17.28 um,
which made the spine 81 um tall and the outline 1.76:1, and halved the
overflow. engine-03 kept the west and east pins off the SRAM band and started
and ended each scan chain at the flop nearest its pin, which took the
overflow down to 9,258 edges.

========== ============================== ======== ========= ========= =====================
Run        Change                         Aspect   Cells     Placed    Overflow (edges)
========== ============================== ======== ========= ========= =====================
engine-01  spine at 70 %, growth 1.05     1.83     120,720   -128.8    41,743
engine-02  growth 1.24, M6 at 17.28 um    1.76     109,859   -168.4    22,006
engine-03  pins off the SRAM band         1.76     132,566   -136.3    9,258
========== ============================== ======== ========= ========= =====================

The worst paths of engine-03 all ran from the core reset's second stage
(``u_reset.stage[1]``) to the AXI ready and valid outputs, 5 or 6 cells and
about 200 um of wire, at -136 ps. The next RTL gave the register block its
own register of the reset on ``axi_clk``.

What stayed open
----------------

The outline missed the 2:1 aspect (1.76) because the top's own logic was
2.8 times the plan's. The next netlist (see the record of the placed top)
brought it back.
