Pin access to rotated banks
===========================

The plan puts the banks in two tiers, rotated so that their pins face a datapath
channel, and keeps one row of upright banks as the fallback. Before the top floorplan
was written, one ``fakeram7_256x256`` was placed in a small design with a few hundred
cells wired to its pins, and routed in detail, upright (R0) and rotated (R90), with the
rotated macro's origin moved in small steps to put its pins on other track offsets.

::

    [ERROR DRT-0073] No access point for u_ram/rd_out[0] (fakeram7_256x256).

Every rotated placement stopped with this error, at each of the offsets tried, while
the upright macro routed. Rotated, the macro's M4 pins run across the M4 preferred
direction and the router finds no legal via onto them. The top therefore takes the
fallback: the eight banks stand upright in one row behind the partitions, group 0 west
of the spine (mirrored) and group 1 east of it, each with its pin edge facing the
spine, and each bank's y on a multiple of 0.048 um so that its M4 pins lie on M4
tracks.
