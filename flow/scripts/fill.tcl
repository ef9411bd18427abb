# Filler cells

source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/backend.tcl
source $flow_dir/scripts/fillers.tcl
read_db $level_dir/9_repair.odb

# Fill the rows with plain fillers
# Decap cells carry M1 shapes of their own, which can break spacing to routed wires.
filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage $level_dir/10_fill.odb

# Extract the parasitics that the ECO times with, after the database is written
define_process_corner -ext_model_index 0 X
read_corner_libs SS
extract_parasitics -ext_model_file $rcx_rules
write_spef $level_dir/10_fill.spef
