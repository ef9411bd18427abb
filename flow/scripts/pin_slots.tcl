# Pin slots on the die edge

# Track positions of a vertical layer between two x coordinates, every step tracks
proc track_slots {layer x_low x_high step} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set slots {}
  set count 0
  foreach x [$grid getGridX] {
    set um [expr {$x / 1000.0}]
    if {$um < $x_low || $um > $x_high} continue
    if {$count % $step == 0} { lappend slots [list $um $layer] }
    incr count
  }
  return $slots
}

# Spread pins west to east over the tracks of several layers, in the order given
proc place_edge_pins {pins edge layers x_low x_high {step 2}} {
  set slots {}
  foreach layer $layers {
    lappend slots {*}[track_slots $layer $x_low $x_high $step]
  }
  set slots [lsort -real -index 0 $slots]
  set count [llength $pins]
  if {$count > [llength $slots]} {
    error "[llength $slots] slots for $count pins between $x_low and $x_high"
  }
  set y [expr {$edge eq "south" ? 0.0 : [lindex [ord::get_die_area] 3]}]
  set ratio [expr {double([llength $slots]) / $count}]
  set index 0
  foreach pin $pins {
    lassign [lindex $slots [expr {int(($index + 0.5) * $ratio)}]] x layer
    place_edge_pin $pin $layer $x $y
    incr index
  }
}

proc place_edge_pin {pin layer x y} {
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 1000.0}]
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list $width 0.216] -force_to_die_boundary
}

# Port names of a group, bits in ascending order
proc port_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set group [lmap port [get_ports $pattern] {get_full_name $port}]
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}
