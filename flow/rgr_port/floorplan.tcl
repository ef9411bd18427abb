# Partition floorplan settings

set die_width 79.92
set die_height 144.72
set core_margin 1.08
set macro_halo 2
set route_layers {M2 M6}
set pin_layers {M3 M5}
