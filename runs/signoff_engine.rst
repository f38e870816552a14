Top sign-off, first whole runs
==============================

Two whole sign-off runs were made on the routed top of this flow, both on the
tile of route-24 and with the top's route left at 360,040 router violations
(engine-16). The first read a netlist that the checks could not parse and a GDS
with the south tiles misplaced. The second ran on the fixed flow, in both
modes, at SS, TT and FF.

Second run
----------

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

First run
---------

The first run stopped the netlist checks at once (``Cannot add cell
\clock_sram_0 because a signal with the same name was already created``):
each hand-built clock buffer of the top had the name of its output net. It
also found the four south tiles off their outlines in the GDS. The flow now
names the nets apart and gives the tile's abstract an origin in the GDS merge.
