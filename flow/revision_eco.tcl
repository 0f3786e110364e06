# Functional ECO of release 1.1 on the released top database

source flow/common.tcl
source flow/settings/$level/route.tcl
set start $::env(ECO_START)
set patched $::env(ECO_SOURCES)
set reference $::env(ECO_REFERENCE)
read_db $start
set block [ord::get_db_block]
read_timing_views
set_dont_use $kit_dont_use
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Read the revision byte from the patched RTL
set source [open $patched/rtl/top/hemera_top_registers.sv]
set text [read $source]
close $source
if {![regexp {localparam logic \[7:0\] REVISION = 8'h([0-9A-Fa-f]{2});} $text -> digits]} {
    fail "no REVISION byte in $patched/rtl/top/hemera_top_registers.sv"
}
scan $digits %x revision
puts [format "eco: REVISION reads 0x%02X" $revision]

# Check that the patched synthesis holds the tie cells and the registers that the patch drives
set tie_high u_registers.u_revision_tie.u_high
set tie_low u_registers.u_revision_tie.u_low
set patched_registers {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend patched_registers u_registers.u_node.out_data\[$bit\]
}
lappend patched_registers u_registers.u_node.frame_served
set source [open $reference]
set text [read $source]
close $source
foreach name [concat $tie_high $tie_low $patched_registers] {
    if {[string first "\\$name" $text] < 0} {
        fail "$reference has no instance $name"
    }
}

# Extract a database in a session of its own and time it at both corners
# Extraction rewrites the wires that it reads, so this session never extracts the database that it routes. Sign-off
# scales the nominal extraction by 1.12 at the slow corner and 0.88 at the fast one, and so does this stage.
array set spef_scale {slow 1.12 fast 0.88}
proc time_extracted {db name} {
    set ::env(EXTRACT_DB) $db
    set ::env(EXTRACT_SPEF) $::stage_dir/$name.spef
    if {[catch {exec openroad -no_init -no_splash -threads [ord::thread_count] -exit flow/extract.tcl \
            >$::stage_dir/extract_$name.log 2>@1} message]} {
        fail "extraction of $db failed, see $::stage_dir/extract_$name.log: $message"
    }
    foreach corner $::kit_corners {
        exec python3 flow/scale_spef.py $::stage_dir/$name.spef $::stage_dir/${name}_$corner.spef \
            $::spef_scale($corner) >@stdout 2>@1
        read_spef -corner $corner $::stage_dir/${name}_$corner.spef
        file delete $::stage_dir/${name}_$corner.spef
    }
    file delete $::stage_dir/$name.spef
    report_timing_summary $::stage_dir/timing_$name.rpt
    sta::redirect_string_begin
    with_test_ports_free {report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 100000}
    set report [sta::redirect_string_end]
    set file [open $::stage_dir/electrical_$name.rpt w]
    puts $file $report
    close $file
    set misses [regexp -all -line {VIOLATED} $report]
    puts "eco: $name, $misses pins over a slew, capacitance or fanout limit"
    return $misses
}
set misses_before [time_extracted $start before]

# Find the released registers by name
# Synthesis names each flop after its register, with a suffix for the flop's kind, and the database escapes the
# brackets of a bit index.
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(u_registers\.u_node\.[^$]+)\$} [string map {\\ {}} [$inst getName]] -> register]} {
        dict lappend registers $register $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
        fail "expected one flop of register $name in the released database"
    }
    return [dict get $::registers $name]
}
proc output_of {name} {
    return [with_room [[[register u_registers.u_node.$name] findITerm Q] getNet]]
}

# Give a net room for one more load within the fanout limit of 8
# A full net hands its load nearest the driver, and the new one, to a buffer of its own.
set buffers 0
proc with_room {net} {
    set loads {}
    set driver {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        } elseif {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {[llength $loads] < 8} {
        return $net
    }
    lassign [$driver getLocation] x y
    set nearest [lindex [lsort -real -index 0 [lmap term $loads {
        lassign [[$term getInst] getLocation] load_x load_y
        list [expr {abs($load_x - $x) + abs($load_y - $y)}] $term
    }]] 0 1]
    set branch [add_net revision_branch_[incr ::buffers]]
    add_cell revision_buffer_$::buffers sg13g2_buf_2 [list A $net X $branch]
    $nearest disconnect
    $nearest connect $branch
    puts "eco: [$net getName] has [llength $loads] loads, [[$nearest getInst] getName] moved behind\
        revision_buffer_$::buffers"
    return $branch
}

# Take an input port's signal after its port buffer or delay cell, which must stay the port's only load
proc port_signal {name} {
    set net [[$::block findBTerm $name] getNet]
    set loads {}
    foreach term [$net getITerms] {
        if {[[[$term getInst] getMaster] getName] ne $::kit_diode} {
            lappend loads $term
        }
    }
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [[$buffer getMaster] getName]]} {
            return [with_room [[$buffer findITerm X] getNet]]
        }
    }
    fail "port $name does not end on one buffer or delay cell"
}

