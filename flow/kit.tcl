# IHP SG13G2 views

set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Technology and cells
set kit_tech_lef $kit_platform/lef/sg13g2_tech.lef
set kit_cell_lef $kit_platform/lef/sg13g2_stdcell.lef
set kit_site CoreSite
set kit_row_height 3.78
set kit_site_width 0.48

# Corners
# The slow corner is listed first and is the one that timing reports and models use. The typical corner only serves
# the slice's timing view for sign-off's typical runs.
set kit_corners {slow fast}
set kit_cell_lib(slow) $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set kit_cell_lib(fast) $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set kit_cell_lib(typ) $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set kit_srams {
    RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}
set kit_sram_corner(slow) slow_1p08V_125C
set kit_sram_corner(fast) fast_1p32V_m55C
set kit_sram_corner(typ) typ_1p20V_25C

# Cells kept out of synthesis and repair
# The clock gates come only through their wrapper, and the other two follow the platform's own list.
set kit_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set kit_tie_high {sg13g2_tiehi L_HI}
set kit_tie_low {sg13g2_tielo L_LO}
set kit_buffer sg13g2_buf_4
set kit_diode sg13g2_antennanp
set kit_fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set kit_min_buffer {sg13g2_buf_1 A X}

# Scan twins of the plain flops, as scan_replace picks them
set kit_scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbp_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Routing tracks
# The platform's own tracks miss the cell grid, so Metal1 to Metal5 run on the cell pitches.
# Each entry is the layer, then x offset and pitch, then y offset and pitch.
set kit_tracks {
    Metal1 0.0 0.48 0.0 0.42
    Metal2 0.0 0.48 0.0 0.42
    Metal3 0.0 0.48 0.0 0.42
    Metal4 0.0 0.48 0.0 0.42
    Metal5 0.0 0.48 0.0 0.42
    TopMetal1 1.46 2.28 1.46 2.28
    TopMetal2 2.0 4.0 2.0 4.0
}

proc kit_sram_lef {macro} {
    return $::kit_ref/sg13g2_sram/lef/$macro.lef
}

proc kit_sram_lib {macro corner} {
    return $::kit_ref/sg13g2_sram/lib/${macro}_$::kit_sram_corner($corner).lib
}
