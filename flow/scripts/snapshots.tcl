# Router snapshots

# Keep the router's database after each of its passes, where the level sets
# route_snapshots, in $level_dir/FOLDER/drt_iterN.odb, so that a long route can be
# read while it runs and a pass's state can be examined later; the stage's output
# is still the database after its last pass. Gives the marker report step to use.
proc keep_router_snapshots {folder} {
  global level_dir route_snapshots
  if {!([info exists route_snapshots] && $route_snapshots)} { return 10 }
  set snapshots $level_dir/$folder
  file delete -force $snapshots
  file mkdir $snapshots
  detailed_route_debug -snapshot_dir $snapshots
  set_debug_level DRT snapshot 1
  return 1
}
