set run $::env(POWER_RUN)
set out_file $::env(KINDS_OUT)

# the power check's libraries, database, parasitics and port loads
set script [open $run/power/power.tcl]
set text [read $script]
close $script
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libs]} {
  puts "power kinds: FAIL: no library list in $run/power/power.tcl"
  exit 1
}
set libs [lmap lib $libs { string trim $lib \" }]
foreach lib $libs { read_liberty $lib }
read_db $run/layout/final.odb

set spef [glob -nocomplain $run/parasitics/*.spef]
if {[llength $spef] != 1} {
  puts "power kinds: FAIL: expected one SPEF in $run/parasitics, found [llength $spef]"
  exit 1
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER [lindex $spef 0]] 1]
read_spef [lindex $spef 0]
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

set out [open $out_file w]
foreach lib $libs { puts $out "library\t$lib" }

# connectivity of every instance with signal pins
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set name [string map {\\ {}} [$net getName]]
    if {[$iterm isOutputSignal]} {
      lappend outputs $name
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $name
    }
  }
  if {$outputs eq {} && $inputs eq {}} continue
  set master [$inst getMaster]
  set class [expr {[$master isBlock] ? "macro" : "cell"}]
  puts $out [join [list instance [string map {\\ {}} [$inst getName]] [$master getName] $class [join $outputs " "] [join $inputs " "]] \t]
  incr count
}

# Register clock pins with the slews that the power calculation reads. No
# clock is defined here, as in the power check, so the slews come from the
# delay calculation alone.
set registers 0
foreach inst [all_registers -cells] {
  foreach pin [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
    puts $out [join [list clock_pin [string map {\\ {}} [get_full_name $inst]] [get_property $pin lib_pin_name] \
      [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] \t]
    incr registers
  }
}
close $out

puts "power kinds: $count instances, $registers register clock pins"
if {$count == 0 || $registers == 0} {
  puts "power kinds: FAIL: nothing found in $run/layout/final.odb"
  exit 1
}
