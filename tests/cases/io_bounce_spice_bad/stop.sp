* gate diode of the driver clamp alone, bias swept through zero with the kit's own model
.lib cornerDIO.lib dio_tt
.temp 25

vgate drive 0 pwl(0 3.3 2n 0 3n 0.0138 4n 0.02 5n -0.1 6n 3.3)
rgate drive gate 1k
xdiode 0 gate dantenna l=0.64um w=0.48um

.control
tran 5p 8n
meas tran gate_low min v(gate) from=1n to=7n
.endc
.end
