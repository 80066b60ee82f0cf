# Scan-enable tree. The scan_en pad reaches about 10,500 pins. The sinks are
# split by location into clusters of at most the cells' fanout limit, each
# cluster gets a buffer at its centre, and the buffers are clustered again
# level by level up to one root buffer beside the pad. Every level has one
# size, so the insertion delay is nearly the same to every pin. The buffers
# and their nets are kept from repair, which would otherwise size the buffers
# down for area and split their loads again with small buffers. Only the root
# net, which crosses the core, is left to repair for its slew.

set block [block_of]
set db [ord::get_db]
set scan_pad [pad_for_port scan_en]
set scan_root [[$scan_pad findITerm p2c] getNet]

proc centre_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# halves along the longer side until each part holds at most the fanout
proc split_by_location {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$middle - 1}]] $fanout] \
    [split_by_location [lrange $sorted $middle end] $fanout]]
}

set sinks {}
foreach iterm [$scan_root getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [centre_of $iterm] x y
    lappend sinks [list $x $y $iterm]
  }
}
set sink_count [llength $sinks]

set level 0
set items $sinks
set tree_buffers {}
set tree_nets {}
foreach {fanout master_name} $scan_enable_levels {
  set master [$db findMaster $master_name]
  set parents {}
  set index 0
  foreach cluster [split_by_location $items $fanout] {
    set sum_x 0
    set sum_y 0
    foreach item $cluster {
      incr sum_x [lindex $item 0]
      incr sum_y [lindex $item 1]
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "scan_enable_net_${level}_$index"]
    [$buffer findITerm X] connect $net
    foreach item $cluster {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend parents [list $x $y [$buffer findITerm A]]
    lappend tree_buffers $buffer
    if {$level < [llength $scan_enable_levels] / 2 - 1} {
      lappend tree_nets $net
    }
    incr index
  }
  puts "scan enable tree: level $level, [llength $parents] $master_name for [llength $items] loads"
  set items $parents
  incr level
}
if {[llength $items] != 1} {
  stage_fail "scan enable tree ends in [llength $items] buffers, not one"
}

# The root buffer stands at the core edge beside the pad.
set root_input [lindex $items 0 2]
set root [$root_input getInst]
set core [$block getCoreArea]
lassign [centre_of [$scan_pad findITerm p2c]] pad_x pad_y
$root setLocation [expr {max([$core xMin], min($pad_x, [$core xMax]))}] [$core yMin]
$root_input connect $scan_root
foreach buffer $tree_buffers {
  $buffer setDoNotTouch 1
}
foreach net $tree_nets {
  $net setDoNotTouch 1
}
puts "scan enable tree: $sink_count pins"
