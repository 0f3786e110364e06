# Range slice clock trees, release 3.0

source flow/settings/hemera_slice_2/cts.tcl

# Clock the MAC lanes' totals as late as the latest of the other registers
# Each lane's products and accumulate take one cycle from the digit and sample registers in release 3.0, and that path
# missed by 0.99 ns with global routes on the first build, with the totals clocked 0.18 ns before the digits. The
# totals' own loop has several ns to spare, and the tree's spread already reaches that far.
set cts_late_registers *u_lane.total_*
