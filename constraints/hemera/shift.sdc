# HEMERA-RTS top level, scan shift mode

# Define the clocks at the shift rate
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Hold the design in shift
# Exception: the tester holds scan_en and test_mode high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set port_reference mean
source constraints/hemera/interfaces.sdc
