Top paths on global routes: cause and fix in the RTL
====================================================

engine-07 meets the clock on ideal clocks but fails on global-route
parasitics by up to -158 ps. The three worst paths had causes in the top's
RTL rather than in the flow:

========= ====== ========================================================================================
Slack     Cells  Path in engine-07
========= ====== ========================================================================================
-158.0    11     ``u_feeder.g_tile[7].u_stage.write_data[35]`` to tile 7's lane 1 edge buffer ``wdata_in[35]``
-109.4    12     ``u_regblock.cfg_kp[15]`` (axi_clk) to ``g_tile[3].u_tile/cfg_kp[15]``
-104.7    11     ``u_feeder.g_tile[3].u_stage.write_data[10]`` to tile 3's lane 1 edge buffer ``wdata_in[10]``
========= ====== ========================================================================================

Cause
-----

One write register per tile drove both of the tile's edge buffers, which
stand 68 um apart, so one of the two was always far from it. The collector
took each result buffer's read data straight into the eight word registers of
its stage, which the placer pulls toward the egress. The configuration ran
from the register block in the middle of the spine to the eastern tiles'
pins within the tile's input budget. In synthesis the feeder's per-tile
arrive flag drove about 520 loads and set the latest path.

Fix
---

* Each edge buffer has its own write register (data, address, enable and the
  slot notice), loaded through its own clock gate. The write latency is
  unchanged.
* Each result buffer's read data is taken into a 64-bit capture register
  before it joins the beat. This adds one cycle between the read and the full
  beat, so the collector's egress slot phase moves from 0 to 7, as the
  schedule model derives it.
* The configuration is held in one register set per tile column, taken in the
  ``record_start`` cycle. The tiles, the feeder and the collector all get the
  start pulse one cycle later, so every tile still starts in one cycle and the
  tile's rule that ``cfg_*`` hold through the start cycle and the next is met.
* The arrive flag is carried in seven copies: one for the pointers and word
  count, one for each quarter of the staging register and one for each lane's
  write register.
* The tag error toggle flips at most every second core cycle and holds a
  mismatch until it can flip, because two flips within one ``axi_clk`` period
  cancel in the register block. ERROR.TAG is then set by every burst of
  mismatches.

Results
-------

The schedule model at W = 128 and a 90-cycle round trip gives 0 bubbles,
12.800 results per cycle and a least room slack of 3 cycles, as before. Its
sweep of the egress slot phase now finds bubbles at phases 0 to 3, where it
found none before, so the added capture cycle leaves less margin around the
chosen phase. The engine smoke bench passes all six runs, and the sustained
run gives 12.800 results per cycle in cycles 6097 to 23377.

=============================== ========== ============ =========== =============================================
Synthesis of the engine         Cells      Flip-flops   Slack (ps)  Latest path
=============================== ========== ============ =========== =============================================
before (engine-07 netlist)      52,799     24,522       +1          feeder arrive bit to a staging word pointer
after                           56,481     26,021       +1          ``u_collector.slot[3]`` to the egress pipe data
=============================== ========== ============ =========== =============================================

The new netlist is 481 cells above the specification's ceiling of 56,000
cells for the top, so it must be trimmed before it can replace the engine-07
netlist.

What was not checked
--------------------

The engine was not placed on the new netlist, so the routed-estimate paths
above have no after figures yet. No bench run drives a wrong ingress tag, so
the tag error change is not covered by a simulation. Equivalence of the new
netlist to the RTL was not run.
