source flow/common.tcl

read_libraries slow
read_verilog $::env(NETLIST)
link_design $design_top
read_mode_constraints func
set block [block_of]

# starting utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isPad]} {
    if {[info exists scan_twin($name)]} {
      set twin [[ord::get_db] findMaster $scan_twin($name)]
      set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
}
set derived_side [expr {sqrt(($cell_area + $macro_area) / $target_utilization)}]
puts [format "floorplan: cells with scan flops %.0f um2, macros %.0f um2, side for %.0f%% %.1f um, set %.1f um" \
  $cell_area $macro_area [expr {100 * $target_utilization}] $derived_side $core_side]

# die and core
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL" && $site ne ""} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set ring_stack [expr {$ring_space + $io_length + $bond_pad + $seal_space}]
set core_width [expr {floor($core_side / $site_width) * $site_width}]
set core_height [expr {floor($core_side / $row_height) * $row_height}]
set core_x [expr {ceil($ring_stack / $site_width) * $site_width}]
set core_y [expr {ceil($ring_stack / $row_height) * $row_height}]
set die_side [expr {ceil(max($core_x + $core_width, $core_y + $core_height) + $ring_stack)}]

# the widest pad row against the ring that the core gives
set row_start [expr {$bond_pad + $seal_space + $io_length}]
set pad_limited 0
foreach side {pad_west pad_north pad_east pad_south} {
  set count [llength [set $side]]
  set needed [expr {$count * $pad_width + ($count + 1) * $io_filler_min}]
  puts [format "floorplan: %s %d pads need %.0f um, the core gives %.0f um between the corners" \
    $side $count $needed [expr {$die_side - 2 * $row_start}]]
  if {2 * $row_start + $needed > $die_side} {
    set die_side [expr {ceil(2 * $row_start + $needed)}]
    puts "floorplan: pad-limited, $side sets the die to $die_side um"
    set pad_limited 1
  }
}
if {$pad_limited} {
  set core_x [expr {ceil(($die_side - $core_width) / 2 / $site_width) * $site_width}]
  set core_y [expr {ceil(($die_side - $core_height) / 2 / $row_height) * $row_height}]
}

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: core %.2f x %.2f um, die %.0f um, utilization %.2f%%" \
  $core_width $core_height $die_side [expr {100 * $utilization}]]
if {abs($utilization - $target_utilization) > $utilization_band} {
  stage_fail [format "utilization %.2f%% is outside %.1f +- %.1f%%" [expr {100 * $utilization}] \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_band}]]
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.24 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!?$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad ring
make_fake_io_site -name io_site -width 1 -height $io_length
make_fake_io_site -name io_corner_site -width $io_length -height $io_length
make_io_sites -horizontal_site io_site -vertical_site io_site \
  -corner_site io_corner_site -offset [expr {$bond_pad + $seal_space}]

array set pad_by_port {}
foreach inst [instances_of_master sg13g2_IOPad*] {
  set port [pad_port $inst]
  if {$port eq ""} {
    stage_fail "pad [$inst getName] has no port on its pad pin"
  }
  set pad_by_port($port) [$inst getName]
}

set row_length [expr {$die_side - 2 * $row_start}]
set supply_count 0
set placed_ports {}
foreach {row side} {IO_WEST pad_west IO_NORTH pad_north IO_EAST pad_east IO_SOUTH pad_south} {
  set names [set $side]
  set count [llength $names]
  set gap [expr {floor(($row_length - $count * $pad_width) / ($count + 1))}]
  if {$gap < $io_filler_min} {
    stage_fail "$count pads do not fit $row_length um on $row"
  }
  set position [expr {$row_start + floor(($row_length - $count * $pad_width - ($count - 1) * $gap) / 2)}]
  foreach name $names {
    if {[info exists supply_pad_master($name)]} {
      incr supply_count
      set inst_name [format "u_pad_%s_%d" [string tolower $name] $supply_count]
      place_pad -master $supply_pad_master($name) -row $row -location $position $inst_name
    } else {
      if {![info exists pad_by_port($name)]} {
        stage_fail "no pad drives port $name"
      }
      place_pad -row $row -location $position $pad_by_port($name)
      lappend placed_ports $name
    }
    set position [expr {$position + $pad_width + $gap}]
  }
}
if {[llength $placed_ports] != [array size pad_by_port]} {
  stage_fail "[array size pad_by_port] signal pads, [llength $placed_ports] placed"
}
place_corners sg13g2_Corner
place_io_fill -row IO_NORTH {*}$io_fillers
place_io_fill -row IO_SOUTH {*}$io_fillers
place_io_fill -row IO_EAST {*}$io_fillers
place_io_fill -row IO_WEST {*}$io_fillers
remove_io_rows

# bond pads on the 70 um between each pad and the seal ring
set pad_names [lmap inst [instances_of_master sg13g2_IOPad*] {$inst getName}]
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad}]] {*}$pad_names
set bond_pad_count [llength [instances_of_master bondpad_70x70]]
if {$bond_pad_count != [llength [instances_of_master sg13g2_IOPad*]]} {
  stage_fail "$bond_pad_count bond pads for [llength [instances_of_master sg13g2_IOPad*]] pads"
}

