# Range slice synthesis

set synth_macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set synth_blackboxes {}
set synth_clock_period 10.0
