source flow/common.tcl

load_stage 5_scan_stitch
read_mode_constraints $::env(MODE)
require_constrained
