# Antenna checks and repairs against the kit's cumulative ratios less a margin, where the level sets one
#
# check_antennas read the gate of a hold repair's delay cell at 196.29 against 200 on release 2.0's first slice, and
# the strict antenna deck read it at 200.15: the deck counts area that the checker does not. The check's finding is
# also what starts antenna repair, so that net was never repaired, whatever the repair's own margin. With
# route_antenna_check_margin set, the cumulative ratio of each routing layer is lowered by that percentage in the
# session, for check_antennas and repair_antennas alike; write_stage_kit_ratios puts the kit's ratios back while a
# database is written, since sign-off checks by the technology LEF's rules.

set ::antenna_kit_ratios {}

# Lower each routing layer's cumulative ratio by the level's margin
proc antenna_ratios_tighten {} {
    if {![info exists ::route_antenna_check_margin]} {
        return
    }
    set ::antenna_kit_ratios {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getRoutingLevel] == 0 || ![$layer hasDefaultAntennaRule]} {
            continue
        }
        set rule [$layer getDefaultAntennaRule]
        set ratio [$rule getCAR]
        if {$ratio <= 0} {
            continue
        }
        lappend ::antenna_kit_ratios $rule $ratio
        $rule setCAR [expr {$ratio * (1.0 - $::route_antenna_check_margin / 100.0)}]
    }
    if {$::antenna_kit_ratios eq {}} {
        fail "no routing layer has a cumulative antenna ratio to lower"
    }
    puts "antenna: cumulative ratios lowered by $::route_antenna_check_margin% on\
        [expr {[llength $::antenna_kit_ratios] / 2}] layers"
}

# Write a stage's database with the kit's ratios, and lower them again after
proc write_stage_kit_ratios {stage} {
    set lowered [expr {$::antenna_kit_ratios ne {}}]
    foreach {rule ratio} $::antenna_kit_ratios {
        $rule setCAR $ratio
    }
    write_stage $stage
    if {$lowered} {
        antenna_ratios_tighten
    }
}
