# rgr_top scan shift mode

# Times in ps, loads in fF
source /opt/signoff/sdc.tcl

# Scan clock, which the bypass muxes send to every register
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Hold the block in shift mode
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their own delays and checks get 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every data port on the scan clock
set data_inputs [get_ports {scan_in[*] div_sync fab_req_ready fab_rsp_* mgmt_req mgmt_we mgmt_addr[*] mgmt_wdata[*] p*_get_valid p*_get_hdr[*] p*_rsp_ready p*_ack_ready}]
set shift_clock [at_mean_arrival scan_clk]
set_input_delay {*}$shift_clock -max 5000 $data_inputs
set_input_delay {*}$shift_clock -min 0 $data_inputs
set_output_delay {*}$shift_clock -max 5000 [all_outputs]
set_output_delay {*}$shift_clock -min 0 [all_outputs]

# Resets assert at any time and release through synchronisers, which shift on
# the scan clock here. Bound them to half a scan period and drop hold, which an
# asynchronous edge does not have.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n rst_mgmt_n}]
set_false_path -hold -from [get_ports {rst_n rst_mgmt_n}]

# Functional paths in this mode
# The kit's scan flip-flops check D against CLK also without an SE condition, and
# its clock gates check ENA although SE holds them open, so case analysis on
# scan_en leaves both timed. Disable them here, where D and ENA select nothing;
# func times them. Left timed, the functional paths between the clk_mgmt and
# clk_core trees, which shift on one scan clock here, asked for hold delay of up
# to 250 ps at FF that shift does not need.
set_disable_timing -from CLK -to D [get_lib_cells {*/SDFH* */SDFL*}]
set_disable_timing -from CLK -to ENA [get_lib_cells {*/ICG*}]
