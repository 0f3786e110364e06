# Flat design of both levels

source flow/kit.tcl

proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

proc setting {name {default {}}} {
    if {[info exists ::env($name)] && $::env($name) ne {}} {
        return $::env($name)
    }
    if {$default eq {}} {
        fail "$name is not set"
    }
    return $default
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out_dir [setting FLAT_OUT]
if {$mode ni {func shift}} {
    fail "unknown mode $mode"
}
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
if {![dict exists $corner_names $corner]} {
    fail "unknown corner $corner"
}
set corner_name [dict get $corner_names $corner]
set slice_instances {u_slice0 u_slice1 u_slice2 u_slice3}
file mkdir $out_dir

# Check every input before reading any
set top_netlist [setting FLAT_TOP_NETLIST]
set slice_netlist [setting FLAT_SLICE_NETLIST]
set top_spef [setting FLAT_TOP_PARASITICS]/$corner_name.spef
set slice_spef [setting FLAT_SLICE_PARASITICS]/$corner_name.spef
set liberty [list $kit_cell_lib($corner)]
foreach macro $kit_srams {
    lappend liberty [kit_sram_lib $macro $corner]
}
set constraints [list constraints/common.sdc constraints/hemera/interfaces.sdc constraints/hemera/$mode.sdc]
set top_sdc [setting FLAT_TOP_TIMING]/$mode/$corner_name/effective.sdc
foreach file [concat $liberty [list $top_netlist $slice_netlist $top_spef $slice_spef $top_sdc] $constraints] {
    if {![file isfile $file] || ![file readable $file]} {
        fail "missing file $file"
    }
}
puts "flat: $mode mode, $corner corner ($corner_name)"
puts "flat: top $top_netlist with $top_spef"
puts "flat: slice $slice_netlist with $slice_spef under [join $slice_instances {, }]"

# Read the kit's views of the corner
foreach file $liberty {
    read_liberty $file
}

# Link the top with the slice's netlist under every copy
# Without black boxes a missing module or cell only returns 0 with a warning, so the result is checked here.
read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes hemera]} {
    fail "hemera does not link, see the warnings above for the missing cells or modules"
}
foreach instance $slice_instances {
    set cell [get_cells -quiet $instance]
    if {$cell eq {} || [get_property $cell ref_name] ne "hemera_slice" || ![get_property $cell is_hierarchical]} {
        fail "$instance is not a linked copy of hemera_slice"
    }
}
set leaf_cells [get_cells -hierarchical -quiet * -filter "is_hierarchical == 0"]
puts "flat: linked hemera with [llength $leaf_cells] leaf cells"

# Read the parasitics of the top and of each slice copy
# Names are read with the divider that the file declares, as sign-off does, and the default is restored after. A
# file of the wrong level is refused first, because the timer takes minutes to warn about each of its nets.
proc read_parasitics {file design args} {
    set channel [open $file]
    set divider /
    set found {}
    while {[gets $channel line] >= 0} {
        regexp {^\*DESIGN\s+"?([^"]+)"?} $line -> found
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [regexp {^\*(NAME_MAP|D_NET|PORTS)} $line]} {
            break
        }
    }
    close $channel
    if {$found ne $design} {
        fail "$file holds the parasitics of '$found', not of $design"
    }
    sta::set_path_divider $divider
    read_spef {*}$args $file
    sta::set_path_divider /
}

read_parasitics $top_spef hemera
foreach instance $slice_instances {
    read_parasitics $slice_spef hemera_slice -path $instance
}

