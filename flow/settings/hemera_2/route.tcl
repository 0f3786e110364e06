# Top level global routing, release 2.0

source flow/settings/hemera/route.tcl

# Antenna diodes at every driven SRAM input, before global routing
# The slices' input pins get theirs from the block-edge diodes that every top level places.
set route_sram_diodes 1

# Start detailed routing from global routes down to -0.5 ns
# The worst paths on the first global route of release 2.0 ran from scan_en into the slices' scan enables (-0.42 ns
# into slice 3's ring clock flops). The flow times them in functional mode with scan_en free, and sign-off holds
# scan_en constant in both modes, where no check sees them.
set route_detail_min_slack -0.5

# Repair antennas with a wider margin than release 1.0
# The strict antenna deck found a delay cell's gate at a ratio of 200.13 on the first routed slice of release 2.0,
# on a repair net that the router took up to Metal4 for 100 um, after antenna repair with a 30% margin.
set route_antenna_margin 50

# Repair capacitance on the routed database with a wider margin than release 1.0
# Sign-off's slow corner takes the extracted capacitance 12% higher, and a pipeline register's output repaired with
# 15% read 302 fF against its 300 fF there on release 2.0's first build.
set eco_cap_margin 20

# Check and repair antennas against the kit's cumulative ratios less 10%, after detailed routing and in the ECO stage
# The strict antenna deck read 2% more than check_antennas on one gate of the first routed slice (200.15 against
# 196.29), which the checker passed and so never repaired.
set route_antenna_check_margin 10
