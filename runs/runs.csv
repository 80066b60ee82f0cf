run,stage,cells,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
first_synthesis,synthesis,65531,-0.57 (synthesis estimate),,,,,1249107 (cells with scan flops),first_synthesis.rst
placement_1,detailed placement,65442,-0.049,-0.049,-0.654,0.0996,not routed,not recorded,placement_1.rst
placement_2,detailed placement,66773,0.000 (worst +0.190),0.000,-0.663,0.0993,not routed,1330977,placement_2.rst
window_depth,synthesis,56803,,,,,,,window_depth.rst
clock_tree_1,clock tree (placement estimate),not recorded,0.000 (worst +0.241),0.000,+0.100,not routed,not routed,not recorded,clock_tree_1.rst
routing_1,detailed route (all modes),not recorded,0.000 (worst +0.650),0.000,-0.322 in the test modes then +0.059,0 (2356 tracks over the adjusted capacity),0 router markers,1309182 (cells),routing_1.rst
routing_2,GDS and full sign-off,68303,0.000 (worst +0.514),0.000,+0.066,0 (22 tracks over the adjusted capacity),0 router markers and 8 density rules in DRC,1191422 (cells),routing_2.rst
routing_3,GDS and final sign-off,68120,0.000 (worst +0.409),0.000,+0.031,0 (18 tracks over the adjusted capacity),0 router markers,1197377 (cells),routing_3.rst
routing_4,ECO and partial sign-off,67977,0.000 (worst +0.432),0.000,+0.063,0 (30 tracks over the adjusted capacity),0 router markers,1189582 (cells),routing_4.rst
routing_5,grid ECO and GDS (40-bit compares and bond pads),57424 (synthesis),0.000 (worst +0.795),0.000,+0.139 after hold ECO (+0.064 before),0 (134 tracks over the adjusted capacity),0 router markers,1203638 (cells),routing_5.rst
routing_6,GDS and full sign-off (new floorplan; hold margin 0.11 ns),57415 (synthesis),0.000 (worst +0.767 in sign-off),0.000,+0.082 in sign-off,0 (7 tracks over the adjusted capacity),0 router markers,1235233 (cells),signoff_full_7.rst
routing_7,GDS and full sign-off (hold margin 0.15 ns),57415 (synthesis),0.000 (worst +0.800 in sign-off),0.000,+0.117 in sign-off,0 (5 tracks over the adjusted capacity),0 router markers,1244141 (cells),routing_7.rst
routing_8,GDS and full sign-off (16 mA bus pads with four supply pairs; SRAM clocks ahead; scan chains regrouped by clock leaf; stage hold margins 0.135 and 0.15 ns),57773 (synthesis),0.000 (worst +0.948 in sign-off),0.000,+0.125 in sign-off,0 (1 track over the adjusted capacity),0 router markers,1233533 (cells),routing_8.rst
routing_9,GDS and full sign-off (165 clock gates; gates at their flops; no buf_2 in the tree; bus launch registers at the pads with delay chains; out_clk on the 30 mA cell),43367 (synthesis),0.000 (worst +0.947 in sign-off),0.000,+0.129 in sign-off,0 (1 track over the adjusted capacity),0 router markers,1148586 (cells),routing_9.rst
routing_10,GDS and full sign-off (core for 53% from the gated netlist; one gate per shared enable; gates that copy into each other placed together; SRAM clock trunks moved up to 0.45 ns ahead; scan chains by gate; bus chains set again in the routed ECO),43410 (synthesis),0.000 (worst +0.521 in sign-off),0.000,+0.133 in sign-off,0 (4 edges 5 tracks over the adjusted capacity),0 router markers,1139503 (cells),routing_10.rst
routing_11,GDS and full sign-off (bus centred in the receiver window by the clock tree and ECO stages; repair at global route keeps edges within 1.0 ns),43410 (synthesis),0.000 (worst +0.823 in sign-off),0.000,+0.122 in sign-off,0 (4 edges 4 tracks over the adjusted capacity),0 router markers,1139020 (cells),routing_11.rst
routing_12,GDS and full sign-off (repair at global route: Liberty limits on every net; power recovered down to 1.0 ns of setup slack in the flow; slew margin on the nets of paths within 1.0 ns of the worst),43410 (synthesis),0.000 (worst +0.615 in sign-off),0.000,+0.133 in sign-off,0 (2 edges 2 tracks over the adjusted capacity),0 router markers,1133735 (cells),routing_12.rst
routing_13,GDS and full sign-off (release 1.6: the five RTL mends of the lane watchdog, the lane read rate and the delayed offset; flow and floorplan of routing_12; power recovery at global route taken back),43671 (synthesis),0.000 (worst +0.745 in sign-off),0.000,+0.136 in sign-off,0 (1 edge 1 track over the adjusted capacity),0 router markers,1149154 (cells),routing_13.rst
