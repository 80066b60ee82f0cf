source flow/common.tcl
source flow/route_report.tcl
source tools/hold_repair.tcl
source flow/bus_trim.tcl
source flow/bus_window.tcl

load_stage 9_detail_route $timing_corners
set ::clock_tree_built 1
read_all_modes $all_modes $timing_corners
set_dont_use $dont_use_cells
protect_pads
set_routing_layers -signal $signal_layers
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_summary eco_before ""

proc failing_scenes {} {
  global setup_margin
  set failing {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    if {[worst_slack -max -scene $name] < $setup_margin || [worst_slack -min -scene $name] < 0} {
      lappend failing $name
    }
  }
  return $failing
}

# Inputs that every mode holds constant are timed in none, so their buffer
# trees were sized for fanout alone, and their far pins can see a slow edge.
# The weak buffers and inverters of those trees are sized up.
proc weak_constant_tree_cells {} {
  global constant_inputs constant_tree_sizes
  set weak {}
  foreach port $constant_inputs {
    set nets [list [[[pad_for_port $port] findITerm p2c] getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
          continue
        }
        if {[dict exists $constant_tree_sizes $master]} {
          lappend weak $cell
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $weak
}

# Hold into the SRAMs keeps the placement's margin, because the lane SRAMs'
# fast views ask 0.31 to 0.38 ns of hold, and the requirement grows as the
# clock edge slows.
proc short_hold_scenes {} {
  global hold_margin
  set short {}
  foreach scene [sta::scenes] {
    if {[worst_slack -min -scene [$scene name]] < $hold_margin} {
      lappend short [$scene name]
    }
  }
  return $short
}

# Bus chains first, in rounds, each on the extracted wires of the one before,
# since the new cells' own wires move their bits by up to 0.1 ns. Each round
# centres the bus in the receiver's window read on those wires.
set bus_edited 0
for {set round 1} {$round <= $bus_trim_rounds} {incr round} {
  lassign [bus_spread [bus_arrivals]] earliest middle latest
  puts [format "eco: bus at its pads from %.3f to %.3f ns at slow, median %.3f ns" $earliest $latest $middle]
  set shift [bus_centre "eco round $round"]
  if {abs($shift) <= $bus_match_tolerance} {
    set shift 0.0
  }
  set plan [bus_trim_plan $shift]
  if {[llength $plan] == 0} {
    break
  }
  global_route -start_incremental
  apply_bus_trim $plan $round
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/bus_trim_drc.rpt -verbose 1
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set bus_edited 1
}
if {$round > $bus_trim_rounds} {
  lassign [bus_spread [bus_arrivals]] earliest middle latest
  puts [format "eco: bus at its pads from %.3f to %.3f ns at slow after %d rounds" $earliest $latest $bus_trim_rounds]
}

set failing [failing_scenes]
set short_hold [short_hold_scenes]
set weak_cells [weak_constant_tree_cells]
if {!$bus_edited && [llength $failing] == 0 && [llength $short_hold] == 0 && [llength $weak_cells] == 0} {
  # Extraction has dropped the router's patches from this session, so the
  # routed database goes on unchanged.
  puts "eco: every mode meets setup and hold at both corners, no edit"
  foreach extension {odb def} {
    file copy -force $flow_dir/9_detail_route.$extension $flow_dir/10_eco.$extension
    file mtime $flow_dir/10_eco.$extension [clock seconds]
  }
  file copy -force $report_dir/detail_route_check.rpt $report_dir/eco_check.rpt
} else {
  # Timing is mended on the routed wires where an end still fails, and only
  # the nets that the repair touches are routed again.
  global_route -start_incremental
  if {[llength $failing] > 0} {
    puts "eco: setup below $setup_margin ns or hold failing in [join $failing {, }]"
    repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
  }
  if {[llength $failing] > 0 || [llength $short_hold] > 0} {
    puts "eco: hold below $hold_margin ns in [join $short_hold {, }]"
    repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
  }

  foreach cell $weak_cells {
    set stronger [dict get $constant_tree_sizes [[$cell getMaster] getName]]
    puts "eco: [$cell getName] sized up to $stronger"
    $cell swapMaster [[ord::get_db] findMaster $stronger]
  }

  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  detailed_route -check_only -output_drc $report_dir/eco_check.rpt
  check_antennas -report_file $report_dir/eco_antennas.rpt
  global_connect
  require_legal_macros
  require_connected_supplies
  save_stage 10_eco
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  lassign [bus_spread [bus_arrivals]] earliest middle latest
  puts [format "eco: bus at its pads from %.3f to %.3f ns at slow when routed, median %.3f ns" $earliest $latest $middle]
  bus_centre "eco routed"
}
set violations [drc_count $report_dir/eco_check.rpt]

set clock_report_file $report_dir/clock_routed.txt
source flow/clock_report.tcl
stage_summary eco "drc=$violations"
