# Range slice power grid

# The vertical TopMetal1 straps run to the slice edge and are its supply pins.
set pdn_core_straps {TopMetal1 3.0 3.0 50.4 10.0}
set pdn_strap_extent -extend_to_boundary
set pdn_core_connects {Metal1 TopMetal1}
set pdn_sram_straps {Metal5 1.8 1.8 10.0 2.0}
set pdn_pin_layers {TopMetal1}
