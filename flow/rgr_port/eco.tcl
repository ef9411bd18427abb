# Partition ECO settings

# The stage runs with the defaults: it passes the routed database on unchanged
# when nothing fails at any loaded corner, and otherwise repairs and routes the
# changes again. Up to the ninth pass it was held, since the capped routes still
# carried the router's violations; with the clock nets on M4 to M6 the route
# ends clean in about a quarter of an hour, so an ECO's reroute costs little.
