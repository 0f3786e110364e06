# Range slice clock tree

# Tree buffers and clustering
# The cells' fanout limit of 8 binds the tree too, so no leaf cluster may be larger.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100

# SRAM clock branches
# The SRAM clock pins lead the registers around them by 1.0 ns, not the 0.5 ns that placement assumed. With the
# built tree the read-add-write loop of the banks still missed by 0.28 ns at 0.5 ns, and the SRAMs' input paths keep
# over 7 ns of setup slack and their outputs over 0.9 ns of hold slack at the larger lead.
set cts_sram_clock_lead 1.0
set cts_sram_buffer sg13g2_buf_4
set cts_sram_tap_share 0.25
set cts_sram_lead_tolerance 0.05
set cts_sram_tries 8

# Margins of timing repair after the tree, in ns
set cts_setup_margin 0.05
set cts_hold_margin 0.03
