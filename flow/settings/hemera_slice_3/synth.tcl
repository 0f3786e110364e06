# Range slice synthesis, release 3.0

source flow/settings/hemera_slice/synth.tcl

# Give Brent-Kung trees to the adders off the two tight paths
# The MAC lanes' accumulate and the read-add-write loop keep Kogge-Stone. The counters, comparators and window
# arithmetic of these files had 2 ns or more to spare before placement (run record Release 3.0, candidates and goals).
set synth_brent_kung_sources {
    hemera_slice_bank_control.sv
    hemera_slice_stream.sv
    hemera_slice_registers.sv
    hemera_ring_node.sv
    hemera_slice_convolver.sv
    hemera_slice_accumulator.sv
}
