# HEMERA-RTS top level, interfaces for every mode

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# Choose what the budgets count from
# The functional budgets are the specification's, counted from the edge at the clock pin. Shift mode and the test
# ports count from the registers' mean clock arrival, as sign-off does for budgets that the specification leaves open.
# In flat timing of both levels, the script that reads this file names the register to count from: the one that the
# top's own sign-off counted from at the same mode and corner. There the slices are blocks, whose registers take no
# part in the mean, and flat the mean would count the slices' registers too and move 0.5 to 0.8 ns later.
if {[info exists ::flat_reference_pins]} {
    set test_core [list -clock clk -reference_pin [get_pins [dict get $::flat_reference_pins clk]]]
    set test_ring [list -clock ring_clk -reference_pin [get_pins [dict get $::flat_reference_pins ring_clk]]]
} else {
    set test_core [at_mean_arrival clk]
    set test_ring [at_mean_arrival ring_clk]
}
if {$port_reference eq "pin"} {
    set core [list -clock clk]
    set ring [list -clock ring_clk]
} else {
    set core $test_core
    set ring $test_ring
}

# Scatterer load, west edge, 4.0 ns from the clock pin
set_input_delay {*}$core -max 4.0 [get_ports {load_valid load_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {load_valid load_data[*]}]
set_output_delay {*}$core -max 4.0 [get_ports load_ready]
set_output_delay {*}$core -min 0.0 [get_ports load_ready]

# Motion word, west edge, 5.0 ns
set_input_delay {*}$core -max 5.0 [get_ports {motion_valid motion_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {motion_valid motion_data[*]}]
set_output_delay {*}$core -max 5.0 [get_ports motion_ready]
set_output_delay {*}$core -min 0.0 [get_ports motion_ready]

# Echo output, east edge, 6.5 ns on data and on its ready
set_input_delay {*}$core -max 6.5 [get_ports echo_ready]
set_input_delay {*}$core -min 0.0 [get_ports echo_ready]
set_output_delay {*}$core -max 6.5 [get_ports {echo_valid echo_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {echo_valid echo_data[*]}]

# Control ring, south edge, 18 ns on the ring clock
set_input_delay {*}$ring -max 18.0 [get_ports {ring_in_start ring_in_data[*]}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_start ring_in_data[*]}]
set_output_delay {*}$ring -max 18.0 [get_ports {ring_out_start ring_out_data[*]}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_start ring_out_data[*]}]

# Test ports, south edge
# Even chains run on clk and odd chains on ring_clk. scan_en and test_mode are timed against clk with a short budget,
# because in the flow they stay free and fan out to every flop. The chain ports get 4.0 ns, a tenth of the shift period.
set_input_delay {*}$test_core -max 2.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$test_core -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$test_core -max 4.0 [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]}]
set_input_delay {*}$test_core -min 0.0 [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]}]
set_input_delay {*}$test_ring -max 4.0 [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9]}]
set_input_delay {*}$test_ring -min 0.0 [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9]}]
set_output_delay {*}$test_core -max 4.0 [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]}]
set_output_delay {*}$test_core -min 0.0 [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]}]
set_output_delay {*}$test_ring -max 4.0 [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9]}]
set_output_delay {*}$test_ring -min 0.0 [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9]}]
