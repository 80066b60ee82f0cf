source flow/settings.tcl

proc handoff_fail {message} {
  puts "HANDOFF ERROR: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    handoff_fail "environment variable $name is not set"
  }
  return $::env($name)
}

set view [setting HANDOFF_VIEW]
set target [setting HANDOFF_OUT]
set commit [setting HANDOFF_COMMIT]
set pdk [setting PDK_ROOT]/ihp-sg13g2/libs.ref

proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    handoff_fail "missing or empty input $path"
  }
}

# Any warning or error while constraints or parasitics are read stops the
# run. OpenROAD's with_output_to_variable runs its body in its own scope and
# swallows errors, so the output is caught here instead.
proc read_clean {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed || [regexp -nocase {warning|error} $messages]} {
    handoff_fail "$command: [string trim "$result $messages"]"
  }
}

# The view is written beside its target and renamed once it has its commit
# line, so that a failed run leaves no view behind.
proc finish_view {scratch comment_start comment_end} {
  global target commit design_top
  require_file $scratch
  set input [open $scratch r]
  set body [read $input]
  close $input
  set output [open $target.partial w]
  puts $output [string trimright "$comment_start $design_top hand-off view, commit $commit $comment_end"]
  puts -nonewline $output $body
  close $output
  file rename -force $target.partial $target
  file delete $scratch
  puts "wrote $target"
}

array set corner_libs [list \
  slow_1p08V_125C [list \
    $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $pdk/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $pdk/sg13g2_sram/lib/${lane_sram}_slow_1p08V_125C.lib \
    $pdk/sg13g2_sram/lib/${bank_sram}_slow_1p08V_125C.lib \
    views/process_monitor_slow.lib] \
  typ_1p20V_25C [list \
    $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $pdk/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $pdk/sg13g2_sram/lib/${lane_sram}_typ_1p20V_25C.lib \
    $pdk/sg13g2_sram/lib/${bank_sram}_typ_1p20V_25C.lib \
    views/process_monitor_typ.lib] \
  fast_1p32V_m40C [list \
    $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $pdk/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $pdk/sg13g2_sram/lib/${lane_sram}_fast_1p32V_m55C.lib \
    $pdk/sg13g2_sram/lib/${bank_sram}_fast_1p32V_m55C.lib \
    views/process_monitor_fast.lib]]

if {$view ni {lef liberty}} {
  handoff_fail "unknown view '$view', expected lef or liberty"
}

# libraries of the corner
if {$view eq "liberty"} {
  set corner [setting HANDOFF_CORNER]
  if {![info exists corner_libs($corner)]} {
    handoff_fail "unknown corner '$corner', expected one of [lsort [array names corner_libs]]"
  }
  foreach lib $corner_libs($corner) {
    require_file $lib
    read_liberty $lib
  }
}

set database [setting HANDOFF_ODB]
require_file $database
read_db $database
if {[[ord::get_db_block] getName] ne $design_top} {
  handoff_fail "$database holds [[ord::get_db_block] getName], not $design_top"
}

# abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $target.body
  finish_view $target.body "#" ""
  exit 0
}

# timing view of one corner
set constraints [setting HANDOFF_SDC]
set parasitics [setting HANDOFF_SPEF]
require_file $constraints
require_file $parasitics
read_clean {read_sdc $constraints}
set_propagated_clock [all_clocks]

# A net name that the parasitics do not match would keep its ideal wire.
read_clean {read_spef $parasitics}

write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $target.body
finish_view $target.body "/*" "*/"
