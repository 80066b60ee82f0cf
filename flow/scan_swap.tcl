source flow/common.tcl

load_stage 2_pdn
set block [block_of]
set db [ord::get_db]

# scan_en reaches the core only through its pad
set scan_pad [lindex [lmap inst [instances_of_master sg13g2_IOPadIn] {
  expr {[pad_port $inst] eq "scan_en" ? $inst : [continue]}
}] 0]
if {$scan_pad eq ""} {
  stage_fail "no input pad for scan_en"
}
set scan_enable [[$scan_pad findITerm p2c] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_enable]
  [$scan_pad findITerm p2c] connect $scan_enable
}

# The kit has no pin-compatible scan flop, so each flop is rebuilt under
# its own name with the same nets and its scan enable on scan_en.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists scan_twin($master_name)]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $scan_twin($master_name)] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$inst findITerm SCE] eq "NULL"} {
    puts "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    incr plain
  }
}
if {$plain > 0} {
  stage_fail "$plain sequential cells cannot join a chain"
}

global_connect
save_stage 3_scan_swap
