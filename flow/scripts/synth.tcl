# Synthesis

yosys -import
set flow_dir $::env(FLOW_DIR)
set level $::env(FLOW_LEVEL)
set level_dir $::env(FLOW_BUILD)/$level
source $flow_dir/settings/kit.tcl
source $flow_dir/$level/level.tcl
source $flow_dir/$level/synth.tcl
file mkdir $level_dir/reports

# Read kit cells and SRAMs as boxes for the wrappers that instantiate them
foreach lib [concat [cell_libs SS] $sram_libs] {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

# Read the RTL with the package first
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top_module]
foreach module $blackbox_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top $top_module

# Flatten with the RTL's instance path in every name
flatten -separator /
synth -top $top_module -noabc
opt_clean -purge

# Name each register after the signal it holds
splitnets
yosys rename -wire {t:$_*DFF*}

# Map registers to the flavor of the clock tree, logic by delay
set mapped_libs [cell_libs SS L]
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex $mapped_libs end] {*}$dont_use_args
opt

set constraints $level_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
set liberty_args {}
foreach lib $mapped_libs {
  lappend liberty_args -liberty $lib
}
abc -script $flow_dir/scripts/abc.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $abc_period

# Clean up for the netlist reader
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Drop the parameters of hardened partitions, which are instantiated without overrides
foreach module $blackbox_modules {
  foreach parameter $blackbox_parameters {
    setparam -unset $parameter t:$module
  }
}

# Report and write
tee -o $level_dir/reports/synth_check.txt check -mapped
set stat_args {}
foreach lib [concat [cell_libs SS] $sram_libs] {
  lappend stat_args -liberty $lib
}
tee -o $level_dir/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $level_dir/1_synth.v
