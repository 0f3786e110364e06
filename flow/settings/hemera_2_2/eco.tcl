# Settings of the ECO stage on the routed top, release 2.2

source flow/settings/hemera_2/eco.tcl

# Keep the delay cells out of the rounds' design repair, and leave them to hold repair
# Design repair took sg13g2_dlygate4sd3_1 as a fanout buffer (22 of them in release 2.2's top on 3d65b28, 11 in the
# run before): in the second round two of them put 1.4 and 1.6 ns into scan_en's path to the slices and into the
# pipeline's cos_aspect fanout, and the stage ended at -1.620 ns of setup.
set eco_design_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# A third round, with setup repair on what the second round's design repair took
# The second round's design repair on cc0c1c0 put a buffer level into scan_en's fanout (fanout limit of 8, with the
# first round's diodes among the loads), and the max delay to the slices' scan_en ended at -0.209 ns. Setup repair
# runs in a round only when the round starts under its margin, so a third round gives it that chance.
set eco_rounds 3
