* capacitance of the kit's decap cells at 1.2 V, typical models
.lib cornerMOSlv.lib mos_tt
.include @STDCELL_SPICE@
X8 supply8 0 sg13g2_decap_8
X4 supply4 0 sg13g2_decap_4
V8 supply8 0 dc 1.2 ac 1
V4 supply4 0 dc 1.2 ac 1
.control
ac lin 1 1e6 1e6
let decap_8_ff = 1e15 * abs(imag(i(V8))) / (2 * pi * 1e6)
let decap_4_ff = 1e15 * abs(imag(i(V4))) / (2 * pi * 1e6)
print decap_8_ff decap_4_ff
.endc
.end
