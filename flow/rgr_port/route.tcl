# Partition routing settings

# Keep a share of each layer's tracks free for detailed routing, most on M2 and M3
# On the first full pass's outline (about 68% after the hold repair) 25% on every
# layer did not converge: the stream pins on the south edge and the hold delay
# chains on the stream inputs crowd the bottom 20 um. On this outline 15% on every
# layer routed globally without overflow, but the detailed router's first pass
# then left 34,663 violations, nearly all on M2 and M3. With 40% on M2 and 30% on
# M3 the global route still has no overflow, at 68% of M3 and 2.5% more wire, and
# moves about a fifth of the M2 and a tenth of the M3 demand to M4 to M6.
# In the ninth pass M3 carried 66% of its free tracks and M5 44% at global route,
# and M3 spacing was the router's second fault after pass 1 (990 of 5,178); 45%
# kept free on M3 and 10% on M5 moves about a fifth of the M3 demand to M5, without
# overflow.
set layer_adjustments {M2 0.5 M3 0.45 M4 0.15 M5 0.1 M6 0.1}

# ASAP7 has no antenna rules
set antenna_iterations 0
