source flow/common.tcl

load_stage 11_finish $timing_corners
set ::clock_tree_built 1
read_all_modes $all_modes $timing_corners

# hand-off views; extraction comes last, because it drops the router's patches
set final_dir $flow_dir/final
file mkdir $final_dir
write_db $final_dir/$design_top.odb
write_def $final_dir/$design_top.def
write_verilog $final_dir/$design_top.v
write_verilog -include_pwr_gnd $final_dir/${design_top}_power.v
foreach mode $all_modes {
  write_sdc -mode $mode $final_dir/${design_top}_$mode.sdc
}
save_stage 12_grid_eco
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$design_top.spef
