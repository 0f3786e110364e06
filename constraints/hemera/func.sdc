# HEMERA-RTS top level, functional mode

# Define the clocks
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Hold the test inputs inactive
# Exception: scan_en and test_mode are low in every functional use. The implementation flow sets ::hemera_flow and
# leaves scan_en free, so that shift paths are repaired in the same database. test_mode stays held there too, since
# it only bypasses reset synchronizers and opens clock gates, and those paths have four times the period in shift.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::hemera_flow]} {
    set_case_analysis 0 [get_ports scan_en]
}

set port_reference pin
source constraints/hemera/interfaces.sdc
