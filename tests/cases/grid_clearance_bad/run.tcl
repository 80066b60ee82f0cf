source flow/grid_clearance.tcl

# A VDD strap on TopMetal2 widened from 4 to 20 um comes 3 um from a VSS
# strap, and a new via sticks out of its crossing by 1 um. Units are nm.
set shapes {
  {TopMetal2 VDD 0 0 200000 4000 strap}
  {TopMetal2 VSS 0 15000 200000 19000 strap}
  {TopMetal1 VDD 100000 -50000 104000 50000 strap}
}
set added {
  {TopMetal2 VDD 0 -8000 200000 12000 {0 0 200000 4000}}
  {TopMetal2 VDD 99000 -1000 105000 3000 {100000 -8000 104000 12000} via}
}
set faults [clearance_faults $added $shapes 5000 1000]
foreach fault $faults {
  puts "grid clearance: $fault"
}
if {[llength $faults] > 0} {
  puts "grid clearance: FAIL [llength $faults] faults"
  exit 1
}
puts "grid clearance: PASS"
