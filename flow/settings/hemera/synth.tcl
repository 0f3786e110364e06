# Top level synthesis

set synth_macros {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set synth_blackboxes {hemera_slice}
set synth_clock_period 10.0
