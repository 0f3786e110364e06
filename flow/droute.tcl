# Detailed routing

source flow/common.tcl
source flow/settings/$level/route.tcl
source flow/antenna_margin.tcl

# Start only from global routes that time within the limit
set summary [open build/$level/route/timing.rpt]
set slack {}
foreach line [split [read $summary] "\n"] {
    regexp {^slow\s+setup\s+worst slack\s+(\S+) ns} $line -> slack
}
close $summary
if {$slack eq {}} {
    fail "no slow-corner setup slack in build/$level/route/timing.rpt"
}
if {$slack < $route_detail_min_slack} {
    fail "global-route setup slack $slack ns is below $route_detail_min_slack ns"
}
read_stage route
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_layers

# Route in detail
utl::teeStringBegin
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
set messages [utl::teeStringEnd]
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $messages] end]
if {$violations eq {}} {
    fail "no violation count in the detailed router's output"
}
puts "droute: $violations violations"

# Repair antennas on the detailed routes and route again, in this session
# The router keeps its state between the rounds here, whereas a later session reads the old wires into macro pins
# and ports as diagonal (DRT-1010).
antenna_ratios_tighten
set antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]
puts "droute: $antenna_nets nets with antenna violations"
for {set round 1} {$antenna_nets > 0 && $round <= $route_antenna_rounds} {incr round} {
    repair_antennas_on_marked -ratio_margin $route_antenna_margin -iterations 1
    utl::teeStringBegin
    detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
    set messages [utl::teeStringEnd]
    set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $messages] end]
    set antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]
    puts "droute: antenna round $round, $violations violations, $antenna_nets nets with antenna violations"
}

write_stage_kit_ratios droute
