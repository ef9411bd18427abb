# Partition synthesis settings

set blackbox_modules {}
set blackbox_parameters {}
# The fastest clock in the partition is clk_half
set abc_period 1882
