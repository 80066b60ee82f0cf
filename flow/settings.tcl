# floorplan
set design_top ascolite
set target_utilization 0.53

# Each die edge adds 60 um of core ring and pad connection, 180 um of I/O cell,
# 70 um of bond pad and 70 um to the seal ring.
set ring_space 60.0
set io_length 180.0
set bond_pad 70.0
set seal_space 70.0

# Square core for 53% starting utilization: synthesis of the gated RTL gives
# 980,941 um2 of cells counted with their scan flops, and the macros and the
# monitor take 1,720,885 um2, so the side is 2,258 um (layout run routing_10).
# The floorplan stage derives the side again from its netlist and stops when
# this outline leaves the band of 53 +- 0.5%.
set core_side 2258.4
set utilization_band 0.005

# The narrowest I/O filler (1 um) is the least gap between two pads, so a row
# of n pads needs n times 80 um plus n + 1 such gaps between its corners.
set pad_width 80.0
set io_filler_min 1.0

set macro_halo 40.0
set cell_channel 170.0
set plain_channel 80.0
set pmon_size 250.0
set capture_region_size 80.0

# macros by master
set lane_sram RM_IHPSG13_2P_512x32_c2_bm_bist
set bank_sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set pmon_master process_monitor

# pad ring, listed from the south end of the west and east sides and from the
# west end of the north and south sides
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
set pad_east {
  out_data[0] out_data[1] IOVSS IOVDD out_data[2] out_data[3]
  out_data[4] out_data[5] IOVSS IOVDD out_data[6] out_data[7] out_data[8]
  out_clk out_data[9] IOVSS IOVDD out_data[10] out_data[11] out_data[12]
  out_data[13] out_data[14] IOVSS IOVDD out_data[15] out_valid VDD VSS pmon_out
}
set pad_south {
  VDD VSS
  rst_n test_mode scan_en
  IOVDD IOVSS
  core_clk
  IOVSS IOVDD
  spi_sclk spi_cs_n spi_mosi spi_miso
  VDD VSS IOVDD IOVSS
}
array set supply_pad_master {
  VDD sg13g2_IOPadVdd
  VSS sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
}
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# routing
set signal_layers Metal1-Metal5
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# power grid
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 10.0
set rail_width 0.44
set grid_strap_width 4.0
set grid_pitch 120.0
set dense_pitch 60.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# scan
set scan_chains 8
set scan_balance 0.05
set lockup_latch sg13g2_dllrq_1

# scan-enable tree, fanout and buffer per level from the leaves up
set scan_enable_levels {8 sg13g2_buf_4 8 sg13g2_buf_8 8 sg13g2_buf_16 8 sg13g2_buf_16 8 sg13g2_buf_16}
set synchronizer_first_stage {sync[^./]*[./]stage1}
array set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# placement
set place_growth 1.10
set place_headroom 0.08

# spare cells
set spare_tile 240.0
set spare_groups 48
set spare_mix {
  sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_inv_4
  sg13g2_and2_2 sg13g2_or2_2 sg13g2_xor2_1 sg13g2_a21oi_2 sg13g2_o21ai_1
  sg13g2_mux2_2 sg13g2_buf_4 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8
set dont_use_cells {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1}

# placed timing
set analog_ports {pmon_out}
set timing_modes {func mbist}
set timing_paths 20
set target_slack -0.5

# clock tree
# No buf_2 in the tree: its slow stages below a clock gate left the deepest
# gated branch 0.05 ns behind the rest after routing (0.311 ns of core skew
# against 0.268 ns without it).
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set gate_copy_threshold 4
set clock_max_slew 0.15
set capture_buffer sg13g2_buf_2
set capture_cluster_size 6
set capture_isolation_buffer sg13g2_buf_2
set test_clock_buffer_master sg13g2_buf_4
set test_tap_radius 400.0
set test_tap_delay 0.15
set capture_max_insertion 0.6
set mux_clearance 5.0
set timing_corners {slow fast}
set sram_leaf_buffer sg13g2_buf_8
set sram_clock_advance_buffer sg13g2_buf_16
set sram_clock_trunk_buffer sg13g2_buf_4
set sram_clock_advance_levels 6
set sram_clock_advance 0.45
set sram_clock_extra_levels 4
set sram_leaf_weak_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}

