source flow/common.tcl

set database $::env(HOLD_DB)
set report $::env(HOLD_REPORT)
set corners fast
if {[info exists ::env(HOLD_CORNERS)] && $::env(HOLD_CORNERS) ne ""} {
  set corners $::env(HOLD_CORNERS)
}
set before_report ""
if {[info exists ::env(HOLD_BEFORE)] && $::env(HOLD_BEFORE) ne ""} {
  set before_report $::env(HOLD_BEFORE)
}
if {![file exists $database]} {
  stage_fail "no database $database"
}

read_libraries $corners
read_db $database
set ::clock_tree_built 1
read_all_modes $all_modes $corners

# With one corner loaded the first mode keeps no scene of its own, so it gets
# one here.
set first_mode [lindex $all_modes 0]
set scene_names {}
foreach scene [sta::scenes] {
  lappend scene_names [$scene name]
}
if {[llength $corners] == 1} {
  define_scene ${first_mode}_$corners -mode $first_mode -liberty $corner_libs($corners)
  lappend scene_names ${first_mode}_$corners
}

# parasitics of a routed database by default; placement estimates for a
# database of an earlier stage
set parasitics extracted
if {[info exists ::env(HOLD_PARASITICS)] && $::env(HOLD_PARASITICS) ne ""} {
  set parasitics $::env(HOLD_PARASITICS)
}
switch -- $parasitics {
  extracted {
    set_routing_layers -signal $signal_layers
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  }
  placement {
    estimate_parasitics -placement
  }
  spef {
    if {[llength $corners] != 1 || ![file exists $::env(HOLD_SPEF)]} {
      stage_fail "a SPEF is read for one corner at a time: corners $corners, file $::env(HOLD_SPEF)"
    }
    read_spef $::env(HOLD_SPEF)
  }
  default {
    stage_fail "unknown parasitics $parasitics"
  }
}

# a wider margin lists more endpoints, for correlation between stages
if {[info exists ::env(HOLD_LIST_MARGIN)] && $::env(HOLD_LIST_MARGIN) ne ""} {
  set hold_margin $::env(HOLD_LIST_MARGIN)
}

source flow/hold_report.tcl
hold_endpoint_report $report $database $corners $hold_margin $before_report
