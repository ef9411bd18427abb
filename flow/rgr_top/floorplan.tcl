# Top floorplan settings

# Eight partitions of 86.4 um, six channels, the fabric entry and the core margins,
# with 2.52 um to spare
set die_width 767.88
# The banks stand in two tiers of two columns on each side of the spine, so the
# band above the partitions holds the strip and two bank heights of 84 um; the
# partitions are 155.52 um tall. The core is 1,458 rows of 0.27 um.
set die_height 395.82
set core_margin 1.08
set macro_halo 2
set route_layers {M2 M7}
# Clock nets route on M4 to M7, the layers that the tree stage's estimate (M5)
# stands for. On M2 to M7 the third pass's trial global route made the trees 90
# to 170 ps longer than estimated and put up to 70 ps between the clocks' means;
# on M4 to M7 the clocks stayed within 40 ps of each other.
set clock_route_layers {M4 M7}
set pin_layers {M3 M5 M7}

# Macro plan (um)
set channel_width 4.0
set fabric_width 48.0
# Every partition's top-side buses run along the strip to the spine, and the
# global route left the channel between the bank tiers all but unused, so the
# tiers stand halo to halo and the strip takes the height
set strip_height 66.1
set spine_width 130.0
set bank_channel 14.0
set meta_gap 20.0
