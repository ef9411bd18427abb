# Top pins

# Place each port's stream pins on the south edge, right below its partition's pins
foreach inst $partitions {
  regexp {u_port([0-9]+)} [$inst getName] -> index
  set origin [expr {[lindex [$inst getLocation] 0] / 1000.0}]
  foreach mterm [$partition_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    if {[$box yMin] != 0} continue
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set x [expr {$origin + ([$box xMin] + [$box xMax]) / 2000.0}]
    place_edge_pin "p${index}_[$mterm getName]" $layer $x 0
  }
}

# Place the fabric port under the fabric entry, requests first
set fabric_pins [port_bits {fab_req_valid fab_req_ready fab_req_addr[*] fab_req_tag[*] fab_rsp_valid fab_rsp_tag[*] fab_rsp_data[*]}]
place_edge_pins $fabric_pins south $pin_layers [expr {$fabric_west + 0.5}] [expr {$fabric_east - 0.5}]

# Place clk_core over the spine's middle, where the divider sits at its root
set clock_slot [lindex [track_slots M5 [expr {$fabric_center - 0.1}] [expr {$fabric_center + 0.1}] 1] 0 0]
place_edge_pin clk_core M5 $clock_slot $die_height

# Place controls and scan west of it, the register port east of it
set west_pins [port_bits {scan_clk div_sync rst_n rst_mgmt_n scan_mode scan_en scan_in[*] scan_out[*]}]
set east_pins [port_bits {clk_mgmt mgmt_req mgmt_we mgmt_addr[*] mgmt_wdata[*] mgmt_ack mgmt_rdata[*]}]
place_edge_pins $west_pins north $pin_layers [expr {$fabric_center - 30.0}] [expr {$fabric_center - 1.0}]
place_edge_pins $east_pins north $pin_layers [expr {$fabric_center + 1.0}] [expr {$fabric_center + 30.0}]
