# Partition ECO settings

# The ECO stage repairs what the routed database still misses, with the stage's
# defaults. The first full pass held it back while its single routing pass left
# violations that each ECO reroute would have met again.
