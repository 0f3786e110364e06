# Settings of the ECO stage on the routed slice, release 2.0

# Move any register on an inner net of a clock tree to the nearest leaf of the same tree in the ECO stage
# The second routed slice of this flow had six registers on inner nets; one of them hung on a clk net that ran 1 mm
# to a leaf buffer and saw 151 ps of clock slew at the typical corner, against sign-off's 150 ps. 8 is the kit's
# fanout limit.
set eco_clock_leaf_fanout 8
