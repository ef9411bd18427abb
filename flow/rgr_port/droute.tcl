# Partition detailed routing settings

# The router runs all its passes. At the first full pass's outline (79.92 x 144.72 um,
# about 68% after the hold repair) its first pass left about 41,000 violations and
# the second had reached 10% after 25 minutes, so that pass stopped after the first;
# the partition now has the outline that the 58% target gives.
