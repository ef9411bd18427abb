include = "signoff/rgr_port.limits.toml"
design = "designs/rgr_port.json"
patience = 2
# clk_half and clk_port come from one counter on clk_core at the top, which
# re-phases them only by a div_sync pulse, so they keep a fixed phase
related_clocks = [["clk_half", "clk_port"]]

[files]
synth = "build/flow/rgr_port/1_synth.v"
odb = "build/flow/rgr_port/final.odb"
gds = "build/flow/rgr_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rgr_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rgr_port.shift.sdc"]

# Port budgets, derived from the top's in the timing document

# Stream ports: the top's 1,700 ps pin budget, with the partition's registers
# 360 ps behind the top's mean arrival
[[timing.port]]
name = "get_*"
modes = ["func"]
input_ns = [-0.36, 1.36]
output_ns = [0.36, 2.08]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [-0.36, 1.36]
output_ns = [0.36, 2.08]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [-0.36, 1.36]
output_ns = [0.36, 2.08]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.36, 1.36]
output_ns = [0.36, 2.08]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Requests, credits and register answers, captured at the top one core cycle
# after the clk_port rise
[[timing.port]]
name = "fq_*"
modes = ["func"]
output_ns = [0.36, 3.40178]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "dq_*"
modes = ["func"]
output_ns = [0.36, 3.40178]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "lc_*"
modes = ["func"]
output_ns = [0.36, 3.40178]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Register bus: requests launched on the clk_port fall at the top, answers
# captured one core cycle after the rise
[[timing.port]]
name = "rg_*"
modes = ["func"]
input_ns = [-0.36, 0.04]
output_ns = [0.36, 3.40178]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Notices, reset and link data, launched on the falling edge at the top
[[timing.port]]
name = "nt_*"
modes = ["func"]
input_ns = [-0.36, 0.04]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [-0.36, 0.04]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.36, 0.04]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Shift mode: every port on scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.36, 4.66]
output_ns = [0.36, 5.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan chains are stitched after placement; function holds the scan controls low
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan stitcher rewires scan_out from the tie cells to the chains' last flip-flops"

# The partition is tested where it stands in the top's testbench, which builds the
# top with its memories
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

# Register data bits above the partition's configuration fields
[[allow]]
what = "unread_input"
names = ["rg_wdata[24]", "rg_wdata[25]", "rg_wdata[26]", "rg_wdata[27]", "rg_wdata[28]", "rg_wdata[29]", "rg_wdata[30]", "rg_wdata[31]"]
reason = "the partition's only writable register, CONFIG, has ack_count in bits 7:0 and ack_timer in bits 23:8 and no field above them in the interface's register map, so bits 31:24 of a write are not stored"

# The scan mode pin
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "every reset inside the partition is synchronous and the partition has no clock mux, so no logic in it needs scan_mode; the pin stays for the plan's port list"

# The credit count's low bit
[[allow]]
what = "constant_output"
names = ["lc_count[0]"]
reason = "credits come back two at a time, one for each 256-bit beat of a response pair, so lc_count is 0 or 2 and its low bit is always 0; the port keeps the two-bit width of the architecture's port list"
