# Partition ECO settings

# The stage runs with the defaults: it passes the routed database on unchanged
# when nothing fails at any loaded corner, and otherwise repairs and routes the
# changes again. Up to the ninth pass it was held, since the capped routes still
# carried the router's violations; with the clock nets on M4 to M6 the route
# ends clean in about a quarter of an hour, so an ECO's reroute costs little.

# Repair the scan enable's slew with scan_en free, with 35% of slew margin, and
# again after the hold repair
# Both modes hold scan_en by case analysis, so the resizer left its nets alone:
# after the ninth pass's clean route, 125 pins read over the 320 ps limit at SS,
# every one a scan enable (SE) pin of a clock gate or a flop, up to 442 ps, and the
# stage's repair_design added no buffer for them. In a trial on that database,
# repair_design with scan_en free and no margin left 63 of them, and with 20% of
# margin none (147 buffers); with scan_en held again no pin stayed over the limit.
# In the tenth pass, at 20% in both sessions, the func session took the routed
# partition from 552 slew pins to 57 and the shift session to 14, every one an SE
# pin of a window address gate on one net of 47 loads (67 fF, 36 fF of it wire)
# from a BUFx16f whose own input read 320.9 ps: the reroute after each repair made
# the buffered nets about 28% slower than the repair's estimate.
set eco_free_ports {scan_en}
set eco_design_args {-slew_margin 35}
set eco_design_after_hold 1

# Route every net again from its guides after the repair
# With the scan-enable buffers (185 in function mode) the router stopped in its
# pass 2 on a pin of an untouched flop without an access point (DRT-1231,
# u_window/g_entry[28].entry_address[8] SI), with 239 violations left; the whole
# route takes about ten minutes on fourteen threads.
set eco_reroute_all 1