# Count the loaded nets without parasitics
# A driver whose net reaches no load, such as an unused SRAM output bit, needs none and is only counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set first [lsearch -regexp $annotation {^Found \d+ unannotated drivers}]
set last [lsearch -regexp $annotation {^Found \d+ partially unannotated drivers}]
if {$first < 0 || $last < $first} {
    fail "unparsed parasitic annotation report:\n[join [lrange $annotation 0 20] \n]"
}
regexp {(\d+)} [lindex $annotation $first] -> unannotated
regexp {(\d+)} [lindex $annotation $last] -> partial
set names [lsearch -all -inline -regexp [lrange $annotation $first+1 $last-1] {\S}]
if {[llength $names] != $unannotated} {
    fail "the annotation report lists [llength $names] drivers and counts $unannotated"
}
set loaded {}
set unloaded 0
foreach name $names {
    set name [string trim $name]
    set driver [get_pins -quiet $name]
    if {$driver eq {}} {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq {}} {
        fail "unannotated driver $name is neither a pin nor a port"
    }
    if {[llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
        lappend loaded $name
        if {[llength $loaded] == 100} {
            break
        }
    } else {
        incr unloaded
    }
}
if {$loaded ne {} || $partial > 0} {
    set count [expr {[llength $loaded] == 100 ? "at least 100" : [llength $loaded]}]
    fail "$count loaded nets without parasitics and $partial partly annotated, first [lrange $loaded 0 4]"
}
puts "flat: every loaded net has parasitics, $unloaded drivers without load have none"

# Take the registers that the mean-arrival budgets count from out of the top's sign-off
# The top's sign-off reads the slices as blocks, so its mean leaves their registers out, and the hand-off's SDC counts
# from the register that it chose. Flat, the mean would take in every slice register as well. The top's constraints
# take the pins named here in place of their own choice, so that flat timing checks the budgets that sign-off and the
# hand-off state. Each clock must have exactly one reference register in the resolved constraints of the same mode
# and corner.
set channel [open $top_sdc]
set references {}
while {[gets $channel line] >= 0} {
    if {![string match *-reference_pin* $line]} {
        continue
    }
    if {![regexp -- {-clock \[get_clocks \{?([^\s\}\]]+)\}?\].*-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+))\]} \
            $line -> clock braced bare]} {
        close $channel
        fail "unparsed reference line in $top_sdc: $line"
    }
    dict set references $clock $braced$bare 1
}
close $channel
set ::flat_reference_pins {}
foreach clock {clk ring_clk} {
    if {![dict exists $references $clock] || [dict size [dict get $references $clock]] != 1} {
        set found [expr {[dict exists $references $clock] ? [dict keys [dict get $references $clock]] : {none}}]
        fail "$top_sdc names no single reference register for $clock: $found"
    }
    set pin [lindex [dict keys [dict get $references $clock]] 0]
    if {[get_pins -quiet $pin] eq {}} {
        fail "reference register $pin of $clock from $top_sdc is not in the flat design"
    }
    dict set ::flat_reference_pins $clock $pin
}

# Read the top's constraints of the mode
# ::hemera_flow stays unset, so the functional SDC holds scan_en low as sign-off does. The tree is built, so the
# common SDC propagates the clocks and the shift budgets count from the registers' mean arrival.
set ::clock_tree_built 1
sta::redirect_string_begin
set read_status [catch {read_sdc constraints/hemera/$mode.sdc} message]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$read_status} {
    fail "constraints/hemera/$mode.sdc: $message"
}
if {[regexp -line {^Warning.*not found.*$} $sdc_messages unmatched]} {
    fail "constraints/hemera/$mode.sdc matches nothing in the flat design: $unmatched"
}
foreach clock {clk ring_clk} {
    if {[get_clocks -quiet $clock] eq {} || ![get_property [get_clocks $clock] is_propagated]} {
        fail "$clock is missing or not propagated after the constraints"
    }
}

# Name the registers that the mean-arrival budgets count from
dict for {clock pin} $::flat_reference_pins {
    puts "flat: budgets at the mean arrival of $clock count from $pin, as in the top's sign-off"
}
if {[array exists ::clock_arrival::chosen]} {
    fail "the constraints chose their own reference registers: [array names ::clock_arrival::chosen]"
}
