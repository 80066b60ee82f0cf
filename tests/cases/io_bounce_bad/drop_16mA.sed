s/cell (sg13g2_IOPadOut16mA)/cell (sg13g2_IOPadOut16mA_absent)/
