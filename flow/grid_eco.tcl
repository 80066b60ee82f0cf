source flow/common.tcl
source flow/grid_clearance.tcl

load_stage 11_finish $timing_corners
set ::clock_tree_built 1
read_all_modes $all_modes $timing_corners

set block [block_of]
set tech [ord::get_db_tech]
set edited_layers {TopMetal1 TopMetal2}
set wide_strap [dbu 20.0]
set clearance [dbu 5.0]
set shortest_piece [dbu 20.0]
# A trial may limit the widening to a reach on either side of the hot spots
# (GRID_ECO_REACH, um); the flow widens whole straps.
set reach [expr {[info exists ::env(GRID_ECO_REACH)] ? [dbu $::env(GRID_ECO_REACH)] : 0}]

# hot spots from the drop analysis of the finished layout
if {![info exists ::env(HOTSPOTS)] || ![file exists $::env(HOTSPOTS)]} {
  stage_fail "no hot spot list (HOTSPOTS)"
}
set channel [open $::env(HOTSPOTS) r]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set header [split [lindex $lines 0] ,]
foreach column {rail name x_um y_um drop_125_mv cause edit} {
  set index($column) [lsearch -exact $header $column]
  if {$index($column) < 0} {
    stage_fail "hot spot list has no column $column"
  }
}
set spots {}
foreach line [lrange $lines 1 end] {
  set fields [split $line ,]
  if {[llength $fields] != [llength $header]} {
    stage_fail "hot spot line does not parse: $line"
  }
  set spot {}
  foreach column [array names index] {
    dict set spot $column [lindex $fields $index($column)]
  }
  if {![string is double -strict [dict get $spot x_um]] || ![string is double -strict [dict get $spot y_um]]} {
    stage_fail "hot spot [dict get $spot name] has no place"
  }
  if {[dict get $spot edit] ne "widen nearest straps" && ![regexp {^as \S+$} [dict get $spot edit]]} {
    stage_fail "unknown edit '[dict get $spot edit]' for [dict get $spot name]"
  }
  set net [$block findNet [dict get $spot rail]]
  if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
    stage_fail "hot spot [dict get $spot name] is on [dict get $spot rail], which is no supply net"
  }
  lappend spots $spot
}
if {[llength $spots] == 0} {
  stage_fail "hot spot list is empty"
}

# a spot that shares the edit of another must name one with its own edit
set editing {}
foreach spot $spots {
  if {[dict get $spot edit] eq "widen nearest straps"} {
    lappend editing "[dict get $spot rail] [dict get $spot name]"
  }
}
foreach spot $spots {
  if {[regexp {^as (\S+)$} [dict get $spot edit] -> other] && "[dict get $spot rail] $other" ni $editing} {
    stage_fail "hot spot [dict get $spot name] shares the edit of $other, which has none on [dict get $spot rail]"
  }
}
puts "grid eco: [llength $spots] hot spots"

# Every shape on the top metals, of any net and of the macros and pads, is an
# obstacle for the widened straps. A via counts on both layers.
proc top_metal_shapes {} {
  global block edited_layers
  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        foreach layer $layers {
          if {$layer in $edited_layers} {
            lappend shapes [list $layer [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $box]
          }
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      continue
    }
    set transform [$inst getTransform]
    set boxes {}
    foreach mterm [$master getMTerms] {
      set net [[$inst findITerm [$mterm getName]] getNet]
      set owner [expr {$net eq "NULL" ? "" : [$net getName]}]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes $owner $box
        }
      }
    }
    foreach box [$master getObstructions] {
      lappend boxes "" $box
    }
    foreach {owner box} $boxes {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $edited_layers} {
        continue
      }
      set rect [$box getBox]
      $transform apply $rect
      lappend shapes [list [$layer getName] $owner [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] ""]
    }
  }
  return $shapes
}
set shapes [top_metal_shapes]