# Output bus. The launch registers stand at their pads, and a chain of delay
# cells in front of every bus pad brings all bits to their pads together at
# the slow corner, at the place that centres them between the receiver's
# setup and hold edges. That place is derived from the layout in each run:
# the window is read in every scene named below at the receiver's VIL and VIH
# (3.3 V LVCMOS), with the pads' crossings of those levels and the push-out
# of a whole supply pair switching, both from the pad decks. The two cells
# share a footprint, which lets the routed ECO trim a chain in steps of
# 0.08 ns by swapping them (delays at slow from the Liberty, 0.1 ns input
# edge, 23 fF). The chains are set from the placement at the clock tree
# stage, and again from the extracted wires in the ECO, until every bit lies
# within the tolerance of the target.
set bus_pad_ports [concat [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {format "out_data\[%d\]" $bit}] out_valid]
set bus_launch_clearance 10.0
set bus_chain_cells {sg13g2_dlygate4sd2_1 0.407 sg13g2_dlygate4sd1_1 0.327}
set bus_window_scenes {slow fast}
set bus_receiver_vil 0.8
set bus_receiver_vih 2.0
set bus_crossings views/out_pad_crossings.tsv
set bus_pushout views/out_pad_pushout.tsv
set bus_match_tolerance 0.04
set bus_trim_rounds 4

# 0.1 ns of hold wanted at the fast corner in sign-off with the fill's bound
# included. The flow extracts at nominal capacitance for the fast corner too,
# so it reads hold into the lane SRAMs up to 0.03 ns better than sign-off
# (0.111 against 0.083 ns before the grid ECO of routing_6).
set hold_margin 0.15
set stage_hold_margins {clock_tree 0.135 global_route 0.15}

# The flow's extraction reads slow setup up to 0.2 ns better than sign-off
# (timer correlation on routing_5), and the fill's bound takes some more.
set setup_margin 0.3

# A size-1 cell on a long net gives an edge of 1 to 1.6 ns at slow, and
# sign-off's extraction gives such nets about 10% more capacitance than the
# flow's, which the slow edge multiplies: on routing_10 the worst path read
# 0.41 ns better in the flow than in sign-off, all of it on four such nets.
# Repair on the global routes keeps the edges of such nets within 40% of the
# Liberty's 2.51 ns (1.0 ns). Earlier stages keep the Liberty's limit: on the
# placement's estimate the margin added 1,000 buffers and 0.25 mW.
set repair_slew_margin 60
# The margin is kept on the nets of paths within this window of the worst
# setup slack on the global routes, and the other nets keep the Liberty's
# limit. Applied to every net (routing_11), it resized 222 cells and added
# 330 buffers, most on paths with slack to spare, for 0.10 mW.
set repair_slew_window 1.0
# Power recovery on the global routes, before the slew margin and the hold
# cells: the share of paths (0: none) and the setup slack in the flow down to
# which it may slow a path. Run after the hold cells instead, it resized as
# many cells but saved no power at the loads' activity (trial tp_4), and it
# took back every change at 0.8 ns and above (trial tp_3).
set recover_power_percent 100
set recover_power_setup_margin 1.0

# global routing, capacity kept back per layer to spare Metal2 and Metal3 for pin access
set layer_adjustments {Metal1 0.9 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set all_modes {func mbist shift capture}

# decap before detailed routing
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_units {^(u_counter_bank[0-3]|u_window|u_pair_gen)[./]}
set decap_clock_buffers {sg13g2_buf_8 sg13g2_buf_16}
set decap_reach 5.0

# finish
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# eco
set constant_inputs {test_mode}
set constant_tree_sizes {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4}