# Record the released cells' places and states
set released [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Add a cell with its pins on the given nets
set added {}
proc add_cell {name master connections} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        fail "cannot create $name of $master"
    }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend ::added $inst
    return $inst
}
proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

# Start an incremental global route before the netlist changes
global_route -start_incremental

# Tie cells of the revision byte
set high [add_net revision_high]
set low [add_net revision_low]
add_cell $tie_high sg13g2_tiehi [list L_HI $high]
add_cell $tie_low sg13g2_tielo [list L_LO $low]

# Decode a read of 0x0D at byte 2 of a frame to node 0
# The data byte is at the node's input when the frame matched, the next byte index is 2 and no start bit comes in.
# next_index resets to 4, and the kit's flops reset only to 0, so synthesis stores its bit 2 inverted: that flop's
# output is high at index 2.
if {![regexp {\$_DFFE?_P[NP]1} [[register u_registers.u_node.next_index\[2\]] getName]]} {
    fail "the flop of next_index\[2\] does not reset to 1, so its output may not be inverted"
}
set in_start [port_signal ring_in_start]
set idle [add_net revision_idle]
add_cell revision_decode_idle sg13g2_nor4_1 [list A $in_start B [output_of next_index\[0\]] C [output_of reg_write] \
    D [output_of reg_addr\[7\]] Y $idle]
set zeros [add_net revision_zeros]
add_cell revision_decode_zeros sg13g2_nor4_1 [list A [output_of reg_addr\[1\]] B [output_of reg_addr\[4\]] \
    C [output_of reg_addr\[5\]] D [output_of reg_addr\[6\]] Y $zeros]
set match_n [add_net revision_match_n]
add_cell revision_decode_match sg13g2_nand4_1 [list A [output_of frame_match] B [output_of next_index\[1\]] \
    C [output_of reg_addr\[0\]] D [output_of reg_addr\[2\]] Y $match_n]
set rest_n [add_net revision_rest_n]
add_cell revision_decode_rest sg13g2_nand4_1 [list A $idle B $zeros C [output_of reg_addr\[3\]] \
    D [output_of next_index\[2\]] Y $rest_n]

# Drive the data and served registers from two copies of the decode, within the fanout limit of 8
# Cells and nets have names apart, because a SPEF node of a net that shares a cell's name reads as a pin of that cell.
foreach copy {0 1} {
    set read($copy) [add_net revision_read_$copy]
    add_cell revision_decode_read_$copy sg13g2_nor2_1 [list A $match_n B $rest_n Y $read($copy)]
}

# Replace the data byte with the tie levels on that read
# At 0x0D the released read path returns the unmapped result, the byte passing unchanged, so every other access keeps it.
foreach register $patched_registers {
    set flop [register $register]
    set input [$flop findITerm D]
    set old [$input getNet]
    set new [add_net [string map {u_registers.u_node. revision_ {[} _ {]} {}} $register]_next]
    $input disconnect
    $input connect $new
    if {[regexp {out_data\[(\d)\]} $register -> bit]} {
        set level [expr {($revision >> $bit) & 1 ? $high : $low}]
        add_cell revision_data_$bit sg13g2_mux2_1 [list A0 $old A1 $level S $read([expr {$bit / 4}]) X $new]
    } else {
        # Set the served register on the same read, since the released logic leaves 0x0D unserved
        add_cell revision_served sg13g2_or2_1 [list A $old B $read(0) X $new]
    }
}
global_connect
puts "eco: [llength $added] cells added"

# Put each new cell at the centre of the released cells that it connects to, else of the new ones
proc centre {inst known} {
    set x 0
    set y 0
    set count 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $known [$neighbour getName]]} {
                continue
            }
            lassign [dict get $known [$neighbour getName]] location
            set x [expr {$x + [lindex $location 0]}]
            set y [expr {$y + [lindex $location 1]}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set targets [dict create]
set waiting {}
foreach inst $added {
    set point [centre $inst $released]
    if {$point eq {}} {
        lappend waiting $inst
    } else {
        dict set targets [$inst getName] [list $point]
    }
}
foreach inst $waiting {
    set point [centre $inst $targets]
    if {$point eq {}} {
        fail "no place for [$inst getName]"
    }
    dict set targets [$inst getName] [list $point]
}
# Runs of fill cells in each row, in order of x
# Fill covers every site that no cell holds, so a run of adjacent fill cells is free room.
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set fill_rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $kit_fillers} {
        set box [$inst getBBox]
        dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
dict for {y fills} $fill_rows {
    dict set fill_rows $y [lsort -integer -index 0 $fills]
}

# Take the nearest run of fill cells whose width equals the cell's, else a wider one 5 um nearer
# An exact run leaves no gap, so no fill cell is added back, but a long way to the cell's loads collects antenna
# area: a multiplexer put 25 um off its register took Metal2 to an antenna ratio of 208 against 200.
set gap_cost [ord::microns_to_dbu 5]
proc free_run {width x y reach} {
    set best {}
    dict for {row fills} $::fill_rows {
        if {abs($row - $y) > $reach} {
            continue
        }
        set count [llength $fills]
        for {set first 0} {$first < $count} {incr first} {
            lassign [lindex $fills $first] left right
            set last $first
            while {$right - $left < $width && $last + 1 < $count} {
                lassign [lindex $fills [expr {$last + 1}]] next_left next_right
                if {$next_left != $right} {
                    break
                }
                set right $next_right
                incr last
            }
            if {$right - $left < $width} {
                continue
            }
            set cost [expr {abs($left + $width / 2 - $x) + abs($row - $y) + ($right - $left > $width ? $::gap_cost : 0)}]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $row $first $last $left $right]
            }
        }
    }
    return $best
}

