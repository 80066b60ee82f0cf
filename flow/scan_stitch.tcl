source flow/common.tcl

load_stage 4_global_place
read_mode_constraints func
set block [block_of]
set db [ord::get_db]

proc pad_net {port pin} {
  foreach inst [instances_of_master sg13g2_IOPad*] {
    if {[pad_port $inst] eq $port} {
      return [[$inst findITerm $pin] getNet]
    }
  }
  stage_fail "no pad for port $port"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock tree of a flop is named by the first clock mux or pad found
# upstream of its clock pin, through buffers, inverters and clock gates.
proc clock_tree_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "undriven:[$net getName]"
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_mux2_* $master] || [string match sg13g2_IOPad* $master]} {
      return [$source getName]
    }
    set upstream ""
    foreach pin {CLK A} {
      set iterm [$source findITerm $pin]
      if {$iterm ne "NULL"} {
        set upstream [$iterm getNet]
        break
      }
    }
    if {$upstream eq "" || $upstream eq "NULL"} {
      return "[$source getName]"
    }
    set net $upstream
  }
  stage_fail "clock of [$inst getName] is deeper than 32 cells"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops, by clock tree
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    lappend flops $inst
  }
}
set flop_count [llength $flops]
foreach inst $flops {
  lappend tree_flops([clock_tree_of $inst]) $inst
}

# A synchronizer's first stage is followed in its chain by the flop that it
# feeds, so that its output reaches no other flop.
array set follower {}
array set is_follower {}
foreach inst $flops {
  if {![regexp $synchronizer_first_stage [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    stage_fail "synchronizer stage [$inst getName] feeds [llength $loads] flops"
  }
  set follower([$inst getName]) [lindex $loads 0]
  set is_follower([[lindex $loads 0] getName]) 1
}

# Each tree is ordered along rows of bins in alternating direction and cut
# into one piece a chain, so that every chain is short and local.
set bin [dbu 200.0]
proc serpentine_key {inst} {
  global bin
  lassign [location $inst] x y
  set row [expr {$y / $bin}]
  set along [expr {$row % 2 ? -$x : $x}]
  return [list $row $along]
}
proc compare_serpentine {a b} {
  lassign $a row_a along_a
  lassign $b row_b along_b
  if {$row_a != $row_b} {
    return [expr {$row_a < $row_b ? -1 : 1}]
  }
  return [expr {$along_a < $along_b ? -1 : ($along_a > $along_b ? 1 : 0)}]
}

array set chain {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set chain($k) {}
}
set filled 0
foreach tree [lsort [array names tree_flops]] {
  set units {}
  foreach inst $tree_flops($tree) {
    if {[info exists is_follower([$inst getName])]} {
      continue
    }
    set unit [list $inst]
    set name [$inst getName]
    while {[info exists follower($name)]} {
      set next $follower($name)
      lappend unit $next
      set name [$next getName]
    }
    lappend units [list [serpentine_key $inst] $unit]
  }
  set units [lsort -command compare_serpentine -index 0 $units]
  set total 0
  foreach entry $units {
    incr total [llength [lindex $entry 1]]
  }

  # pieces are sized so that the shortest chains so far fill first
  set position 0
  foreach entry $units {
    set unit [lindex $entry 1]
    set target [expr {($filled + $position) * $scan_chains / $flop_count}]
    set k [expr {min($target, $scan_chains - 1)}]
    lappend chain($k) [list $tree $unit]
    incr position [llength $unit]
  }
  incr filled $total
}

# stitch
set latch_master [$db findMaster $lockup_latch]
set tie_master [$db findMaster sg13g2_tiehi]
set latches 0
set lengths {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set port_in [format "lane%d_data\[%d\]" [expr {$k / 2}] [expr {$k % 2}]]
  set port_out [format "out_data\[%d\]" $k]
  set scan_in [pad_net $port_in p2c]

  set out_driver [driver_of [pad_net $port_out c2p]]
  set scan_mux [$out_driver getInst]
  if {![string match sg13g2_mux2_* [[$scan_mux getMaster] getName]]} {
    stage_fail "$port_out is not driven by a scan-out mux"
  }
  set scan_leg [$scan_mux findITerm A1]
  set tied [$scan_leg getNet]
  if {$tied ne "NULL"} {
    set tie_driver [driver_of $tied]
    if {$tie_driver ne "" && ![string match sg13g2_tielo* [[[$tie_driver getInst] getMaster] getName]]} {
      stage_fail "scan leg of [$scan_mux getName] is not tied low"
    }
    $scan_leg disconnect
    if {[llength [$tied getITerms]] == 1 && $tie_driver ne ""} {
      odb::dbInst_destroy [$tie_driver getInst]
      odb::dbNet_destroy $tied
    }
  }

  set previous_net $scan_in
  set previous_tree ""
  set previous_clock ""
  set length 0
  foreach piece $chain($k) {
    lassign $piece tree unit
    foreach inst $unit {
      if {$previous_tree ne "" && $tree ne $previous_tree} {
        # lockup latch, transparent while the launching clock is low
        set latch [odb::dbInst_create $block $latch_master [format "scan_lockup_%d_%d" $k $latches]]
        lassign [location $inst] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect $previous_clock
        set tie [odb::dbInst_create $block $tie_master [format "scan_lockup_tie_%d_%d" $k $latches]]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set high [odb::dbNet_create $block [format "scan_lockup_high_%d_%d" $k $latches]]
        [$tie findITerm L_HI] connect $high
        [$latch findITerm RESET_B] connect $high
        set previous_net [odb::dbNet_create $block [format "scan_lockup_q_%d_%d" $k $latches]]
        [$latch findITerm Q] connect $previous_net
        incr latches
      }
      set scd [$inst findITerm SCD]
      if {[$scd getNet] ne "NULL"} {
        $scd disconnect
      }
      $scd connect $previous_net
      set q [$inst findITerm Q]
      set previous_net [$q getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_q_[$inst getName]"]
        $q connect $previous_net
      }
      set previous_tree $tree
      set previous_clock [[$inst findITerm CLK] getNet]
      incr length
    }
  }
  $scan_leg connect $previous_net
  lappend lengths $length
  puts "scan: chain $k from $port_in to $port_out, $length flops"
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan: $flop_count flops in $scan_chains chains ($shortest to $longest), $latches lockup latches"
if {[expr {$longest - $shortest}] > $scan_balance * $longest} {
  stage_fail "chains differ by more than [expr {100 * $scan_balance}]%"
}

detailed_placement
global_connect
require_constrained
write_verilog $flow_dir/5_scan_stitch.v
save_stage 5_scan_stitch
