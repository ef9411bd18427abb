include = "signoff/rgr_top.limits.toml"
design = "designs/rgr_top.json"
patience = 4
# clk_half and clk_port are divided from clk_core by one counter, which
# re-phases them only by a div_sync pulse, so the three keep a fixed phase
related_clocks = [["clk_core", "clk_half", "clk_port"]]

[files]
synth = "build/flow/rgr_top/1_synth.v"
odb = "build/flow/rgr_top/final.odb"
gds = "build/flow/rgr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rgr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rgr_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "rgr_port"
lef = "build/flow/rgr_port/views/rgr_port.lef"
gds = "build/flow/rgr_port/final.gds"
lib = { slow = "build/flow/rgr_port/views/rgr_port.SS.lib", fast = "build/flow/rgr_port/views/rgr_port.FF.lib", typical = "build/flow/rgr_port/views/rgr_port.TT.lib" }

# Rates after a stall of every port and after a div_sync re-phase
[[goal]]
figure = "bench_rate_after_stall"
min = 64.0

[[goal]]
figure = "bench_rate_after_rephase"
min = 64.0

# Scan, clock and reset pins in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.7]
output_ns = [0.0, 1.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan chains are stitched after placement; function holds the scan controls low
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan stitcher rewires scan_out from the tie cells to the chains' last flip-flops"

# Lockup latches of the top's chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each top chain holds its last rising-edge bit across the falling edge ahead of its falling-edge flip-flops"

# Register port between clk_mgmt and clk_core: a four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt_bridge.request", "u_mgmt_bridge.ack"]
reason = "request and ack are levels of the register port's four-phase handshake, each taken into the other domain by a two-flop synchronizer (rgr_sync_flops)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.u_first", "u_reset_core.u_second"]
reason = "rst_n is asserted asynchronously and released through the clk_core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_mgmt_n"]
to = ["u_mgmt_bridge.u_mgmt_reset.u_first", "u_mgmt_bridge.u_mgmt_reset.u_second"]
reason = "rst_mgmt_n is asserted asynchronously and released through the clk_mgmt reset synchronizer"

# Listed ahead of the request fields' entry, since the first entry that matches a
# crossing takes it, and that entry names request_wdata too
[[crossing]]
scheme = "other"
from = ["u_mgmt_bridge.request_wdata"]
to = ["scan_out"]
reason = "a top scan chain ends on a request_wdata register, so its scan_out follows a clk_mgmt register; the pin carries nothing in function mode, where the constraints set a false path to it"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt_bridge.request_we", "u_mgmt_bridge.request_addr", "u_mgmt_bridge.request_wdata"]
to = ["reg_we", "reg_addr", "reg_wdata"]
reason = "the request fields are loaded before the request rises and held until its ack falls; the core side loads them when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt_bridge.answer"]
to = ["mgmt_rdata"]
reason = "the answer is loaded before ack rises and held while it is high; the clk_mgmt side loads it when the synchronized ack is seen"

# Partition outputs without a clock in the views
[[crossing]]
scheme = "static"
from = ["u_port*.lc_count"]
to = ["credit_return"]
reason = "the partition returns credits in pairs, so lc_count[0] is tied low inside it and its timing view gives that pin no clock; lc_count[1] is timed through the view"
