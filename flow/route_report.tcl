# Sourced by the routing stages: slack at each corner, cell area and the
# stage's own figures into reports/STAGE.txt.

proc stage_summary {stage figures} {
  global report_dir
  set lines {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    lappend lines [format "%s %s setup=%.3f tns=%.3f hold=%.3f" $stage $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner]]
  }
  set area 0.0
  foreach inst [[block_of] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isFiller]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  lappend lines [format "%s cell_area_um2=%.0f %s" $stage $area $figures]
  set channel [open $report_dir/$stage.txt w]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  close $channel
}