# straps of a net on a layer, as {box centre low high width}; TopMetal1 runs
# vertically and TopMetal2 horizontally
proc supply_straps {net layer} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      if {$layer eq "TopMetal1" && [$box getDY] > [$box getDX]} {
        lappend straps [list $box [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] [$box getDX]]
      } elseif {$layer eq "TopMetal2" && [$box getDX] > [$box getDY]} {
        lappend straps [list $box [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax] [$box getDY]]
      }
    }
  }
  return $straps
}

# Each hot spot asks for the straps of its rail that pass nearest on either
# side, in both directions, to be widened over their whole length. Most of
# the drop builds up near the ring, where the straps carry the most current:
# widened over 240 um on either side of the spots alone, the straps took the
# worst drop down by 3.8% on VDD and 2.5% on VSS, short of the 5% that clears
# a spot (layout run routing_6, grid ECO trial).
set selected [dict create]
foreach spot $spots {
  if {[dict get $spot edit] ne "widen nearest straps"} {
    continue
  }
  set net [$block findNet [dict get $spot rail]]
  set x [dbu [dict get $spot x_um]]
  set y [dbu [dict get $spot y_um]]
  foreach layer $edited_layers {
    set along [expr {$layer eq "TopMetal1" ? $y : $x}]
    set across [expr {$layer eq "TopMetal1" ? $x : $y}]
    set below ""
    set above ""
    foreach strap [supply_straps $net $layer] {
      lassign $strap box centre low high
      if {$along < $low || $along > $high} {
        continue
      }
      if {$centre <= $across && ($below eq "" || $centre > [lindex $below 1])} {
        set below $strap
      }
      if {$centre > $across && ($above eq "" || $centre < [lindex $above 1])} {
        set above $strap
      }
    }
    foreach strap [list $below $above] {
      if {$strap eq ""} {
        continue
      }
      dict incr spot straps
      set key [list [$net getName] $layer [lindex $strap 1] [lindex $strap 2]]
      if {![dict exists $selected $key]} {
        dict set selected $key [dict create net $net layer $layer strap $strap spots {} from $along to $along]
      }
      dict set selected $key spots [concat [dict get $selected $key spots] [list [dict get $spot name]]]
      dict set selected $key from [expr {min([dict get $selected $key from], $along)}]
      dict set selected $key to [expr {max([dict get $selected $key to], $along)}]
    }
  }
  if {![dict exists $spot straps]} {
    stage_fail "no strap of [dict get $spot rail] passes hot spot [dict get $spot name]"
  }
}

# rectangle of a strap
proc strap_box {layer strap} {
  lassign $strap box centre low high width
  if {$layer eq "TopMetal1"} {
    return [list [expr {$centre - $width / 2}] $low [expr {$centre + $width / 2}] $high]
  }
  return [list $low [expr {$centre - $width / 2}] $high [expr {$centre + $width / 2}]]
}

# strip around a strap that its widening can touch
proc strap_strip {layer strap} {
  global wide_strap clearance
  lassign $strap box centre low high
  set reach [expr {$wide_strap / 2 + $clearance}]
  if {$layer eq "TopMetal1"} {
    return [list [expr {$centre - $reach}] $low [expr {$centre + $reach}] $high]
  }
  return [list $low [expr {$centre - $reach}] $high [expr {$centre + $reach}]]
}

# router rule check of the touched strips; the strips are checked before the
# edit too, since a marker there before is not the edit's
proc strip_markers {tag} {
  global selected report_dir
  set count 0
  set strip_report $report_dir/grid_eco_drc_strip.rpt
  set channel [open $report_dir/grid_eco_drc_$tag.rpt w]
  dict for {key entry} $selected {
    drt::check_drc -box [strap_strip [dict get $entry layer] [dict get $entry strap]] -output_file $strip_report
    incr count [drc_count $strip_report]
    set strip_channel [open $strip_report r]
    puts -nonewline $channel [read $strip_channel]
    close $strip_channel
  }
  close $channel
  file delete $strip_report
  return $count
}
set markers_before [strip_markers before]

