# Scan flip-flops

source $::env(FLOW_DIR)/scripts/common.tcl
read_db $level_dir/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each plain flip-flop for its scan twin of the same flavor and drive
# Flip-flops with an asynchronous set or reset have no twin and stay out of the chains.
set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set enable [port_net $block scan_en]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]+x[0-9])_ASAP7_75t_(L|R|SL)$} $master -> base flavor]} continue
  if {![dict exists $twins $base]} {
    dict incr kept $master
    continue
  }
  set twin [$db findMaster [dict get $twins $base]_ASAP7_75t_$flavor]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable
  incr swapped
}
global_connect

file delete $level_dir/reports/scan.txt
report_line scan.txt "scan_flops $swapped"
dict for {master count} $kept {
  report_line scan.txt "kept $master $count"
}
save_stage $level_dir/4_scan.odb