# each port gets one pin, on its bond pad
place_io_terminals IO_BOND_*/pad

global_connect

# a supply pad's bond pad joins its supply net
foreach inst [instances_of_master bondpad_70x70] {
  if {[regexp {^IO_BOND_u_pad_(vdd|vss|iovdd|iovss)_} [$inst getName] -> supply]} {
    [$inst findITerm pad] connect [[block_of] findNet [string toupper $supply]]
  }
}

# Each supply net gets a port on every one of its supply pads, where the
# package feeds it.
foreach {net_name pin type} {VDD vdd POWER VSS vss GROUND IOVDD iovdd POWER IOVSS iovss GROUND} {
  set net [[block_of] findNet $net_name]
  if {[llength [$net getBTerms]] == 0} {
    set port [odb::dbBTerm_create $net $net_name]
    $port setSigType $type
    $port setIoType INOUT
  }
  place_io_terminals u_pad_[string tolower $net_name]_*/$pin
}
if {[llength [[[block_of] findNet VDD] getBTerms]] == 0} {
  stage_fail "no port on the supply pads"
}
protect_pads

# macros
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc macro_named {pattern master} {
  set found {}
  foreach inst [instances_of_master $master] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stage_fail "[llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

lassign [master_size $lane_sram] lane_width lane_height
lassign [master_size $bank_sram] bank_width bank_height
set core_left $core_x
set core_bottom $core_y
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]

# macro corners go down to the site and row grid, so channels only widen
proc snap_x {x} {
  global core_left site_width
  return [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
}
proc snap_y {y} {
  global core_bottom row_height
  return [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
}

# north edge, pins face south onto the north strip
set pmon_x [snap_x [expr {$core_right - $pmon_size}]]
set pmon_y [snap_y [expr {$core_top - $pmon_size}]]
set lane3_x [snap_x [expr {$pmon_x - $plain_channel - $lane_width}]]
set lane2_x [snap_x [expr {$lane3_x - $plain_channel - $lane_width}]]
set north_y [snap_y [expr {$core_top - $lane_height}]]

# west edge, pins face the shared lane channel
set lane1_y [snap_y [expr {$north_y - $cell_channel - $macro_halo - $lane_height}]]
set lane0_y [snap_y [expr {$lane1_y - $cell_channel - $lane_height}]]

# Counter banks on the south corners and below the lanes. bank0 and bank1 sit
# in the south corners, pins up, with the south logic and the core_clk entry
# between them; bank2 and bank3 sit on the west and east edges, pins down, so
# that each pair faces one band of counter update logic next to the south and
# side supply pads.
set bank0_y $core_bottom
set bank1_x [snap_x [expr {$core_right - $bank_width}]]
set bank2_y [snap_y [expr {$lane0_y - $plain_channel - $bank_height}]]
set bank3_x [snap_x [expr {$core_right - $bank_width}]]
set band_height [expr {$bank2_y - ($bank0_y + $bank_height)}]
if {$band_height < $cell_channel} {
  stage_fail "counter band of $band_height um below the $cell_channel um channel"
}
puts [format "floorplan: counter bands %.1f um high, south gap %.1f um wide" \
  $band_height [expr {$bank1_x - $core_left - $bank_width}]]

set macro_plan [list \
  {^u_lane0[./]} $lane_sram $core_left $lane0_y MX \
  {^u_lane1[./]} $lane_sram $core_left $lane1_y R0 \
  {^u_lane2[./]} $lane_sram $lane2_x $north_y R0 \
  {^u_lane3[./]} $lane_sram $lane3_x $north_y R0 \
  {^u_bank0[./]} $bank_sram $core_left $bank0_y MX \
  {^u_bank1[./]} $bank_sram $bank1_x $bank0_y MX \
  {^u_bank2[./]} $bank_sram $core_left $bank2_y R0 \
  {^u_bank3[./]} $bank_sram $bank3_x $bank2_y R0 \
  {^u_pmon$} $pmon_master $pmon_x $pmon_y R0]
foreach {pattern master x y orientation} $macro_plan {
  set inst [macro_named $pattern $master]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    stage_fail "macro [$inst getName] is not in the plan"
  }
}

# halos and keep-out
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# capture cluster beside the link_clk pad
set link_pad [[$block findInst $pad_by_port(link_clk)] getBBox]
set pad_middle [expr {([microns [$link_pad yMin]] + [microns [$link_pad yMax]]) / 2}]
set region_top [expr {min($core_top, $pad_middle + $capture_region_size / 2)}]
set region_bottom [expr {$region_top - $capture_region_size}]
set region [odb::dbRegion_create $block capture_cluster]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu $core_left] [dbu $region_bottom] \
  [dbu [expr {$core_left + $capture_region_size}]] [dbu $region_top]
set group [odb::dbGroup_create $region capture_cluster]
set captured 0
foreach inst [$block getInsts] {
  if {[regexp {^u_lane_rx[0-3][./]capture_(data|frame)} [$inst getName]] && [[$inst getMaster] isSequential]} {
    $group addInst $inst
    incr captured
  }
}
if {$captured != 36} {
  stage_fail "$captured lane capture flops found, 36 expected"
}

# signal layers and ports
set_routing_layers -signal $signal_layers


report_design_area
save_stage 1_floorplan