# along-axis pieces of a widened strap that keep the clearance to every other
# shape on its layer; shapes of its net that touch it are part of it
proc free_pieces {layer strap net_name} {
  global shapes clearance shortest_piece wide_strap
  lassign $strap own centre low high width
  set half [expr {$wide_strap / 2}]
  set own_box [strap_box $layer $strap]
  set pieces [list [list $low $high]]
  foreach shape $shapes {
    lassign $shape shape_layer owner x1 y1 x2 y2 box
    if {$shape_layer ne $layer || $box eq $own} {
      continue
    }
    lassign $own_box ox1 oy1 ox2 oy2
    if {$owner eq $net_name && $x1 <= $ox2 && $ox1 <= $x2 && $y1 <= $oy2 && $oy1 <= $y2} {
      continue
    }
    if {$layer eq "TopMetal1"} {
      lassign [list $x1 $x2 $y1 $y2] across_low across_high along_low along_high
    } else {
      lassign [list $y1 $y2 $x1 $x2] across_low across_high along_low along_high
    }
    if {$across_high + $clearance <= $centre - $half || $across_low - $clearance >= $centre + $half} {
      continue
    }
    set cut_low [expr {$along_low - $clearance}]
    set cut_high [expr {$along_high + $clearance}]
    set kept {}
    foreach piece $pieces {
      lassign $piece piece_low piece_high
      if {$cut_high <= $piece_low || $cut_low >= $piece_high} {
        lappend kept $piece
        continue
      }
      if {$cut_low > $piece_low} {
        lappend kept [list $piece_low $cut_low]
      }
      if {$cut_high < $piece_high} {
        lappend kept [list $cut_high $piece_high]
      }
    }
    set pieces $kept
  }
  set long {}
  foreach piece $pieces {
    if {[lindex $piece 1] - [lindex $piece 0] >= $shortest_piece} {
      lappend long $piece
    }
  }
  return $long
}

# widened straps, as rectangles over the existing ones
set added {}
array set eco_wire {}
dict for {key entry} $selected {
  set net [dict get $entry net]
  set net_name [$net getName]
  set layer [dict get $entry layer]
  lassign [dict get $entry strap] box centre low high width
  set half [expr {$wide_strap / 2}]
  set span_low [expr {$reach > 0 ? [dict get $entry from] - $reach : $low}]
  set span_high [expr {$reach > 0 ? [dict get $entry to] + $reach : $high}]
  set pieces {}
  foreach piece [free_pieces $layer [dict get $entry strap] $net_name] {
    lassign $piece piece_low piece_high
    set piece_low [expr {max($piece_low, $span_low)}]
    set piece_high [expr {min($piece_high, $span_high)}]
    if {$piece_high - $piece_low >= $shortest_piece} {
      lappend pieces [list $piece_low $piece_high]
    }
  }
  if {![info exists eco_wire($net_name)]} {
    set eco_wire($net_name) [odb::dbSWire_create $net ROUTED]
  }
  set length 0
  foreach piece $pieces {
    lassign $piece piece_low piece_high
    if {$layer eq "TopMetal1"} {
      set rect [list [expr {$centre - $half}] $piece_low [expr {$centre + $half}] $piece_high]
    } else {
      set rect [list $piece_low [expr {$centre - $half}] $piece_high [expr {$centre + $half}]]
    }
    odb::dbSBox_create $eco_wire($net_name) [$tech findLayer $layer] {*}$rect STRIPE
    lappend added [list $layer $net_name {*}$rect [strap_box $layer [dict get $entry strap]]]
    incr length [expr {$piece_high - $piece_low}]
  }
  dict set selected $key length $length
  dict set selected $key pieces [llength $pieces]
  dict set selected $key cuts_before 0
  dict set selected $key cuts_after 0
  puts [format "grid eco: %s %s at %.2f um widened from %.2f to %.2f um over %.1f um in %d pieces, for %s" \
    $net_name $layer [microns $centre] [microns $width] [microns $wide_strap] [microns $length] \
    [llength $pieces] [join [dict get $entry spots] " "]]
}

