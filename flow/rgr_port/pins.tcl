# Partition pins

set west $core_margin
set east [expr {$die_width - $core_margin}]
set middle [expr {$die_width / 2.0}]

# Place stream pins on the south edge, in the top's pin order
set stream_pins [port_bits {get_valid get_ready get_hdr[*] rsp_valid rsp_ready rsp_data[*] rsp_psn[*] rsp_last ack_valid ack_ready ack_nak ack_psn[*]}]
place_edge_pins $stream_pins south $pin_layers $west $east

# Place the clock pins at the middle of the north edge, two M5 tracks apart
set clock_slots [track_slots M5 [expr {$middle - 0.2}] [expr {$middle + 0.2}] 4]
place_edge_pin clk_half M5 [lindex $clock_slots 0 0] $die_height
place_edge_pin clk_port M5 [lindex $clock_slots 1 0] $die_height

# Place requests and notices west of the clocks, link, register bus and scan east of them
set west_pins [port_bits {fq_* dq_* nt_*}]
set east_pins [port_bits {ld_* lc_* rg_* rst_n scan_mode scan_en scan_in[*] scan_out[*]}]
place_edge_pins $west_pins north $pin_layers $west [expr {$middle - 0.6}]
place_edge_pins $east_pins north $pin_layers [expr {$middle + 0.6}] $east
