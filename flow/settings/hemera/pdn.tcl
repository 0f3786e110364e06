# Top level power grid

# TopMetal2 lines wider than 5 um keep 5 um apart wherever they run side by side, the ring included.
set pdn_core_straps {
    TopMetal1 3.0 3.0 50.4 10.0
    TopMetal2 10.0 5.0 50.4 10.0
}
set pdn_strap_extent -extend_to_core_ring
set pdn_ring {{TopMetal1 TopMetal2} 10.0 5.0 5.0}
set pdn_core_connects {Metal1 TopMetal1 TopMetal1 TopMetal2}
set pdn_sram_straps {Metal5 1.8 1.8 10.0 2.0}
set pdn_pin_layers {TopMetal2}
