source flow/common.tcl
source flow/hold_report.tcl

# The tree is built in the capture mode, where core_clk reaches every register
# through the test inputs of the link and SPI clock muxes. The tree builder
# then balances the trees behind the muxes against the core tree, and the
# functional link and SPI clocks use the same trees from their own pads.
load_stage 6_detail_place $timing_corners
read_mode_constraints capture
set_dont_use $dont_use_cells
protect_pads
set block [block_of]
set db [ord::get_db]
set core [$block getCoreArea]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the clock mux that a functional clock pad feeds
proc clock_mux_of {port} {
  set net [[[pad_for_port $port] findITerm p2c] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "A0" && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  stage_fail "the $port pad feeds no clock mux"
}

set clock_muxes {}

# Each test clock mux is placed at the core edge beside its pad, so that the
# functional clock reaches it over a short wire and the tree starts there.
# The link mux joins the capture cluster region, where its branch is.
set capture_group [$block findGroup capture_cluster]
foreach port {link_clk spi_sclk} {
  set mux [clock_mux_of $port]
  set inset $mux_clearance
  if {$port eq "link_clk"} {
    $capture_group addInst $mux
  }
  lassign [box_centre [[pad_for_port $port] getBBox]] x y
  set x [expr {max([$core xMin] + [dbu $inset], min($x, [$core xMax] - [dbu $inset]))}]
  set y [expr {max([$core yMin] + [dbu $mux_clearance], min($y, [$core yMax] - [dbu $mux_clearance]))}]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
  lappend clock_muxes $mux
  puts "clock tree: [$mux getName] placed beside the $port pad"
}
detailed_placement
foreach mux $clock_muxes {
  $mux setPlacementStatus FIRM
}

set link_mux [clock_mux_of link_clk]
set spi_mux [clock_mux_of spi_sclk]

# Each clock gate moves to the middle of the flops that it clocks, so that
# the branch behind it starts where its loads are. The placer put the gates
# by their enable logic, on average 170 um from their flops. Gates whose
# flops copy straight into each other's, as pipeline stages do, move together
# to the middle of all their flops, so that the tree gives them one driver:
# apart, their clocks parted about five levels above the gates, and the
# derates on those levels cost such copies hold cells (run record Layout run
# routing_10).
proc gate_flops {gate} {
  set flops {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend flops [$iterm getInst]
    }
  }
  if {[llength $flops] == 0} {
    stage_fail "clock gate [$gate getName] clocks nothing"
  }
  return $flops
}

set gates [instances_of_master sg13g2_slgcp_*]
set gate_of [dict create]
foreach gate $gates {
  foreach flop [gate_flops $gate] {
    dict set gate_of [$flop getName] [$gate getName]
  }
}

# direct copies between the flops of two gates
set copies [dict create]
foreach gate $gates {
  foreach flop [gate_flops $gate] {
    foreach output [$flop getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "D" || ![dict exists $gate_of [$load getName]]} {
          continue
        }
        set other [dict get $gate_of [$load getName]]
        if {$other ne [$gate getName]} {
          dict incr copies [lsort [list [$gate getName] $other]]
        }
      }
    }
  }
}

# clusters of at most one sink cluster's size, strongest pairs first
set cluster_of [dict create]
foreach gate $gates {
  dict set cluster_of [$gate getName] [list [$gate getName]]
}
set pairs {}
dict for {pair count} $copies {
  lappend pairs [list $pair $count]
}
set joined 0
foreach entry [lsort -integer -decreasing -index 1 $pairs] {
  lassign $entry pair count
  lassign $pair first second
  if {$count < $gate_copy_threshold} {
    break
  }
  set one [dict get $cluster_of $first]
  set two [dict get $cluster_of $second]
  if {$one eq $two || [llength $one] + [llength $two] > $clock_cluster_size} {
    continue
  }
  set merged [concat $one $two]
  foreach name $merged {
    dict set cluster_of $name $merged
  }
  incr joined
}

