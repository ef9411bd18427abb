# Top floorplan settings

set die_width 716.04
set die_height 244.08
set core_margin 1.08
set macro_halo 2
set route_layers {M2 M7}
set pin_layers {M3 M5 M7}

# Macro plan (um)
set channel_width 4.0
set fabric_width 48.0
set strip_height 12.0
set spine_width 130.0
set bank_channel 10.0
set meta_gap 20.0
