source flow/common.tcl

load_stage 1_floorplan
set block [block_of]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_width [expr {[microns [$core xMax]] - $core_left}]
set core_height [expr {[microns [$core yMax]] - $core_bottom}]

set_voltage_domain -name CORE -power VDD -ground VSS

# core ring and grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $grid_strap_width -pitch $grid_pitch \
  -spacing [expr {$grid_pitch / 2 - $grid_strap_width}] -offset [expr {$grid_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $grid_strap_width -pitch $grid_pitch \
  -spacing [expr {$grid_pitch / 2 - $grid_strap_width}] -offset [expr {$grid_pitch / 4}] -extend_to_core_ring

# Extra pairs sit halfway between the regular ones, which start a quarter
# pitch into the core, so every strap keeps a quarter pitch to its neighbours.
proc extra_offset {from} {
  global grid_pitch
  return [expr {ceil(($from - $grid_pitch / 2) / $grid_pitch) * $grid_pitch + $grid_pitch / 2}]
}
proc add_extra_straps {layer from to} {
  global grid_pitch grid_strap_width
  set offset [extra_offset $from]
  set count [expr {int(($to - $offset) / $grid_pitch) + 1}]
  if {$count < 1} {
    return
  }
  add_pdn_stripe -grid core_grid -layer $layer -width $grid_strap_width -pitch $grid_pitch \
    -spacing [expr {$grid_pitch / 2 - $grid_strap_width}] -offset $offset -number_of_straps $count
}

# The northeast quarter is fed from far away across the monitor, so the east
# half gets extra TopMetal1 straps and the north half extra TopMetal2 straps.
add_extra_straps TopMetal1 [expr {$core_width / 2}] [expr {$core_width - $grid_pitch}]
add_extra_straps TopMetal2 [expr {$core_height / 2}] [expr {$core_height - $grid_pitch}]

# extra TopMetal2 straps from the south bank row to the top of the west and
# east banks, over the banks and the counter logic between them, which draw
# the most current
set bank_bottom {}
set bank_top {}
foreach bank [instances_of_master $bank_sram] {
  set box [$bank getBBox]
  lappend bank_bottom [expr {[microns [$box yMin]] - $core_bottom}]
  lappend bank_top [expr {[microns [$box yMax]] - $core_bottom}]
}
add_extra_straps TopMetal2 [tcl::mathfunc::min {*}$bank_bottom] [expr {[tcl::mathfunc::max {*}$bank_top] - $grid_pitch / 2}]

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM supplies: Metal5 straps across the Metal4 pins of every macro
set srams [concat [instances_of_master $lane_sram] [instances_of_master $bank_sram]]
define_pdn_grid -macro -name sram_grid -instances [lmap inst $srams {$inst getName}] \
  -halo {2 2 2 2} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}] -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# monitor supplies come up from its TopMetal1 pins
define_pdn_grid -macro -name monitor_grid -instances [lmap inst [instances_of_master $pmon_master] {$inst getName}] \
  -voltage_domains CORE
add_pdn_connect -grid monitor_grid -layers {TopMetal1 TopMetal2}

pdngen
global_connect

foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage 2_pdn
