# Partition floorplan settings

set die_width 101.52
set die_height 183.06
set core_margin 1.08
set macro_halo 2
set route_layers {M2 M6}
set pin_layers {M3 M5}
