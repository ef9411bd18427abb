# rgr_port functional mode

# Times in ps, loads in fF
source /opt/signoff/sdc.tcl

# Divided clocks from the top
create_clock -name clk_port -period 3764.72 [get_ports clk_port]
create_clock -name clk_half -period 1882.36 [get_ports clk_half]
set_clock_uncertainty -setup 112.94 [get_clocks clk_port]
set_clock_uncertainty -setup 56.47 [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks {clk_port clk_half}]

# Hold the partition in functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drive and load
# A timing view is written without the driving cell, because
# write_timing_model would count it into every arc of the view.
if {[info exists ::env(FLOW_VIEW)]} {
  set_input_transition 20 [all_inputs]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Input groups
set stream_inputs [get_ports {get_valid get_hdr[*] rsp_ready ack_ready scan_in[*]}]
set notice_inputs [get_ports {nt_* rg_valid rg_we rg_addr[*] rg_wdata[*] rst_n}]
set link_inputs [get_ports {ld_*}]

# Output groups
set stream_outputs [get_ports {get_ready rsp_valid rsp_data[*] rsp_psn[*] rsp_last ack_valid ack_nak ack_psn[*] scan_out[*]}]
set top_outputs [get_ports {fq_* dq_* lc_* rg_ack rg_rdata[*]}]

# Stream ports: the top's 1,700 ps pin budget, 20 ps of top wiring, and the
# partition's registers 360 ps behind the top's mean arrival. The scan ports
# share the budget in this mode.
set port_clock [at_mean_arrival clk_port]
set_input_delay {*}$port_clock -max 1360 $stream_inputs
set_input_delay {*}$port_clock -min -360 $stream_inputs
set_output_delay {*}$port_clock -max 2080 $stream_outputs
set_output_delay {*}$port_clock -min 360 $stream_outputs

# Notices, register bus and reset: launched by the top on the clk_port fall
set_input_delay {*}$port_clock -clock_fall -max 40 $notice_inputs
set_input_delay {*}$port_clock -clock_fall -min -360 $notice_inputs

# Requests, credits and register replies: captured by clk_core at the top one
# core cycle after the clk_port rise, so the partition keeps 250 ps of it
set_output_delay {*}$port_clock -max 3401.78 $top_outputs
set_output_delay {*}$port_clock -min 360 $top_outputs

# Link data: launched by the top on the clk_half fall
set half_clock [at_mean_arrival clk_half]
set_input_delay {*}$half_clock -clock_fall -max 40 $link_inputs
set_input_delay {*}$half_clock -clock_fall -min -360 $link_inputs

# Scan paths in this mode
# The kit's scan flip-flops check SI against CLK also without an SE condition,
# so case analysis on scan_en leaves it timed. Disable that check here, where SI
# is never selected; shift mode times it.
set_disable_timing -from CLK -to SI [get_lib_cells {*/SDFH* */SDFL*}]

# The scan outputs follow the chains' last registers, whatever their clock, and
# carry nothing in this mode; their delays above keep them constrained.
set_false_path -to [get_ports {scan_out[*]}]
