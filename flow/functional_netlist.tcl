source flow/common.tcl

# Copy of the stitched netlist for the functional equivalence proof: the scan
# enable of the scan flops and the scan legs of the output muxes are tied low,
# as test_mode and scan_en are in functional operation, so that only the
# inserted scan differs.
load_stage 5_scan_stitch
set block [block_of]
set tie_master [[ord::get_db] findMaster sg13g2_tielo]

proc tie_low {name} {
  global block tie_master
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set net [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L_LO] connect $net
  return $net
}

# scan enable of the scan flops
# The clock gates keep their test enable on the pad, as in the RTL. The proof
# treats the pad as a box, so the scan_en constant never reaches its output,
# and a tie on the gates would differ from the reference.
set scan_low [tie_low functional_scan_en]
foreach inst [instances_of_master sg13g2_IOPadIn] {
  if {[pad_port $inst] ne "scan_en"} {
    continue
  }
  set net [[$inst findITerm p2c] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      $iterm disconnect
      $iterm connect $scan_low
    }
  }
}

# scan legs of the output muxes
for {set k 0} {$k < $scan_chains} {incr k} {
  foreach inst [instances_of_master sg13g2_IOPad*] {
    if {[pad_port $inst] ne [format "out_data\[%d\]" $k]} {
      continue
    }
    set net [[$inst findITerm c2p] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set mux [$iterm getInst]
        set leg [$mux findITerm A1]
        $leg disconnect
        $leg connect [tie_low functional_scan_out_$k]
      }
    }
  }
}

# bond pads are metal only, and the proof has no view of them
foreach inst [instances_of_master bondpad_70x70] {
  [[$inst findITerm pad] getNet] setDoNotTouch 0
  odb::dbInst_destroy $inst
}

write_verilog $flow_dir/5_scan_stitch_functional.v
