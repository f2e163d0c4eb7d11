# Scan shift mode of uop_cache (times in ps, loads in fF)

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Scan shift holds scan_en high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# Core clock ports
set core_in [concat [get_ports {fetch_valid fetch_addr[*] fill_valid fill_addr[*] fill_start fill_end fill_count[*] fill_ops[*] op_ready scan_en}] $core_scan_in]
set core_out [concat [get_ports {fetch_ready fill_ready op_valid op_hit op_count[*] op_data[*]}] $core_scan_out]
set_input_delay {*}$core_io -max 2500 $core_in
set_input_delay {*}$core_io -min 0 $core_in
set_output_delay {*}$core_io -max 2500 $core_out
set_output_delay {*}$core_io -min 0 $core_out

# Ring clock ports
set ring_in [concat [get_ports {ring_in[*]}] $ring_scan_in]
set ring_out [concat [get_ports {ring_out[*]}] $ring_scan_out]
set_input_delay {*}$ring_io -max 2500 $ring_in
set_input_delay {*}$ring_io -min 0 $ring_in
set_output_delay {*}$ring_io -max 2500 $ring_out
set_output_delay {*}$ring_io -min 0 $ring_out
