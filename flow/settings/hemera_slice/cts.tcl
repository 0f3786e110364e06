# Range slice clock tree

# Tree buffers and clustering
# The cells' fanout limit of 8 binds the tree too, so no leaf cluster may be larger.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_max_fanout 8

# Clock gates that are lifted to an earlier tap
set cts_clock_gate sg13g2_slgcp_1
set cts_gate_lift_steps 6

# SRAM clock branches
set cts_sram_clock_lead 0.5
set cts_sram_buffer sg13g2_buf_4
set cts_sram_tap_share 0.25
set cts_sram_lead_tolerance 0.05
set cts_sram_tries 8

# Margins of timing repair after the tree, in ns
set cts_setup_margin 0.05
set cts_hold_margin 0.03
