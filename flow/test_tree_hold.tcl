# Hold cells on paths between the clock trees. A hold cell is charged to the
# tree of the register that launches its path and of the one that captures
# it, so that hold padding owed to the offsets between the core tree and the
# trees behind the link and SPI muxes shows apart from the rest.

source flow/common.tcl
load_stage $::env(HOLD_STAGE)
set block [block_of]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# first mux or pad upstream of a register's clock pin
proc tree_of {inst} {
  set clock NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GATE A_CLK}} {
      set clock $iterm
      break
    }
  }
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return other
  }
  set net [$clock getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return undriven
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_mux2_* $master]} {
      return [expr {[string match *link* [$cell getName]] ? "link" : "spi"}]
    }
    if {[string match sg13g2_IOPad* $master]} {
      return core
    }
    set upstream NULL
    foreach pin {CLK A} {
      set iterm [$cell findITerm $pin]
      if {$iterm ne "NULL"} {
        set upstream [$iterm getNet]
        break
      }
    }
    if {$upstream eq "NULL"} {
      return unknown
    }
    set net $upstream
  }
  return unknown
}

proc is_hold_cell {inst} {
  return [string match hold* [$inst getName]]
}

# through hold cells and buffers to the register or pin behind or ahead
proc register_behind {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set driver [driver_of [$input getNet]]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {[$inst findITerm A] eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc register_ahead {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      return ""
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return ""
    }
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {[$inst findITerm X] eq "NULL" || [$inst findITerm A] eq "NULL"} {
      return ""
    }
  }
  return ""
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  incr total
  set source [register_behind $inst]
  set sink [register_ahead $inst]
  set from [expr {$source eq "" ? "other" : [tree_of $source]}]
  set to [expr {$sink eq "" ? "other" : [tree_of $sink]}]
  dict incr counts "$from $to"
}
set out [open $::env(HOLD_OUT) w]
puts $out "hold cells of stage $::env(HOLD_STAGE): $total"
puts $out [format "%-10s %-10s %6s" launch capture cells]
foreach key [lsort [dict keys $counts]] {
  lassign $key from to
  puts $out [format "%-10s %-10s %6d" $from $to [dict get $counts $key]]
}
close $out