set placed [dict create]
set db_block [block_of]
foreach gate $gates {
  set cluster [dict get $cluster_of [$gate getName]]
  if {[dict exists $placed $cluster]} {
    lassign [dict get $placed $cluster] x y
  } else {
    set xs {}
    set ys {}
    foreach name $cluster {
      foreach flop [gate_flops [$db_block findInst $name]] {
        lassign [box_centre [$flop getBBox]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    set middle [expr {[llength $xs] / 2}]
    set x [lindex [lsort -integer $xs] $middle]
    set y [lindex [lsort -integer $ys] $middle]
    dict set placed $cluster [list $x $y]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
puts "clock tree: [llength $gates] clock gates, $joined joined to a neighbour they copy into, [dict size $placed] places"
detailed_placement

# Bus launch registers beside their pads. Placed by their logic, the 17
# registers stood 0.5 to 2.2 mm from their pads, and their wires' buffers
# spread the bits by 0.8 ns at the slow corner, which left the bus no margin
# at a receiver's VIL and VIH. Each register and its scan-out mux are moved
# to the core edge facing the pad, so that the bits leave alike.
proc bus_launch_cells {port} {
  set cells {}
  set net [[[pad_for_port $port] findITerm c2p] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      stage_fail "no register drives the $port pad"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    lappend cells $cell
    if {[[$cell getMaster] isSequential]} {
      return $cells
    }
    set input [expr {[string match sg13g2_mux2_* $master] ? "A0" : "A"}]
    set iterm [$cell findITerm $input]
    if {$iterm eq "NULL"} {
      stage_fail "the $port pad is driven through [$cell getName] ($master)"
    }
    set net [$iterm getNet]
  }
  stage_fail "no register within 16 cells of the $port pad"
}

foreach port $bus_pad_ports {
  lassign [box_centre [[pad_for_port $port] getBBox]] x y
  set x [expr {max([$core xMin] + [dbu $bus_launch_clearance], min($x, [$core xMax] - [dbu $bus_launch_clearance]))}]
  set y [expr {max([$core yMin] + [dbu $bus_launch_clearance], min($y, [$core yMax] - [dbu $bus_launch_clearance]))}]
  foreach cell [bus_launch_cells $port] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}
detailed_placement

# The out_clk pad stays on the core clock, where the tree takes it as one more
# sink and balances it with the output registers, so data and forwarded clock
# leave through the same leaf level.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -buf_list $clock_buffers \
  -root_buf $clock_root_buffer -max_slew $clock_max_slew -no_gate_clones

# Capture cluster branch. The 36 lane capture flops leave the balanced link
# tree and hang on their own buffers right behind the mux, so that their
# insertion stays short against the pin budget of the lanes.
set link_root [[$link_mux findITerm X] getNet]
set capture_flops {}
foreach inst [$capture_group getInsts] {
  if {[[$inst getMaster] isSequential]} {
    lappend capture_flops $inst
  }
}
if {[llength $capture_flops] != 36} {
  stage_fail "[llength $capture_flops] flops in the capture cluster, 36 expected"
}

proc compare_height {a b} {
  return [expr {[lindex [box_centre [$a getBBox]] 1] - [lindex [box_centre [$b getBBox]] 1]}]
}

set emptied {}
foreach flop $capture_flops {
  set clock_pin [$flop findITerm CLK]
  lappend emptied [$clock_pin getNet]
  $clock_pin disconnect
}

# the rest of the link tree goes behind a small buffer, which leaves the mux a light load
set isolation [odb::dbInst_create $block [$db findMaster $capture_isolation_buffer] link_tree_isolation]
lassign [box_centre [$link_mux getBBox]] x y
$isolation setLocation $x $y
$isolation setPlacementStatus PLACED
set tree_net [odb::dbNet_create $block link_tree_clk]
$tree_net setSigType CLOCK
foreach iterm [$link_root getITerms] {
  if {[$iterm isInputSignal]} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect $tree_net
  }
}
[$isolation findITerm A] connect $link_root
[$isolation findITerm X] connect $tree_net

set buffer_master [$db findMaster $capture_buffer]
set capture_flops [lsort -command compare_height $capture_flops]
set branch 0
for {set first 0} {$first < [llength $capture_flops]} {incr first $capture_cluster_size} {
  set cluster [lrange $capture_flops $first [expr {$first + $capture_cluster_size - 1}]]
  set sum_x 0
  set sum_y 0
  foreach flop $cluster {
    lassign [box_centre [$flop getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $buffer_master "link_capture_buffer_$branch"]
  $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
  $buffer setPlacementStatus PLACED
  $capture_group addInst $buffer
  [$buffer findITerm A] connect $link_root
  set branch_net [odb::dbNet_create $block "link_capture_clk_$branch"]
  $branch_net setSigType CLOCK
  [$buffer findITerm X] connect $branch_net
  foreach flop $cluster {
    [$flop findITerm CLK] connect $branch_net
  }
  incr branch
}

# SRAM clocks ahead of the registers. The SRAMs' fast views ask 0.3 to
# 0.38 ns of hold at their address, data and BIST pins, which the tree's
# balanced leaves would leave to hold cells. Each SRAM's clock pins are taken
# off their leaf and fed by a buffer of their own from the tree net a few
# buffer levels up, so the SRAM is clocked earlier than the registers that
# drive it. Reads then start earlier too, and the inputs' setup has ns to spare.

set sram_clock_groups {}
foreach inst [concat [instances_of_master $lane_sram] [instances_of_master $bank_sram]] {
  foreach iterm [$inst getITerms] {
    if {![string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend sram_clock_groups [list $inst [$iterm getNet]] $iterm
  }
}
set advance_master [$db findMaster $sram_clock_advance_buffer]
set trunk_master [$db findMaster $sram_clock_trunk_buffer]
estimate_parasitics -placement
set leaf_arrivals {}
dict for {group pins} $sram_clock_groups {
  lassign $group inst leaf_net
  set driver [net_driver $leaf_net]
  if {$driver eq ""} {
    stage_fail "clock pins of [$inst getName] have no driver"
  }
  set arrival [clock_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" fast]
  if {[llength $arrival] != 2} {
    stage_fail "no clock arrival at the leaf of [$inst getName]"
  }
  lappend leaf_arrivals [lindex $arrival 1]
}
set advance_pins {}
set advance_index 0
dict for {group pins} $sram_clock_groups {
  lassign $group inst leaf_net
  set net $leaf_net
  set levels 0
  while {$levels < $sram_clock_advance_levels} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    # the link tree's isolation buffer keeps the load off the clock mux
    if {[[$driver getInst] getName] eq "link_tree_isolation"} {
      break
    }
    set tap [$driver getInst]
    set net [[$tap findITerm A] getNet]
    incr levels
  }
  if {$levels == 0} {
    stage_fail "clock pins of [$inst getName] have no buffer ahead of them"
  }
  # a tapped net keeps within the cells' fanout limit, else the tap goes a level up
  while {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] >= $clock_cluster_size} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
        || [[$driver getInst] getName] eq "link_tree_isolation"} {
      stage_fail "no tree net with a free load ahead of [$inst getName]"
    }
    set tap [$driver getInst]
    set net [[$tap findITerm A] getNet]
    incr levels
  }
  # The first buffer stands beside the tree buffer that it parallels, so that
  # the tapped net gains a pin and no wire. The second stands at the SRAM and
  # keeps the edge at its clock pins sharp, because the SRAMs' hold
  # requirement grows with the clock slew.
  set trunk [odb::dbInst_create $block $trunk_master "sram_clock_trunk_$advance_index"]
  set trunk_net [odb::dbNet_create $block "sram_clock_trunk_net_$advance_index"]
  $trunk_net setSigType CLOCK
  lassign [box_centre [$tap getBBox]] x y
  $trunk setLocation $x $y
  $trunk setPlacementStatus PLACED
  [$trunk findITerm A] connect $net
  [$trunk findITerm X] connect $trunk_net

  set buffer [odb::dbInst_create $block $advance_master "sram_clock_buffer_$advance_index"]
  set branch_net [odb::dbNet_create $block "sram_clock_$advance_index"]
  $branch_net setSigType CLOCK
  lassign [box_centre [[lindex $pins 0] getBBox]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm X] connect $branch_net
  foreach pin $pins {
    $pin disconnect
    $pin connect $branch_net
  }
  lappend emptied $leaf_net
  lappend advance_pins [lindex $pins 0]
  puts "clock tree: [$inst getName] clock pins moved $levels buffer levels up, to [$net getName]"
  incr advance_index
}

# tree buffers left without loads go, up to the first that still drives something
foreach net [lsort -unique $emptied] {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    set cell [$driver getInst]
    if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      break
    }
    set upstream [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $upstream
  }
}
global_connect

# SRAM clock pins get strong leaf buffers. A sharp clock edge lowers the
# SRAMs' hold requirement, which grows by 0.1 ns from a 0.02 ns to a 0.15 ns
# clock slew in the lane SRAMs' fast view.
foreach inst [concat [instances_of_master $lane_sram] [instances_of_master $bank_sram]] {
  foreach iterm [$inst getITerms] {
    if {![string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set cell [$driver getInst]
      if {[$driver isOutputSignal] && [[$cell getMaster] getName] in $sram_leaf_weak_buffers} {
        $cell swapMaster [$db findMaster $sram_leaf_buffer]
      }
    }
  }
}

# An SRAM whose clock comes less than the set advance ahead of its old leaf
# at the fast corner takes its trunk a level further up, where the tree has
# a level with a free load. A fixed count of levels left the bank SRAMs only
# 0.15 to 0.3 ns ahead where the tree runs long from the pad (layout run
# routing_10).
for {set round 0} {$round < $sram_clock_extra_levels} {incr round} {
  estimate_parasitics -placement
  set moved 0
  for {set k 0} {$k < $advance_index} {incr k} {
    set pin [lindex $advance_pins $k]
    set arrival [lindex [clock_arrival "[[$pin getInst] getName]/[[$pin getMTerm] getName]" fast] 1]
    if {$arrival eq "" || $arrival <= [lindex $leaf_arrivals $k] - $sram_clock_advance} {
      continue
    }
    set trunk [$block findInst sram_clock_trunk_$k]
    set input [$trunk findITerm A]
    set driver [net_driver [$input getNet]]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
        || [[$driver getInst] getName] eq "link_tree_isolation"} {
      continue
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    set loads [llength [lmap iterm [$upper getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    set above [net_driver $upper]
    if {$loads >= $clock_cluster_size || $above eq ""} {
      continue
    }
    $input disconnect
    $input connect $upper
    lassign [box_centre [[$above getInst] getBBox]] x y
    $trunk setLocation $x $y
    incr moved
  }
  if {$moved == 0} {
    break
  }
  puts "clock tree: $moved SRAM clock trunks moved a level up"
}
estimate_parasitics -placement
for {set k 0} {$k < $advance_index} {incr k} {
  set pin [lindex $advance_pins $k]
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  puts [format "clock tree: %s at %.3f ns at fast, its old leaf at %.3f ns" $name \
    [lindex [clock_arrival $name fast] 1] [lindex $leaf_arrivals $k]]
}

detailed_placement

source flow/scan_reorder.tcl

# Timing with the built tree, in every mode at both corners. Port budgets are
# pin budgets at the pads, so the constraints are read again with every clock
# propagated from its port.
set ::clock_tree_built 1
read_all_modes $all_modes $timing_corners
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin

# Bus delay chains at the pads. The flow's sessions hold both corners, in
# which out_clk's latency mixes them, and its hold repair had padded some bus
# bits with five delay cells and others with two. The chains take the place
# of that padding, and repair leaves them alone. Each bit first gets the
# delay that brings it to its pad with the latest bit at the slow corner
# behind two of the shorter cells, which leaves the ECO room both ways. The
# rounds below then move every chain by the delay that centres the bus in
# the receiver's window.
source flow/bus_trim.tcl
source flow/bus_window.tcl

set latest 0.0
foreach port $bus_pad_ports {
  dict set bus_arrival $port [bus_pad_arrival $port]
  set latest [expr {max($latest, [dict get $bus_arrival $port])}]
}
lassign $bus_chain_cells long long_ns short short_ns
foreach port $bus_pad_ports {
  set pad [pad_for_port $port]
  set pad_input [$pad findITerm c2p]
  set previous [$pad_input getNet]
  set wanted [expr {2 * $short_ns + $latest - [dict get $bus_arrival $port]}]
  set count [expr {max(2, round($wanted / (($long_ns + $short_ns) / 2)))}]
  set masters {}
  set error 1e9
  foreach choice [bus_chain_choices $count] {
    if {abs([bus_chain_delay $choice] - $wanted) < $error} {
      set masters $choice
      set error [expr {abs([bus_chain_delay $choice] - $wanted)}]
    }
  }
  set masters [lmap master $masters {$db findMaster $master}]
  lassign [box_centre [$pad getBBox]] x y
  set x [expr {max([$core xMin] + [dbu $mux_clearance], min($x, [$core xMax] - [dbu $mux_clearance]))}]
  set y [expr {max([$core yMin] + [dbu $mux_clearance], min($y, [$core yMax] - [dbu $mux_clearance]))}]
  set name [string map {[ _ ] {}} $port]
  $pad setDoNotTouch 0
  $pad_input disconnect
  set k 0
  foreach master $masters {
    set cell [odb::dbInst_create $block $master "bus_delay_${name}_$k"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $previous
    set previous [odb::dbNet_create $block "bus_delay_${name}_net_$k"]
    [$cell findITerm X] connect $previous
    incr k
  }
  $pad_input connect $previous
  $pad setDoNotTouch 1
  puts [format "clock tree: %s reaches its pad at %.3f ns at slow, %d delay cells" $port [dict get $bus_arrival $port] [llength $masters]]
}
global_connect
detailed_placement
foreach cell [get_cells bus_delay_*] {
  set_dont_touch $cell
}
foreach net [get_nets bus_delay_*] {
  set_dont_touch $net
}
estimate_parasitics -placement
for {set round 1} {$round <= $bus_trim_rounds} {incr round} {
  set shift [bus_centre "clock tree round $round"]
  if {abs($shift) <= $bus_match_tolerance} {
    set shift 0.0
  }
  set plan [bus_trim_plan $shift]
  if {[llength $plan] == 0} {
    break
  }
  apply_bus_trim $plan "_cts$round"
  detailed_placement
  estimate_parasitics -placement
}
foreach cell [get_cells bus_delay_*] {
  set_dont_touch $cell
}
foreach net [get_nets bus_delay_*] {
  set_dont_touch $net
}

hold_repair_with_report clock_tree "placement parasitics"
detailed_placement
check_placement -verbose
global_connect

source flow/clock_report.tcl
require_legal_macros
require_connected_supplies
save_stage 7_clock_tree
