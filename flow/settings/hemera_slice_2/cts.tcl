# Range slice clock tree, release 2.0

source flow/settings/hemera_slice/cts.tcl

# Report where each clock gate stands in its tree
set cts_gate_report 1

# Leave the balance of the gated branches to the gate lift
# With the accumulator's and the stream's gates, the tree builder put a chain of 20 delay buffers at the clk root to
# match their branches, which clocked every register about 0.5 ns later and doubled the skew (0.533 ns against
# release 1.0's 0.268 ns). Its latency balance is off without insertion delays.
set cts_latency_balance 0

# Aim each clock gate at the ungated registers
# With ten gates, a gate aimed at every register that it does not gate chased the convolver lanes' 768 registers
# before their own gate was lifted, and the accumulator's gates stayed 0.7 ns late.
set cts_gate_aim ungated
set cts_gate_lift_steps 10

# Move each lifted gate beside its tap, behind a buffer that drives its branch
set cts_gate_buffer sg13g2_buf_16

# Pad the root's branches up to the latest of them
set cts_branch_balance 1
set cts_pad_buffer sg13g2_buf_8
set cts_balance_tolerance 0.05
set cts_pad_limit 8

# Hang each spare flop on the nearest leaf of the ungated tree
set cts_spare_pattern spare_*

# Pad each SRAM branch back to its lead once the branches are hung
set cts_sram_reaim 1
