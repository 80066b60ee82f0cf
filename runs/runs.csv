run,stage,cells,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
first_synthesis,synthesis,65531,-0.57 (synthesis estimate),,,,,1249107 (cells with scan flops),first_synthesis.rst
placement_1,detailed placement,65442,-0.049,-0.049,-0.654,0.0996,not routed,not recorded,placement_1.rst
placement_2,detailed placement,66773,0.000 (worst +0.190),0.000,-0.663,0.0993,not routed,1330977,placement_2.rst
window_depth,synthesis,56803,,,,,,,window_depth.rst
