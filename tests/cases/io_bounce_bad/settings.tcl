set core_side 2304.0
set ring_space 60.0
set io_length 180.0
set bond_pad 70.0
set seal_space 70.0

set pad_west {
  VDD VSS IOVSS IOVDD
  lane0_data[0] lane0_data[1] lane0_data[2] lane0_data[3]
  lane0_data[4] lane0_data[5] lane0_data[6] lane0_data[7] lane0_frame
  VDD VSS
  lane1_data[0] lane1_data[1] lane1_data[2] lane1_data[3]
  lane1_data[4] lane1_data[5] lane1_data[6] lane1_data[7] lane1_frame
  link_clk
}
set pad_north {
  lane2_data[0] lane2_data[1] lane2_data[2] lane2_data[3]
  lane2_data[4] lane2_data[5] lane2_data[6] lane2_data[7] lane2_frame
  IOVDD IOVSS
  lane3_data[0] lane3_data[1] lane3_data[2] lane3_data[3]
  lane3_data[4] lane3_data[5] lane3_data[6] lane3_data[7] lane3_frame
  IOVDD IOVSS VDD VSS
}

# every output of the bus on the one pair at the south end of the east row
set pad_east {
  IOVSS IOVDD
  out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5]
  out_data[6] out_data[7] out_clk out_data[8] out_data[9]
  out_data[10] out_data[11] out_data[12] out_data[13] out_data[14] out_data[15]
  out_valid VDD VSS pmon_out
}
set pad_south {
  IOVDD IOVSS VDD VSS
  rst_n test_mode scan_en
  IOVDD IOVSS
  core_clk
  IOVSS IOVDD
  spi_sclk spi_cs_n spi_mosi spi_miso
  IOVSS IOVDD IOVSS IOVDD
  VDD VSS IOVDD IOVSS
}
