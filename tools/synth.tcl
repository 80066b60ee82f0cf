# run from the project root; inputs come from the environment that tools.mk sets

set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $::env(DESIGN_TOP) {*}$boxes {*}$::env(RTL_FILES)

# registers pair by name with the RTL for sign-off and equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

link_design $::env(DESIGN_TOP)

# the scan_en pad drives nothing until scan insertion, and must stay
set_dont_touch [get_cells {u_pad_*}]

# the board load sits on the pad pins; nothing may be put between pad and port
set_dont_touch [get_nets -of_objects [get_ports *]]
read_sdc -read_dir constraints $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_netlist -flat $out/$::env(DESIGN_TOP).v

report_results
stat
report_checks -path_count 10
