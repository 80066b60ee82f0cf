# Chains were stitched in placement order before the clock tree existed, so
# neighbours on a chain often sit on different leaves of the tree, up to
# 0.3 ns apart at the fast corner, and each such hop needs hold cells. Within
# every run of a chain between lockup latches, the flops are regrouped by
# clock leaf: the leaves keep the order in which the chain first reached them,
# and a leaf's flops follow one another. Leaves behind the same clock gate
# follow one another too, because a hop between two gates' subtrees shares
# only the top of the tree, and the derates on the rest cost it hold cells. The first and last unit of each run
# stay in place, so the scan ports, the lockup latches and the scan-out muxes
# keep their connections. A synchronizer's first stage stays ahead of the flop
# that it feeds.

# a scan-out mux drives an output pad, maybe through buffers, inverters and delay cells;
# functional muxes can take a flop's Q on A1
proc drives_pad {inst} {
  set nets [list [[$inst findITerm X] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_IOPad* $master]} {
        return 1
      }
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
}

# next element of a chain behind a net, through the buffers and inverter
# pairs that repair put in
proc scan_load {net} {
  global lockup_latch
  set found {}
  set nets [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry current inverted
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set element ""
      if {$pin eq "SCD" && [$inst findITerm SCE] ne "NULL"} {
        set element flop
      } elseif {$pin eq "D" && $master eq $lockup_latch} {
        set element latch
      } elseif {$pin eq "A1" && [string match sg13g2_mux2_* $master] && [drives_pad $inst]} {
        set element end
      }
      if {$element ne ""} {
        if {$inverted} {
          stage_fail "scan reorder: [$inst getName] takes the chain inverted"
        }
        lappend found [list $element $inst]
        continue
      }
      set output ""
      if {$pin eq "A" && ([string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master])} {
        set output X
        set flip 0
      } elseif {$pin eq "A" && [string match sg13g2_inv_* $master]} {
        set output Y
        set flip 1
      }
      if {$output eq ""} {
        continue
      }
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
        dict set seen [$next getName] 1
        lappend nets [list $next [expr {$inverted ^ $flip}]]
      }
    }
  }
  if {[llength $found] != 1} {
    stage_fail "scan reorder: net [$net getName] leads to [llength $found] chain elements"
  }
  return [lindex $found 0]
}

# the clock gate above a leaf net, or the root
proc leaf_gate {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return root
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      return [$inst getName]
    }
    if {![string match sg13g2_buf_* $master]} {
      return root
    }
    set net [[$inst findITerm A] getNet]
  }
  return root
}

proc scan_runs {scan_in} {
  global synchronizer_first_stage
  set runs {}
  set run {}
  set net $scan_in
  for {set step 0} {$step < 100000} {incr step} {
    lassign [scan_load $net] kind inst
    if {$kind eq "end"} {
      lappend runs $run
      return $runs
    }
    if {$kind eq "latch"} {
      lappend runs $run
      set run {}
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set unit [list $inst]
    set net [[$inst findITerm Q] getNet]
    if {[regexp $synchronizer_first_stage [$inst getName]]} {
      lassign [scan_load $net] kind follower
      if {$kind ne "flop"} {
        stage_fail "scan reorder: synchronizer stage [$inst getName] is not followed by a flop"
      }
      lappend unit $follower
      set net [[$follower findITerm Q] getNet]
    }
    lappend run $unit
  }
  stage_fail "scan reorder: chain from [$scan_in getName] does not end"
}

set reorder_moved 0
set reorder_flops 0
for {set k 0} {$k < $scan_chains} {incr k} {
  set port_in [format "lane%d_data\[%d\]" [expr {$k / 2}] [expr {$k % 2}]]
  set scan_in ""
  foreach inst [instances_of_master sg13g2_IOPad*] {
    if {[pad_port $inst] eq $port_in} {
      set scan_in [[$inst findITerm p2c] getNet]
    }
  }
  if {$scan_in eq "" || $scan_in eq "NULL"} {
    stage_fail "scan reorder: no scan-in net for chain $k"
  }
  foreach run [scan_runs $scan_in] {
    foreach unit $run {
      incr reorder_flops [llength $unit]
    }
    if {[llength $run] < 4} {
      continue
    }

    # leaves in the order of the chain's first visit
    set leaves {}
    set members [dict create]
    foreach unit [lrange $run 1 end-1] {
      set leaf [[[lindex $unit 0] findITerm CLK] getNet]
      set key [$leaf getName]
      if {![dict exists $members $key]} {
        lappend leaves $key
      }
      dict lappend members $key $unit
    }
    set gates {}
    set gate_leaves [dict create]
    foreach key $leaves {
      set gate [leaf_gate [[block_of] findNet $key]]
      if {![dict exists $gate_leaves $gate]} {
        lappend gates $gate
      }
      dict lappend gate_leaves $gate $key
    }
    set order [list [lindex $run 0]]
    foreach gate $gates {
      foreach key [dict get $gate_leaves $gate] {
        lappend order {*}[dict get $members $key]
      }
    }
    lappend order [lindex $run end]

    # stitch in the new order, touching only the hops that change
    for {set index 1} {$index < [llength $order]} {incr index} {
      set source [[[lindex [lindex $order [expr {$index - 1}]] end] findITerm Q] getNet]
      set scd [[lindex [lindex $order $index] 0] findITerm SCD]
      if {[$scd getNet] ne $source} {
        $scd disconnect
        $scd connect $source
        incr reorder_moved
      }
    }
  }
}
puts "scan reorder: $reorder_flops chain flops, $reorder_moved scan inputs reconnected"
