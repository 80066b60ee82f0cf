* sg13g2_IOPadIn trip point at slow with the protection resistor's substrate left floating
.lib cornerMOShv.lib mos_ss
.lib cornerMOSlv.lib mos_ss
.lib cornerRES.lib res_wcs
.lib cornerDIO.lib dio_ss
.include sg13g2_io.spi
.temp 125

vvdd vdd 0 1.08
viovdd iovdd 0 3.0
vpad pad 0 0
xlane 0 vdd 0 iovdd p2c pad sg13g2_IOPadIn
cp2c p2c 0 10f

.control
dc vpad 0 3.0 0.002
meas dc trip_rise when v(p2c)=0.54 rise=1
.endc
.end
