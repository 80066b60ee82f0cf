# OpenROAD cannot read the router's own database, so sign-off gets one that
# OpenROAD writes from the final DEF with every view, the pads' included.
source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set final_dir $::env(FLOW_DIR)/final
set source_def $final_dir/$design_top.def
set target_odb $final_dir/${design_top}_signoff.odb
if {[info exists ::env(EXPORT_DEF)]} {
  set source_def $::env(EXPORT_DEF)
  set target_odb $::env(EXPORT_ODB)
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $pdk/sg13g2_sram/lef/$lane_sram.lef
read_lef $platform/lef/$bank_sram.lef
read_lef views/process_monitor.lef
read_def $source_def
write_db $target_odb