# TopVia2 arrays that fill a crossing, by the kit's generate rule, one via
# definition per array size
set via_rule [$tech findViaGenerateRule viagen67]
if {$via_rule eq "NULL"} {
  stage_fail "no TopVia2 generate rule viagen67"
}
set cut_size [[$tech findLayer TopVia2] getWidth]
for {set number 0} {$number < [$via_rule getViaLayerRuleCount]} {incr number} {
  set layer_rule [$via_rule getViaLayerRule $number]
  switch [[$layer_rule getLayer] getName] {
    TopMetal1 { set lower_enclosure [tcl::mathfunc::max {*}[$layer_rule getEnclosure]] }
    TopMetal2 { set upper_enclosure [tcl::mathfunc::max {*}[$layer_rule getEnclosure]] }
    TopVia2 { set cut_pitch [tcl::mathfunc::max {*}[$layer_rule getSpacing]] }
  }
}

proc cut_count {span} {
  global cut_size cut_pitch upper_enclosure
  return [expr {max(0, ($span - 2 * $upper_enclosure - $cut_size) / $cut_pitch + 1)}]
}

proc crossing_via {rows columns} {
  global block tech via_rule cut_size cut_pitch lower_enclosure upper_enclosure
  set name "grid_eco_via67_${rows}x${columns}"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer [$tech findLayer TopVia2]
  $params setTopLayer [$tech findLayer TopMetal2]
  $params setXCutSize $cut_size
  $params setYCutSize $cut_size
  $params setXCutSpacing [expr {$cut_pitch - $cut_size}]
  $params setYCutSpacing [expr {$cut_pitch - $cut_size}]
  $params setXBottomEnclosure $lower_enclosure
  $params setYBottomEnclosure $lower_enclosure
  $params setXTopEnclosure $upper_enclosure
  $params setYTopEnclosure $upper_enclosure
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  $via setViaGenerateRule $via_rule
  $via setViaParams $params
  return $via
}

# Every crossing of a widened strap with a strap or ring line of its net gets
# an array that fills the crossing, in place of the cuts that were there.
foreach net_name [lsort [array names eco_wire]] {
  set net [$block findNet $net_name]
  set vertical {}
  set horizontal {}
  foreach swire [$net getSWires] {
    set fresh [expr {$swire eq $eco_wire($net_name)}]
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal1"} {
        lappend vertical [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $fresh]
      } elseif {$layer eq "TopMetal2"} {
        lappend horizontal [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $fresh]
      }
    }
  }

  # the widest crossing at each place, lying wholly on both lines
  set crossings [dict create]
  foreach upright $vertical {
    lassign $upright vx1 vy1 vx2 vy2 vertical_fresh
    foreach level $horizontal {
      lassign $level hx1 hy1 hx2 hy2 horizontal_fresh
      if {!$vertical_fresh && !$horizontal_fresh} {
        continue
      }
      if {$hx1 > $vx1 || $hx2 < $vx2 || $vy1 > $hy1 || $vy2 < $hy2} {
        continue
      }
      set place [list [expr {($vx1 + $vx2) / 2}] [expr {($hy1 + $hy2) / 2}]]
      set span [list [expr {$vx2 - $vx1}] [expr {$hy2 - $hy1}]]
      if {![dict exists $crossings $place]} {
        dict set crossings $place $span
        continue
      }
      lassign [dict get $crossings $place] old_x old_y
      dict set crossings $place [list [expr {max($old_x, [lindex $span 0])}] [expr {max($old_y, [lindex $span 1])}]]
    }
  }

  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "TopMetal1" || [[$via getTopLayer] getName] ne "TopMetal2"} {
        continue
      }
      set cuts 0
      foreach cut [$via getBoxes] {
        if {[$cut getTechLayer] ne "NULL" && [[$cut getTechLayer] getName] eq "TopVia2"} {
          incr cuts
        }
      }
      lappend vias [list $box [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $cuts]
    }
  }

  set old_total 0
  set new_total 0
  set count 0
  dict for {place span} $crossings {
    lassign $place cx cy
    lassign $span wx wy
    set columns [cut_count $wx]
    set rows [cut_count $wy]
    set replaced {}
    set cuts 0
    foreach via $vias {
      lassign $via box via_x via_y via_cuts
      if {abs($via_x - $cx) <= $wx / 2 && abs($via_y - $cy) <= $wy / 2} {
        lappend replaced $box
        incr cuts $via_cuts
      }
    }
    if {$rows * $columns <= $cuts} {
      continue
    }
    foreach box $replaced {
      odb::dbSBox_destroy $box
    }
    odb::dbSBox_create $eco_wire($net_name) [crossing_via $rows $columns] $cx $cy STRIPE
    set half_x [expr {($columns * $cut_pitch - ($cut_pitch - $cut_size)) / 2 + $upper_enclosure}]
    set half_y [expr {($rows * $cut_pitch - ($cut_pitch - $cut_size)) / 2 + $upper_enclosure}]
    foreach layer $edited_layers {
      lappend added [list $layer $net_name [expr {$cx - $half_x}] [expr {$cy - $half_y}] [expr {$cx + $half_x}] [expr {$cy + $half_y}] \
        [list [expr {$cx - $wx / 2}] [expr {$cy - $wy / 2}] [expr {$cx + $wx / 2}] [expr {$cy + $wy / 2}]] via]
    }
    incr old_total $cuts
    incr new_total [expr {$rows * $columns}]
    incr count

    # cuts are counted on each widened strap that the crossing lies on
    dict for {key entry} $selected {
      lassign [dict get $entry strap] strap_handle strap_centre strap_low strap_high
      set along [expr {[dict get $entry layer] eq "TopMetal1" ? $cy : $cx}]
      set across [expr {[dict get $entry layer] eq "TopMetal1" ? $cx : $cy}]
      if {[lindex $key 0] eq $net_name && $across == $strap_centre && $along >= $strap_low && $along <= $strap_high} {
        dict set selected $key cuts_before [expr {[dict get $entry cuts_before] + $cuts}]
        dict set selected $key cuts_after [expr {[dict get $entry cuts_after] + $rows * $columns}]
      }
    }
  }
  puts "grid eco: $net_name $count crossings from $old_total to $new_total TopVia2 cuts"
}

