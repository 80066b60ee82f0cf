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

# least setup slack over every scene
proc worst_setup_slack {} {
  set worst 1e30
  foreach scene [sta::scenes] {
    set slack [worst_slack -max -scene [$scene name]]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Marks don't-touch every signal net whose driver's setup slack is above the
# threshold, so that a repair reaches only the others; returns the nets marked.
# Nets driven by ports, clock nets and nets already marked are left as they are.
proc hold_back_nets_above {threshold} {
  set held {}
  foreach net [[block_of] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      continue
    }
    set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$pin eq "" || [get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack > $threshold} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

# slew margin on the nets of paths within the window of the worst setup slack
proc repair_slew_near_worst {} {
  global repair_slew_margin repair_slew_window
  set threshold [expr {[worst_setup_slack] + $repair_slew_window}]
  set held [hold_back_nets_above $threshold]
  puts [format "slew repair: margin %d%% on nets with slack below %.3f ns, %d nets held back" \
    $repair_slew_margin $threshold [llength $held]]
  repair_design -slew_margin $repair_slew_margin
  foreach net $held {
    $net setDoNotTouch 0
  }
}
