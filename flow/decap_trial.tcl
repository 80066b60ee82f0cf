source flow/common.tcl

set stage 10_eco
if {[info exists ::env(DECAP_TRIAL_STAGE)]} {
  set stage $::env(DECAP_TRIAL_STAGE)
}
set window_size 300.0
if {[info exists ::env(DECAP_TRIAL_WINDOW)]} {
  set window_size $::env(DECAP_TRIAL_WINDOW)
}
set window_count 2
if {[info exists ::env(DECAP_TRIAL_WINDOWS)]} {
  set window_count $::env(DECAP_TRIAL_WINDOWS)
}
set trial_dir $flow_dir/decap_trial
file mkdir $trial_dir

load_stage $stage
set block [block_of]

proc decap_count {} {
  global decap_cells
  set count 0
  foreach inst [[block_of] getInsts] {
    if {[[$inst getMaster] getName] in $decap_cells} {
      incr count
    }
  }
  return $count
}

# clip windows over the densest logic
# Windows slide by half their size over the core, and a window that touches a
# macro or the monitor is skipped, so that every clip holds standard cells only.
set core [$block getCoreArea]
set size [dbu $window_size]
set step [expr {$size / 2}]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}
set cell_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {([$box xMin] - [$core xMin]) / $step}]
  set row [expr {([$box yMin] - [$core yMin]) / $step}]
  dict incr cell_area "$column $row" [expr {[$master getWidth] * [$master getHeight]}]
}

set candidates {}
for {set x [$core xMin]} {$x + $size <= [$core xMax]} {incr x $step} {
  for {set y [$core yMin]} {$y + $size <= [$core yMax]} {incr y $step} {
    set clear 1
    foreach box $blocks {
      if {[$box xMin] < $x + $size && [$box xMax] > $x && [$box yMin] < $y + $size && [$box yMax] > $y} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      continue
    }
    set column [expr {($x - [$core xMin]) / $step}]
    set row [expr {($y - [$core yMin]) / $step}]
    set area 0
    foreach key [list "$column $row" "[expr {$column + 1}] $row" "$column [expr {$row + 1}]" "[expr {$column + 1}] [expr {$row + 1}]"] {
      if {[dict exists $cell_area $key]} {
        incr area [dict get $cell_area $key]
      }
    }
    lappend candidates [list $area $x $y]
  }
}

set windows {}
foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
  lassign $candidate area x y
  set overlaps 0
  foreach window $windows {
    lassign $window other_x other_y
    if {abs($x - $other_x) < $size && abs($y - $other_y) < $size} {
      set overlaps 1
      break
    }
  }
  if {$overlaps} {
    continue
  }
  lappend windows [list $x $y $area]
  if {[llength $windows] == $window_count} {
    break
  }
}
if {[llength $windows] == 0} {
  stage_fail "no clip window clear of macros"
}

set channel [open $trial_dir/windows.txt w]
foreach window $windows {
  lassign $window x y area
  set utilization [expr {double($area) / (double($size) * $size)}]
  set line [format "%.3f %.3f %.3f %.3f %.3f" [microns $x] [microns $y] [microns [expr {$x + $size}]] [microns [expr {$y + $size}]] $utilization]
  puts $channel $line
  puts "decap trial: window $line"
}
close $channel

# control: the routed database as it is
set decap_before [decap_count]
write_def $trial_dir/routed.def

# plain fill, as the finish stage places it
filler_placement -prefix TRIAL_FILL_ $filler_cells
global_connect
write_def $trial_dir/fill.def

# Only the trial's own fill is taken out again. remove_fillers would also take
# the decap cells of a database that placed them before routing, because the
# kit's LEF gives decap cells the same class as fill.
foreach inst [$block getInsts] {
  if {[string match TRIAL_FILL_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}

# decap and fill after routing
filler_placement -prefix TRIAL_DECAP_ [concat $decap_cells $filler_cells]
global_connect
check_placement -verbose
write_def $trial_dir/decap.def

set decap_after [decap_count]
set decap_area 0.0
set masters {}
foreach inst [$block getInsts] {
  if {[string match TRIAL_DECAP_* [$inst getName]]} {
    set master [$inst getMaster]
    dict incr masters [$master getName]
    if {[$master getName] in $decap_cells} {
      set decap_area [expr {$decap_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
}
dict for {name count} $masters {
  puts "decap trial: placed $count $name"
}
puts [format "decap trial: stage %s, decap cells before %d, after %d, placed %d (%.0f um2)" \
  $stage $decap_before $decap_after [expr {$decap_after - $decap_before}] $decap_area]
