# Power grid

source $::env(FLOW_DIR)/scripts/common.tcl
read_db $level_dir/2_floorplan.odb

source $flow_dir/$level/pdn.tcl

save_stage $level_dir/3_pdn.odb
