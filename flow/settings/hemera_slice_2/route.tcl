# Range slice global routing, release 2.0

source flow/settings/hemera_slice/route.tcl

# Antenna diodes at every driven SRAM input and beside each input port, before global routing
set route_sram_diodes 1
set route_port_diodes 1

# Repair antennas with a wider margin than release 1.0
# The strict antenna deck found a delay cell's gate at a ratio of 200.13 on the first routed slice of release 2.0,
# on a repair net that the router took up to Metal4 for 100 um, after antenna repair with a 30% margin.
set route_antenna_margin 50

# Check and repair antennas against the kit's cumulative ratios less 10%, after detailed routing and in the ECO stage
# The strict antenna deck read 2% more than check_antennas on one gate of the first routed slice (200.15 against
# 196.29), which the checker passed and so never repaired.
set route_antenna_check_margin 10
