# ASAP7 kit settings

set platform $::env(FLOW_HOME)/platforms/asap7
set kit_dir $::env(FLOW_BUILD)/kit

# Technology and cell views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_flavors {L R SL}
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Liberty of every flavor at one corner (SS, TT or FF)
proc cell_libs {corner {flavors {L R SL}}} {
  global platform kit_dir
  set libs {}
  foreach vt $flavors {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] name date
      lappend libs $kit_dir/asap7sc7p5t_${name}_${vt}VT_${corner}_nldm_${date}.lib
    }
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $libs
}

# SRAM views; the fakeram Liberty has a typical view only
set sram_masters {fakeram7_256x256 fakeram_256x64}
set sram_lefs [lmap m $sram_masters {string cat $platform/lef/$m.lef}]
set sram_libs [lmap m $sram_masters {string cat $platform/lib/NLDM/$m.lib}]

# Cells kept out of mapping and repair
# DFFHQx4 and DFFLQx4 have no scan twin, and the xp and x1p sizes crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Site, tap and tie cells
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set row_height 0.270
set site_width 0.054

# Wire parasitics per layer, from the platform's correlation
proc set_kit_rc {} {
  global platform
  source $platform/setRC.tcl
  # Estimate clock wires on M5 rather than the platform's averaged clock RC
  set_wire_rc -clock -layer M5
}
