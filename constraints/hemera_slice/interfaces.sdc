# HEMERA-RTS range slice, interfaces for every mode

source constraints/common.sdc

# Broadcast, echo ready and slice index from the top, west and east edges
# Budgets count from the edge at this slice's clock pin. The top launches from registers clocked about 1.0 ns after
# the slice pin, so data arrives about 1.7 ns after it at the slow corner and no earlier than 0.3 ns at the fast one.
set_input_delay -clock clk -max 2.5 [get_ports {bcast_valid bcast_bin[*] bcast_data[*] bcast_end echo_ready slice_id[*]}]
set_input_delay -clock clk -min 0.3 [get_ports {bcast_valid bcast_bin[*] bcast_data[*] bcast_end echo_ready slice_id[*]}]

# Echo stream and status to the top
# The top captures about 1.0 ns after the slice pin, so the outside needs 1.0 ns of hold and leaves at least
# 8.5 ns of the period to the slice.
set_output_delay -clock clk -max 1.5 [get_ports {echo_valid echo_data[*] slice_ready}]
set_output_delay -clock clk -min -1.0 [get_ports {echo_valid echo_data[*] slice_ready}]

# Control ring between neighbouring nodes
set_input_delay -clock ring_clk -max 10.0 [get_ports {ring_in_start ring_in_data[*]}]
set_input_delay -clock ring_clk -min 0.3 [get_ports {ring_in_start ring_in_data[*]}]
set_output_delay -clock ring_clk -max 10.0 [get_ports {ring_out_start ring_out_data[*]}]
set_output_delay -clock ring_clk -min -1.0 [get_ports {ring_out_start ring_out_data[*]}]

# Test ports
# Chain 0 runs on clk and chain 1 on ring_clk. scan_en and test_mode get a short budget, because in the flow they
# stay free and fan out to every flop.
set_input_delay -clock clk -max 2.5 [get_ports {scan_en test_mode}]
set_input_delay -clock clk -min 0.3 [get_ports {scan_en test_mode}]
set_input_delay -clock clk -max 4.0 [get_ports {scan_in[0]}]
set_input_delay -clock clk -min 0.3 [get_ports {scan_in[0]}]
set_input_delay -clock ring_clk -max 4.0 [get_ports {scan_in[1]}]
set_input_delay -clock ring_clk -min 0.3 [get_ports {scan_in[1]}]
set_output_delay -clock clk -max 4.0 [get_ports {scan_out[0]}]
set_output_delay -clock clk -min -1.0 [get_ports {scan_out[0]}]
set_output_delay -clock ring_clk -max 4.0 [get_ports {scan_out[1]}]
set_output_delay -clock ring_clk -min -1.0 [get_ports {scan_out[1]}]
