# Functional mode of uop_cache (times in ps, loads in fF)

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Clocks
create_clock -name core_clk -period 937.5 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# Scan shift is off in functional mode, so scan_en is held low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# Lookup interface
set fetch_in [get_ports {fetch_valid fetch_addr[*]}]
set_input_delay {*}$core_io -max 420 $fetch_in
set_input_delay {*}$core_io -min 0 $fetch_in
set_output_delay {*}$core_io -max 520 [get_ports fetch_ready]
set_output_delay {*}$core_io -min 0 [get_ports fetch_ready]

# Fill interface
set fill_in [get_ports {fill_valid fill_addr[*] fill_start fill_end fill_count[*] fill_ops[*]}]
set_input_delay {*}$core_io -max 470 $fill_in
set_input_delay {*}$core_io -min 0 $fill_in
set_output_delay {*}$core_io -max 520 [get_ports fill_ready]
set_output_delay {*}$core_io -min 0 [get_ports fill_ready]

# Ops interface
# op_ready comes back across the front end like the ops, so it gets their budget.
set ops_out [get_ports {op_valid op_hit op_count[*] op_data[*]}]
set_output_delay {*}$core_io -max 520 $ops_out
set_output_delay {*}$core_io -min 0 $ops_out
set_input_delay {*}$core_io -max 520 [get_ports op_ready]
set_input_delay {*}$core_io -min 0 [get_ports op_ready]

# Ring interface
set_input_delay {*}$ring_io -max 2000 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_io -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_io -max 2000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_io -min 0 [get_ports {ring_out[*]}]

# Test ports
set core_test_in [concat [get_ports scan_en] $core_scan_in]
set_input_delay {*}$core_io -max 420 $core_test_in
set_input_delay {*}$core_io -min 0 $core_test_in
set_output_delay {*}$core_io -max 520 $core_scan_out
set_output_delay {*}$core_io -min 0 $core_scan_out
set_input_delay {*}$ring_io -max 420 $ring_scan_in
set_input_delay {*}$ring_io -min 0 $ring_scan_in
set_output_delay {*}$ring_io -max 520 $ring_scan_out
set_output_delay {*}$ring_io -min 0 $ring_scan_out
