run,level,netlist,stage,die_um,utilization_pct,cells,cell_area_um2,wns_ps,tns_ps,hold_ps,overflow_edges,routed_wns_ps,routed_tns_ps,drc,record
tile-01,gpll_tile,first tile netlist (28353 cells),detailed placement,95.2 x 75.6,67.0,31278,4669.8,25.5,0.0,22.0,245,-235.1,-22936.6,not routed,place_tile_fences.rst
tile-02,gpll_tile,first tile netlist (28353 cells),detailed placement,95.2 x 75.6,67.1,31329,,27.1,0.0,27.3,0,-179.3,-14656.2,not routed,place_tile_fences.rst
tile-03,gpll_tile,first tile netlist (28353 cells),detailed placement,95.2 x 75.6,67.5,31812,,28.4,0.0,26.3,0,-120.5,-4907.3,not routed,place_tile_fences.rst
tile-04,gpll_tile,first tile netlist (28353 cells),detailed placement,92.8 x 72.9,71.1,31238,,25.1,0.0,22.1,0,-144.1,-5620.6,not routed,place_tile_fences.rst
tile-05,gpll_tile,first tile netlist (28353 cells),detailed placement,92.8 x 72.9,71.2,31111,4665.5,25.4,0.0,20.1,0,-80.5,-5232.1,not routed,place_tile_fences.rst
tile-06,gpll_tile,tile netlist of 25687 cells,detailed placement,94.6 x 69.7,72.1,29285,4600.5,24.4,0.0,17.6,0,-113.5,-5977.7,not routed,place_tile_pins.rst
tile-07,gpll_tile,tile netlist of 25687 cells,detailed placement,94.6 x 69.7,72.0,29067,4591.2,30.9,0.0,21.4,0,-295.5,-4344.3,not routed,place_tile_pins.rst
engine-01,gpll_engine,engine netlist of 77788 cells,detailed placement,405.6 x 221.4,90.7,120720,,-128.8,-2518.2,13.6,41743,-280.6,-41178.4,not routed,place_engine_spine.rst
engine-02,gpll_engine,engine netlist of 77788 cells,detailed placement,405.6 x 231.1,86.3,109859,,-168.4,-1479.6,13.0,22006,-174.6,-42476.5,not routed,place_engine_spine.rst
engine-03,gpll_engine,engine netlist of 77788 cells,detailed placement,405.6 x 231.1,88.1,132566,,-136.3,-626.7,13.6,9258,-130.5,-1408.1,not routed,place_engine_spine.rst
engine-04,gpll_engine,engine netlist of 52799 cells,detailed placement,412.6 x 208.2,89.1,92467,,-172.7,-965.7,9.4,13,-291.2,-4466.7,not routed,place_engine_vt.rst
engine-05,gpll_engine,engine netlist of 52799 cells,detailed placement,412.6 x 208.2,88.5,89994,,-45.6,-56.5,19.2,7,-160.1,-20365.1,not routed,place_engine_vt.rst
engine-06,gpll_engine,engine netlist of 52799 cells,detailed placement,412.6 x 208.2,88.5,90340,14013.9,-0.6,-0.6,13.6,7,-172.9,-22327.1,not routed,place_engine_pins.rst
engine-07,gpll_engine,engine netlist of 52799 cells,detailed placement,412.6 x 208.2,88.8,93380,14265.1,5.8,0.0,9.1,10,-158.0,-9412.4,not routed,place_engine_pins.rst
engine-08,gpll_engine,engine netlist of 52799 cells,detailed placement,412.6 x 208.2,89.9,104453,15115.4,-185.3,-1469.8,13.5,17133,-1013.4,-107716.9,not routed,place_engine_pins.rst
engine-09,gpll_engine,engine netlist of 52799 cells,detailed placement,412.6 x 208.2,89.0,94764,,-258.2,-10268.1,9.3,16509,-529.8,-121927.2,not routed,place_engine_pins.rst
tile-09,gpll_tile,tile netlist of 27095 cells,detailed placement,97.2 x 72.4,71.8,30627,4894.9,28.7,0.0,18.7,0,-376.5,-11913.6,not routed,place_tile_lane_stages.rst
tile-08,gpll_tile,tile netlist of 25447 cells,detailed placement,95.0 x 70.2,71.8,28936,4636.5,25.2,0.0,19.6,0,-180.3,-25474.3,not routed,place_tile_drain.rst
engine-10,gpll_engine,engine netlist of 56481 cells,synthesis,,,56481,,1.0,,,,,,not placed,place_engine_paths.rst
route-08,gpll_tile,tile netlist of 25687 cells,detailed route (stopped),94.6 x 69.7,,,,-36.5,-102.0,8.6,0,,,23333,route_tile.rst
route-09,gpll_tile,tile netlist of 25687 cells,detailed route (stopped),94.6 x 69.7,,,,-13.5,-128.9,1.3,0,,,9331,route_tile.rst
route-10,gpll_tile,tile netlist of 25687 cells,detailed route (stopped),100.7 x 75.6,,,,-19.2,-146.3,0.8,0,,,3248,route_tile.rst
route-11,gpll_tile,tile netlist of 25687 cells,routed and filled,97.6 x 72.4,70.1,30944,4799.0,-25.2,-774.9,1.3,0,22.1,0.0,0,route_tile.rst
route-12,gpll_tile,tile netlist of 27333 cells,detailed route (stopped),100.7 x 75.6,,,,-25.2,-1569.7,-8.5,0,,,14203,route_tile_fence.rst
route-13,gpll_tile,tile netlist of 27333 cells,detailed route (stopped),103.2 x 78.3,,,,,,,0,,,62,route_tile_fence.rst
route-14,gpll_tile,tile netlist of 27333 cells,detailed route (stopped),105.4 x 80.5,,,,,,,0,,,2622,route_tile_fence.rst
route-16,gpll_tile,tile netlist of 27333 cells,detailed route,103.2 x 78.3,,,,,,,0,,,0,route_tile_fence.rst
route-17,gpll_tile,tile netlist of 27333 cells,routed and filled,103.2 x 78.3,66.4,33452,5204.4,-63.5,-2396.5,-23.4,0,-55.8,-3956.0,0,route_tile_fence.rst
route-19,gpll_tile,tile netlist of 27333 cells,detailed route (stopped),,,,,,,,0,,,2640,route_tile_fence.rst
route-20,gpll_tile,tile netlist of 27333 cells,routed and filled,103.2 x 78.3,68.0,34673,5327.9,,,,0,-24.4,-719.4,0,route_tile_fence.rst
route-21,gpll_tile,tile netlist of 27333 cells,routed and filled,103.2 x 78.3,67.6,34323,5297.0,,,,0,-23.4,-185.9,0,route_tile_fence.rst
route-22,gpll_tile,tile netlist of 27333 cells,routed and filled,103.2 x 78.3,67.4,33882,5280.8,,,,0,-1.1,-2.1,0,route_tile_fence.rst
route-23,gpll_tile,tile netlist of 27333 cells,routed and filled,103.2 x 78.3,67.3,33897,5275.4,,,,0,-1.3,-2.6,0,route_tile_fence.rst
route-24,gpll_tile,tile netlist of 27333 cells,routed and filled,104.1 x 78.8,66.0,33668,5252.5,5.4,0.0,10.1,0,3.3,0.0,0,route_tile_fence.rst
route-25,gpll_tile,tile netlist of 27333 cells,detailed route,104.1 x 78.8,,,,,,,0,,,9458,route_tile_fence.rst
route-26,gpll_tile,tile netlist of 27254 cells,routed and filled,105.0 x 70.7,73.2,33980,5268.0,2.6,0.0,10.0,0,11.2,0.0,0,route_tile_outline.rst
route-27,gpll_tile,tile netlist of 27254 cells,routed and filled,105.0 x 70.7,72.9,33716,5249.3,6.5,0.0,10.0,0,12.6,0.0,0,route_tile_outline.rst
route-28,gpll_tile,tile netlist of 27254 cells,detailed route (stopped),105.0 x 70.7,,,,3.4,0.0,6.6,0,,,3262,route_tile_outline.rst
route-29,gpll_tile,tile netlist of 27254 cells,detailed route (stopped),105.0 x 70.7,,,,-9.2,-309.4,9.8,0,,,38,route_tile_outline.rst
route-30,gpll_tile,tile netlist of 27254 cells,detailed route (stopped),105.0 x 70.7,,,,8.6,0.0,9.4,0,,,4958,route_tile_outline.rst
route-31,gpll_tile,tile netlist of 27254 cells,detailed route (stopped),105.0 x 70.7,,,,-2.5,-2.5,10.0,0,,,9732,route_tile_outline.rst
route-32,gpll_tile,tile netlist of 27254 cells,routed and filled,105.0 x 70.7,73.3,34253,5274.5,-1.3,-1.3,8.1,0,8.2,0.0,0,route_tile_outline.rst
route-33,gpll_tile,tile netlist of 27254 cells,global route (stopped),105.0 x 70.7,,,,,,,,,,not routed,route_tile_outline.rst
route-34,gpll_tile,tile netlist of 27254 cells,global route (stopped),105.0 x 70.7,,,,,,,208,,,not routed,route_tile_outline.rst
route-35,gpll_tile,tile netlist of 27254 cells,routed and filled,105.0 x 70.7,72.5,33533,5219.3,-0.1,-0.1,10.1,0,-0.2,-0.2,0,route_tile_outline.rst
route-36,gpll_tile,tile netlist of 27254 cells,routed and filled,105.0 x 70.7,72.2,33098,5193.7,-0.1,-0.1,10.1,0,10.9,0.0,0,route_tile_outline.rst
route-37,gpll_tile,tile netlist of 27254 cells,routed and filled,105.0 x 70.7,72.5,33533,5219.3,-0.1,-0.1,10.1,0,-0.2,-0.2,0,route_tile_outline.rst
engine-11,gpll_engine,engine netlist of 53545 cells,global route (stopped),447.1 x 222.2,,,,,,,785,,,not routed,route_engine.rst
engine-12,gpll_engine,engine netlist of 53545 cells,global route repair (stopped),450.6 x 230.3,,,,-203.0,-101974.1,-95.3,2,,,not routed,route_engine.rst
engine-13,gpll_engine,engine netlist of 53545 cells,detailed route (stopped),450.6 x 230.3,,,,,,,2,,,384171,route_engine.rst
engine-14,gpll_engine,engine netlist of 53545 cells,detailed route (stopped),450.6 x 257.0,,,,,,,,,,434869,route_engine.rst
engine-15,gpll_engine,engine netlist of 53545 cells,detailed route (stopped),450.6 x 273.8,,,,,,,,,,416055,route_engine.rst
engine-16,gpll_engine,engine netlist of 53545 cells,routed (violations) and filled,450.6 x 230.3,87.4,102658,15528.9,-126.6,,-27.3,0,-84.9,-6535.0,360040,route_engine.rst
engine-17,gpll_engine,engine netlist of 53545 cells,detailed route (stopped),450.6 x 230.3,,97509,,-140.4,,0.2,1,,,323851,route_engine.rst
engine-19,gpll_engine,engine netlist of 53545 cells,detailed route (stopped),450.6 x 230.3,,88566,,-150.0,-46874.4,0.4,,,,269703,route_engine.rst
engine-20,gpll_engine,engine netlist of 53545 cells,detailed route (stopped),450.6 x 248.1,80.8,97054,15269.9,-301.3,-32553.7,-245.1,2,,,52557,route_engine.rst
engine-21,gpll_engine,engine netlist of 53545 cells,global route (stopped),450.6 x 248.1,,,,,,,111210,,,not routed,route_engine.rst
engine-22,gpll_engine,engine netlist of 53545 cells,detailed route (stopped),450.6 x 248.1,,,,,,,,,,3817,route_engine.rst
engine-23,gpll_engine,engine netlist of 53545 cells,detailed route (stopped),450.6 x 248.1,,99694,,-483.5,,-286.7,3,,,4931,route_engine.rst
engine-24,gpll_engine,engine netlist of 53545 cells,routed (violations) and filled,450.6 x 248.1,80.3,92942,14841.8,-95.7,-3063.6,7.6,,-77.2,-873.6,2211,route_engine.rst
engine-25,gpll_engine,engine netlist of 53545 cells,routed (violations) and filled,450.6 x 248.1,80.3,93535,14791.8,-106.8,-6465.1,5.7,,-49.4,-452.8,4922,route_engine.rst
engine-26,gpll_engine,engine netlist of 54082 cells,detailed route,450.6 x 249.2,79.0,83760,13896.8,-42.2,-1637.5,5.0,4,,,6014,route_engine.rst
engine-27,gpll_engine,engine netlist of 54082 cells,routed and repaired (violations),450.6 x 249.2,79.9,92693,14894.1,-25.5,-5444.0,-3.9,1,-27.7,-8096.4,24,route_engine.rst
engine-28,gpll_engine,engine netlist of 54082 cells,routed repair (stopped),450.6 x 249.2,79.2,86025,14123.9,-65.3,-25332.9,1.0,1,,,115,route_engine.rst
engine-29,gpll_engine,engine netlist of 54082 cells,routed and repaired (violations),454.0 x 232.5,79.4,95760,15257.4,-60.8,-8842.6,2.6,2,-67.4,-12830.4,34,route_engine.rst
engine-30,gpll_engine,engine netlist of 54082 cells,routed and repaired (violations),454.0 x 232.5,,93154,,-15.9,-832.5,6.5,2,-51.1,-603.0,63,route_engine.rst
engine-31,gpll_engine,engine netlist of 54082 cells,routed and repaired (violations),454.0 x 232.5,79.2,92500,,-30.4,-3569.4,5.1,2,-50.3,-4431.4,75,route_engine.rst
engine-32,gpll_engine,engine netlist of 54082 cells,routed and repaired (violations; separate checkout: SRAM grid without halo on the long sides),454.0 x 232.5,,,,,,,,-66.7,,41,route_engine.rst
engine-33,gpll_engine,engine netlist of 54379 cells (aadbe73),routed repair (stopped),454.0 x 233.0,80.8,118600,16909.6,-46.3,-8130.7,7.5,2,,,115,route_engine.rst
engine-34,gpll_engine,engine netlist of 54008 cells (6154db2),routed repair (stopped),454.0 x 232.5,80.9,117205,16750.7,-43.1,-9882.5,5.7,2,,,26,route_engine.rst
engine-35,gpll_engine,engine netlist of 54008 cells (6154db2),clock tree (stopped),454.0 x 232.5,78.2,82495,13986.9,-143.2,-61553.1,1.6,,,,not routed,route_engine.rst
engine-36,gpll_engine,engine netlist of 54008 cells (6154db2),routed and repaired (10 nets open),454.0 x 232.5,80.8,116718,16730.4,-54.2,-11981.3,7.5,2,-39.5,-7991.2,10,route_engine.rst
engine-37,gpll_engine,engine netlist of 54008 cells (6154db2),routed and repaired from engine-34's route (5 nets open),454.0 x 232.5,80.9,117205,16750.7,-43.1,-9882.5,5.7,2,-26.7,-2657.6,5,route_engine.rst
engine-38,gpll_engine,engine netlist of 54008 cells (6154db2),routed and repaired from engine-36's route (5 nets open),454.0 x 232.5,,,,-54.2,-11981.3,7.5,2,-39.3,-7967.3,5,route_engine.rst
engine-39,gpll_engine,engine netlist of 54008 cells (6154db2),routed and repaired with the routed clock trim (4 nets open),454.0 x 232.5,80.8,116718,16730.4,-54.2,-11981.3,7.5,2,-50.7,-9977.5,4,route_engine.rst
engine-40,gpll_engine,engine netlist of 54008 cells (6154db2),routed repair (stopped),454.0 x 232.5,80.8,116718,16730.4,-54.2,-11981.3,7.5,2,,,85,route_engine.rst
engine-41,gpll_engine,engine netlist of 54008 cells (6154db2),routed and repaired (violations; the routed stage no longer routes the faulting nets again),454.0 x 232.5,80.8,116718,16730.4,-54.2,-11981.3,7.5,2,-39.5,-7991.1,20,route_engine.rst
engine-42,gpll_engine,engine netlist of 54008 cells (6154db2),routed and repaired (violations; upsizing with the mean held and stages above 1000 registers left alone; not adopted),454.0 x 232.5,78.7,85056,14527.7,-36.4,-7983.1,8.1,2,-46.7,-5089.0,52,route_engine.rst
engine-43,gpll_engine,engine netlist of 54008 cells (6154db2),routed and repaired (violations; separate checkout: port register fences at both edges; not adopted),454.0 x 232.5,,,,-66.3,,,,-82.4,,108,route_engine.rst
engine-44,gpll_engine,engine netlist of 54008 cells (6154db2),clock tree (cut off by a machine stop; separate checkout: fences and the egress branch one level up),454.0 x 232.5,,,,,,,,,,not routed,route_engine.rst
engine-45,gpll_engine,engine netlist of 54008 cells (6154db2),"global route (stopped; separate checkout: the egress branch move without fences, which moved nothing)",454.0 x 232.5,,,,,,,,,,not routed,route_engine.rst
engine-46,gpll_engine,engine netlist of 54008 cells (6154db2),routed and repaired (violations; separate checkout: request fence alone; not adopted),454.0 x 232.5,79.1,87994,14926.7,-8.8,-83.4,-73.7,2,-97.2,-20489.9,72,route_engine.rst
engine-47,gpll_engine,engine netlist of 54008 cells (6154db2),routed and repaired (violations; separate checkout: egress and request groups on trees of their own fed from the trunk),454.0 x 232.5,78.9,89047,14749.5,-8.2,-252.2,5.1,2,-28.3,-416.6,28,route_engine.rst
engine-48,gpll_engine,engine netlist of 54008 cells (6154db2),routed and repaired (violations; separate checkout: engine-47 with the request fence; not adopted),454.0 x 232.5,78.4,87258,14240.9,-66.2,-9786.5,5.0,,-47.6,-1863.7,46,route_engine.rst
engine-49,gpll_engine,engine netlist of 54008 cells (6154db2),detailed route (stopped; separate checkout: engine-47 with a design repair on global routes),454.0 x 232.5,81.0,119920,16930.1,-34.7,-1878.0,6.2,,,,101,route_engine.rst
engine-50,gpll_engine,engine netlist of 54008 cells (6154db2),routed repair (stopped; separate checkout: groups fed from the register root; balance overshot),454.0 x 232.5,78.5,88813,14317.5,-56.5,-11309.4,1.2,,,,199,route_engine.rst
engine-51,gpll_engine,engine netlist of 54008 cells (6154db2),routed and repaired (violations; separate checkout: root feed with the debug group),454.0 x 232.5,79.0,88831,14832.5,-30.8,-727.4,5.2,,-40.7,-287.2,62,route_engine.rst
engine-52,gpll_engine,engine netlist of 54008 cells (6154db2),routed repair (stopped; separate checkout: engine-51 with the balance before the root buffers),454.0 x 232.5,81.2,120238,17100.2,-49.9,-4752.4,0.7,2,,,75,route_engine.rst
engine-53,gpll_engine,engine netlist of 54008 cells (6154db2),routed repair (stopped; separate checkout: trunk feed with the debug group; balance overshot),454.0 x 232.5,79.1,89735,14907.8,-36.9,-7514.0,6.2,,,,not routed,route_engine.rst
engine-54,gpll_engine,engine netlist of 54008 cells (6154db2),"routed and repaired (violations; three groups on trees of their own, balance before the root buffers; adopted in 304496b)",454.0 x 232.5,79.0,89463,14791.7,-8.2,-164.0,4.9,2,-15.7,-553.5,56,route_engine.rst
engine-55,gpll_engine,engine netlist of 54008 cells (6154db2),routed and repaired (violations; separate checkout: engine-54 without the debug group; not adopted),454.0 x 232.5,78.9,88892,14774.9,-13.7,-703.8,5.0,2,-29.1,-479.8,51,route_engine.rst
engine-56,gpll_engine,engine netlist of 54008 cells (6154db2),"routed and repaired (violations; engine-54 with the SLVT step and the SRAM pin patch repacking in the routed stage; adopted in 8613851 and 9fc1bbe)",454.0 x 232.5,79.0,89463,14791.7,-8.2,-164.0,4.9,2,19.7,0.0,19,route_engine.rst
engine-57,gpll_engine,engine netlist of 54008 cells (6154db2),"routed and repaired (engine-56 with the SRAM centre-track rounds in the routed stage; adopted in 9c0334b)",454.0 x 232.5,79.0,89463,14791.7,-8.2,-164.0,4.9,2,19.7,0.0,0,route_engine.rst
engine-58,gpll_engine,engine netlist of 54225 cells (6226558),"routed and repaired (the flow of engine-57 on the mended register block, with the new ECO stage that copies the west clock gate's enable logic beside it and strengthens the buffers of constant outputs; adopted in be2ef32 and ae202d0)",454.0 x 232.5,78.9,88155,14814.5,-60.7,-15610.1,7.5,2,16.2,0.0,0,route_engine.rst
engine-59,gpll_engine,engine netlist of 54225 cells (6226558),"routed and repaired (engine-58 with the ECO stage's delay cells before the egress muxes' pins that the short paths from result_out_ready enter; adopted in 56c0b2f)",454.0 x 232.5,78.9,88155,14814.5,-60.7,-15610.1,7.5,2,16.1,0.0,0,route_engine.rst
