# Range slice clock tree, release 2.2

source flow/settings/hemera_slice_2/cts.tcl

# Keep every SRAM within 0.70 ns of the latest register
# Aimed 0.5 ns ahead of its 73 registers, the tap SRAM stood 0.913 ns ahead of the latest accumulator register after
# this stage, and 0.896 ns in the flat sign-off timing, against the plan's 0.8 ns skew inside a slice. Its read
# paths keep over 3.3 ns of setup slack at the slow corner, so a smaller lead costs no timing; its input hold
# (0.112 ns at the fast corner) is left to hold repair. The 0.1 ns under the limit covers this stage's estimate
# against the extracted clock wires.
set cts_sram_skew_limit 0.70
