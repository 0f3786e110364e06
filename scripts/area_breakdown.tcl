# Area breakdown by unit and cell class

yosys -import
source flow/kit.tcl
source flow/map_cells.tcl

set top $::env(LEVEL_TOP)
set out $::env(OUT)
set cell_lib $kit_cell_lib(slow)
source flow/settings/$::env(LEVEL)/synth.tcl
set split_classes [expr {[info exists ::env(SPLIT_CLASSES)] ? $::env(SPLIT_CLASSES) : 1}]
file mkdir $out

# Read the level as the synthesis stage reads it
read_liberty -lib $cell_lib
foreach macro $kit_srams {
    read_liberty -lib [kit_sram_lib $macro slow]
}
set slang_args [list --top $top --ignore-assertions --keep-hierarchy]
foreach module $::env(BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Move each unit's multipliers into modules of their own, named <module>_<unit>__multipliers
# This comes before synthesis, since the Booth map and the map that expands Yosys's own multipliers both drop the
# labels below. The modules are kept through flattening, so a multiply's sum with other terms is mapped outside.
foreach {pattern unit} $::env(UNITS) {
    setattr -set submod "\"${unit}__multipliers\"" t:\$mul a:src=*${pattern}* %i
}
submod
setattr -mod -set breakdown_multiplier 1 *__multipliers
setattr -mod -set keep_hierarchy 1 *__multipliers

# Flatten all but the kept modules
# The MAC lane stays a module, so that the three lanes are counted apart. The reader names each instance's module
# after its path, so a kept module is matched by its name and a "$".
foreach module $::env(KEEP_MODULES) {
    setattr -mod -set keep_hierarchy 1 ${module}\$*
}
synth -top $top -flatten {*}[synth_options] -run :fine

# Mark the adders that the level's settings give Brent-Kung trees, before the labels replace their sources
set slow [brent_kung_adders]
if {[llength $slow] > 0} {
    setattr -set breakdown_brent_kung 1 {*}$slow
}

# Label every cell with its unit, from its source file, and its class, from its type
# The label replaces the source attribute, which the technology map copies to every gate that it makes from a cell,
# so that the gates can be told apart after the flat gate-level optimization. A cell is labelled once: the adders
# first, then the rest of each file. A cell that no pattern matches, or that has no source, is glue.
# Library cells made in the source (clock gates, SRAMs) are counted by their names.
set rest [list A:breakdown_multiplier %n %i]
set labels {}
foreach {pattern unit} $::env(UNITS) {
    set source [list a:src=*${pattern}* %i {*}$rest]
    if {$split_classes} {
        setattr -set src "\"label:${unit}__adders\"" t:\$alu {*}$source
        set class [expr {[lsearch -exact $::env(PP_FILES) $pattern] >= 0 ? "pptree" : "other"}]
    } else {
        set class other
    }
    setattr -set src "\"label:${unit}__${class}\"" t:\$* {*}$source
    lappend labels ${unit}__adders ${unit}__${class}
}
setattr -set src "\"label:glue__other\"" t:\$* t:\$* a:src=label:* %i %d {*}$rest
lappend labels glue__other

# Map to gates and optimize flat, as the synthesis stage does
techmap t:\$alu a:breakdown_brent_kung %i
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast -full
memory_map
opt -full
techmap
opt -fast

# Move each label's gates into a module of its own, named <module>_<unit>__<class>, and map each as the synthesis
# stage maps the level
foreach label [lsort -unique $labels] {
    setattr -set submod "\"$label\"" t:\$* a:src=*label:${label}* %i {*}$rest
}
tee -q -o $out/unlabelled.txt select -list t:\$* a:submod %d {*}$rest
submod
abc
opt -fast
map_cells $cell_lib $out $::env(CLOCK_PERIOD)
splitnets
opt_clean -purge

# The mapped design is read back into a fresh session, since hilomap threw an exception on the design in memory.
write_rtlil $out/mapped.il
design -reset
read_liberty -lib $cell_lib
foreach macro $kit_srams {
    read_liberty -lib [kit_sram_lib $macro slow]
}
read_rtlil $out/mapped.il
# Count as the outline does: a tie cell per tied pin, no buffers, scan twins
foreach module [regexp -all -inline {\S+} [tee -q -s result.string select -list-mod *]] {
    if {![string match sg13g2_* $module] && ![string match RM_IHPSG13_* $module]} {
        hilomap -hicell {*}$kit_tie_high -locell {*}$kit_tie_low $module
    }
}
delete t:sg13g2_buf_*
dict for {plain scan} $kit_scan_twin {
    chtype -map $plain $scan t:$plain
}
set stat_libs [list -liberty $cell_lib]
foreach macro $kit_srams {
    lappend stat_libs -liberty [kit_sram_lib $macro slow]
}
tee -q -o $out/stat.json stat -json {*}$stat_libs
tee -q -o $out/stat.txt stat {*}$stat_libs
tee -q -o $out/clock_gates.txt select -list t:sg13g2_slgcp_1
foreach macro $kit_srams {
    tee -q -o $out/sram_$macro.txt select -list t:$macro
}
