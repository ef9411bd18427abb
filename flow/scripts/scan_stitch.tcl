# Scan chain stitching by place

set block [ord::get_db_block]

# Order places in bands of rows, alternating direction from band to band
proc serpentine {entries band} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y inst
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Split an ordered list into count runs of near equal length
proc split_runs {items count} {
  set runs {}
  set total [llength $items]
  for {set index 0} {$index < $count} {incr index} {
    lappend runs [lrange $items [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
  }
  return $runs
}

# Drop a buffer or tie cell left driving nothing once a scan port is rewired
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]]} return
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads} return
  foreach inst $drivers {
    if {[string match {BUF*} [[$inst getMaster] getName]] || [string match {TIE*} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}

# Collect scan flip-flops
# A synchroniser's second stage is stitched right after its first, so that no
# chain ends on a first stage and the first stage feeds nothing else in shift.
set rising {}
set falling {}
set follower {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} continue
  set name [$inst getName]
  if {[string match *u_second $name]} {
    set first [$block findInst [regsub {u_second$} $name u_first]]
    if {$first ne "NULL" && [string match SDF* [[$first getMaster] getName]]} {
      dict set follower $first $inst
      continue
    }
  }
  lassign [$inst getLocation] x y
  if {[string match SDFL* $master]} {
    lappend falling [list $x $y $inst]
  } else {
    lappend rising [list $x $y $inst]
  }
}

# Order each chain: falling-edge flops first, so that every shift moves one bit
set band [expr {int(4.32 * 1000)}]
set count [llength $scan_chains]
set falling_runs [split_runs [serpentine $falling $band] $count]
set rising_runs [split_runs [serpentine $rising $band] $count]

# Stitch from scan_in to scan_out
foreach chain $scan_chains falling_run $falling_runs rising_run $rising_runs {
  set previous [port_net $block "scan_in\[$chain\]"]
  set length 0
  foreach inst [concat $falling_run $rising_run] {
    set members [list $inst]
    if {[dict exists $follower $inst]} { lappend members [dict get $follower $inst] }
    foreach member $members {
      [$member findITerm SI] connect $previous
      set output [$member findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$member getName]_scan_out"]
        $output connect $net
      }
      set previous $net
      incr length
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    remove_dead_driver $old
  }
  $port connect $previous
  report_line scan.txt "chain $chain length $length falling [llength $falling_run]"
}