# Clearance of the added shapes, checked apart from their construction.
# Signals run on Metal1 to Metal5 only, so none can come near an added shape.
set faults [clearance_faults $added $shapes $clearance [$tech getDbUnitsPerMicron]]
foreach fault [lrange $faults 0 9] {
  puts "grid eco: $fault"
}
if {[llength $faults] > 0} {
  stage_fail "[llength $faults] clearance faults of the added grid shapes"
}

set markers_after [strip_markers after]
puts "grid eco: router rule check of [dict size $selected] touched strips: $markers_before markers before, $markers_after after"
if {$markers_after > $markers_before} {
  stage_fail "the grid edits leave [expr {$markers_after - $markers_before}] new rule markers"
}
require_connected_supplies

# edits by strap, with the hot spots that asked for them
set channel [open $report_dir/grid_eco.csv w]
puts $channel "rail,layer,centre_um,from_um,to_um,width_um,new_width_um,widened_um,pieces,cuts_before,cuts_after,spots"
dict for {key entry} $selected {
  lassign [dict get $entry strap] box centre low high width
  puts $channel [join [list [lindex $key 0] [dict get $entry layer] [format %.2f [microns $centre]] \
    [format %.2f [microns $low]] [format %.2f [microns $high]] [format %.2f [microns $width]] \
    [format %.2f [microns $wide_strap]] [format %.1f [microns [dict get $entry length]]] [dict get $entry pieces] \
    [dict get $entry cuts_before] [dict get $entry cuts_after] [join [dict get $entry spots] ";"]] ,]
}
close $channel

# hand-off views; extraction comes last, because it drops the router's patches
set final_dir $flow_dir/final
file mkdir $final_dir
write_db $final_dir/$design_top.odb
write_def $final_dir/$design_top.def
write_verilog $final_dir/$design_top.v
write_verilog -include_pwr_gnd $final_dir/${design_top}_power.v
foreach mode $all_modes {
  write_sdc -mode $mode $final_dir/${design_top}_$mode.sdc
}
save_stage 12_grid_eco
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$design_top.spef
