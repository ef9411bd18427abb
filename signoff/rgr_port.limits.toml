kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_port"
modes = ["func"]
period_ns = 3.7648
uncertainty_ns = [0.008, 0.11294]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.8824
uncertainty_ns = [0.008, 0.05647]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]
