# Floorplan

source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/$level/floorplan.tcl
source $flow_dir/scripts/pin_slots.tcl

# Read views and the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs [partition_lefs]] {
  read_lef $lef
}
read_corner_libs SS
read_verilog $level_dir/1_synth.v
link_design $top_module
read_stage_sdc func

# Create the die, rows and tracks
set die [list 0 0 $die_width $die_height]
set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area $die -core_area $core -site $site
source $platform/openRoad/make_tracks.tcl

# Place macros, then pins against them
if {[file exists $flow_dir/$level/macros.tcl]} {
  source $flow_dir/$level/macros.tcl
}
source $flow_dir/$level/pins.tcl

# Insert well taps and end caps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_line floorplan.txt "die_um $die_width x $die_height"
report_line floorplan.txt "core_area_um2 [format %.1f [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]]"
save_stage $level_dir/2_floorplan.odb
