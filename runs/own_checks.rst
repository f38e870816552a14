Own checks on the final layouts
===============================

The project's own checks ran with ``make signoff-checks``, ``make check-scan``
and ``make check-xprop`` on the final layouts of commit ``6e5e273``: the tile
that passes its sign-off (``2fde6ca``) and the top of run engine-25. The
timing checks read the netlists and parasitics that the whole sign-off runs
of both levels wrote, and the static-drop check their voltage files. Flat
timing and the tile's utilization fail. The other checks pass.

Flat timing
-----------

The top was timed with the eight tiles' routed netlists and parasitics, one
session for each mode and corner:

===== ====== ============== ============== ========== ============= =============
Mode  Corner Setup WNS (ps) Setup TNS (ps) Setup ends Hold WNS (ps) Hold ends
===== ====== ============== ============== ========== ============= =============
func  SS     -71.6          -3,585.9       198        -6.2          2
func  FF     +123.4         0.0            0          -8.1          2
shift SS     +3,562.0       0.0            0          -6.0          2
shift FF     +3,755.2       0.0            0          -8.6          2
===== ====== ============== ============== ========== ============= =============

The worst setup path runs from ``u_collector.result_out_data[484]`` to its
output port, into the port's budget. The hold misses are the shift path from
``scan_in[1]`` into a collector flop that sign-off also finds. One driver has
no parasitics, the open net ``net47683`` of the top's route. The SRAM has a
typical view only, timed at both corners with a 10 % derate, so its paths are
estimates. At the first whole runs (engine-16) flat setup was -319.5 ps.

Clock trees
-----------

===== ====== ======= ====== =========== ========== ============
Mode  Corner Clock   Sinks  Latency     Spread     Slew max
                            mean (ps)   (ps)       (ps)
===== ====== ======= ====== =========== ========== ============
func  SS     clk     91,121 451.0       124.8      123.0
func  SS     axi_clk 308    461.8       2.8        36.6
func  FF     clk     91,121 275.0       70.4       98.3
func  FF     axi_clk 308    276.1       2.7        23.5
===== ====== ======= ====== =========== ========== ============

Every clock reaches its registers. The constraints set no clock slew limit.

Layout, SLVT share and static drop
----------------------------------

================================== ================= ========== =======
Check                              Measured          Limit      Verdict
================================== ================= ========== =======
tile utilization                   65.7 %            72 %       FAIL
top outline                        450.6 x 248.1 um, about 2:1  pass
                                   aspect 1.82
channels between tiles             9.94 um, no cells 10 um      pass
SLVT share, tile / top / total     0.47 / 0.08 /     28 %       pass
                                   0.37 % of cells
static drop, tile and top, VDD     13.63 mV, 1.95 %  3 %        pass
static drop, tile and top, VSS     14.15 mV, 2.02 %  3 %        pass
================================== ================= ========== =======

The combined drop adds each tile's worst drop to the top's drop at that tile
(``g_tile[6]`` on VDD, ``g_tile[7]`` on VSS).

Scan shift and reset
--------------------

The scan check traced every chain of both levels against the flow's records
and shifted a pattern through each in the simulator: the tile's 8 chains of
1,021 to 1,022 flops and the top's 16 chains, each with four tile chains, all
pass. The four-state reset run found every control output known in all 400
cycles at both levels.
