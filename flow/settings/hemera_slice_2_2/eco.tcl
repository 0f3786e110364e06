# Settings of the ECO stage on the routed slice, release 2.2

source flow/settings/hemera_slice_2/eco.tcl

# Keep the delay cells out of the rounds' design repair, and leave them to hold repair
# Design repair took sg13g2_dlygate4sd3_1 as a fanout buffer (22 of them in release 2.2's top on 3d65b28, 11 in the
# run before): in the second round two of them put 1.4 and 1.6 ns into scan_en's path to the slices and into the
# pipeline's cos_aspect fanout, and the stage ended at -1.620 ns of setup.
set eco_design_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