# Place each new cell on such a run, removing the fill cells there
set removed 0
set gaps 0
proc put_on_fill {inst x y} {
    set width [[$inst getMaster] getWidth]
    set reach [ord::microns_to_dbu 100]
    set run [free_run $width $x $y $reach]
    if {$run eq {}} {
        fail "no free run of [ord::dbu_to_microns $width] um within 100 um of [$inst getName]'s target"
    }
    lassign $run cost row first last left right
    set fills [dict get $::fill_rows $row]
    foreach entry [lrange $fills $first $last] {
        odb::dbInst_destroy [lindex $entry 2]
        incr ::removed
    }
    dict set ::fill_rows $row [lreplace $fills $first $last]
    if {$right - $left > $width} {
        incr ::gaps
    }
    $inst setOrient [dict get $::row_orient $row]
    $inst setLocation $left $row
    $inst setPlacementStatus PLACED
}
foreach inst $added {
    lassign [lindex [dict get $targets [$inst getName]] 0] x y
    put_on_fill $inst $x $y
}
puts "eco: $removed fill cells removed under the new cells, $gaps gaps left to fill"

# Fail on a released cell that moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]
            && [lrange [dict get $released $name] 0 1] ne [list [$inst getLocation] [$inst getOrient]]} {
        puts "eco: released cell $name moved"
        incr moved
    }
}
if {$moved > 0} {
    fail "$moved released cells moved"
}
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "eco: %s %s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Clear the wires of every net on a new cell, and route those nets
set touched [dict create]
foreach inst $added {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets to route: [lsort [dict keys $touched]]"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
proc route_in_detail {} {
    utl::teeStringBegin
    detailed_route -output_drc $::stage_dir/drc.rpt -verbose 1
    set messages [utl::teeStringEnd]
    set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $messages] end]
    if {$violations eq {}} {
        fail "no violation count in the detailed router's output"
    }
    return $violations
}
set violations [route_in_detail]

# Put a diode beside each gate that the new routes leave over its antenna ratio, and route its net again
# repair_antennas cannot place a diode here, because fill covers every free site (DPL-0036).
proc antenna_pins {} {
    set found {}
    check_antennas -report_file $::stage_dir/antenna.rpt
    set report [open $::stage_dir/antenna.rpt]
    set net {}
    set pin {}
    foreach line [split [read $report] "\n"] {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            continue
        }
        if {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst_name pin_name]} {
            set pin [list $net $inst_name $pin_name]
            continue
        }
        if {[string match *VIOLATED* $line] && $pin ne {} && $pin ni $found} {
            lappend found $pin
        }
    }
    close $report
    return $found
}
set diodes 0
for {set round 1} {$round <= $route_antenna_rounds} {incr round} {
    set pins [antenna_pins]
    if {$pins eq {}} {
        break
    }
    global_route -start_incremental
    foreach pin $pins {
        lassign $pin net_name inst_name pin_name
        set net [$block findNet $net_name]
        set gate [$block findInst $inst_name]
        if {$net eq "NULL" || $gate eq "NULL"} {
            fail "antenna report names $inst_name/$pin_name on $net_name, not in the database"
        }
        set diode [add_cell revision_diode_[incr diodes] $kit_diode [list A $net]]
        lassign [$gate getLocation] x y
        put_on_fill $diode $x $y
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set touched $net_name $net
        puts "eco: diode revision_diode_$diodes on $net_name beside $inst_name/$pin_name"
    }
    global_connect
    global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
    set violations [route_in_detail]
}
set antenna_nets [llength [antenna_pins]]
puts "eco: $violations routing violations, $antenna_nets nets with antenna violations"
if {$violations > 0} {
    fail "the ECO's routes have $violations violations"
}

# Fill the gaps left beside the new cells, under names of their own
filler_placement -prefix revision_fill_ $kit_fillers
global_connect
check_placement -verbose
check_supplies

# Count what changed against the released database
set cells_added 0
set fill_added 0
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} {
        if {[[$inst getMaster] getName] in $kit_fillers} {
            incr fill_added
        } else {
            incr cells_added
        }
    }
}
puts "eco: $cells_added logic cells and $fill_added fill cells added, $removed fill cells removed,\
    [dict size $touched] nets routed again"

# Write the database, the netlist and the DEF, then time the result
write_verilog $stage_dir/eco.v
write_def $stage_dir/eco.def
write_stage eco
set misses_after [time_extracted $stage_dir/eco.odb after]
puts "eco: pins over a limit, $misses_before before and $misses_after after"
