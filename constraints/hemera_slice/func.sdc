# HEMERA-RTS range slice, functional mode

# Define the clocks
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Hold the test inputs inactive
# Exception: scan_en and test_mode are low in every functional use. The implementation flow sets ::hemera_flow and
# leaves them free, so that shift paths are repaired in the same database.
if {![info exists ::hemera_flow]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

source constraints/hemera_slice/interfaces.sdc
