# Top level clock tree, release 2.0

source flow/settings/hemera/cts.tcl

# Port registers' own clock target, as a group mean at the slow corner on placement estimates
# The plan's 2.0 ns bounds every port register, extracted. On release 2.0's first build the port groups came out
# 0.2 to 0.25 ns later extracted than this stage's estimate (load port registers at up to 2.013 ns from 1.795 ns
# here), and a group's latest register stands about 0.05 ns after its mean. The port lists are the route stage's.
set cts_port_latency 1.6
set cts_port_inputs {load_valid load_data[*] motion_valid motion_data[*] echo_ready}
set cts_port_outputs {load_ready motion_ready echo_valid echo_data[*]}

# Report where each clock gate stands in its tree
set cts_gate_report 1

# Aim each clock gate at the ungated registers, from a tap above the planned roots
# The echo collection's and the load intake's new gates hung on their groups' trees, and the pads that the balance
# then put ahead of those roots took their registers 0.4 ns past the goal. From above a root, a gate's own groups are
# padded with the rest.
set cts_gate_aim ungated
set cts_gate_lift_steps 30

# Hang each spare flop on the nearest leaf of the ungated tree
set cts_spare_pattern spare_*
