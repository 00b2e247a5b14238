# Clock arrival at every register and macro clock pin of a layout, at one
# corner, for scripts/clock_tree_check
#
# Environment: LAYOUT_DEF, CORNER (SS, TT or FF), SPEF_FILE for the
# extraction of a routed layout, and the flow's PLATFORM_DIR and FUNC_SDC.
# Prints one SINK line per clock pin and one MACRO line per macro, then DONE.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/platform.tcl

set corner $::env(CORNER)
foreach lef $lef_files {
    read_lef $lef
}
foreach lib $lib_files {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_def $::env(LAYOUT_DEF)

set ::clock_tree_built 1
read_sdc $func_sdc
source $root/flow/rc.tcl

# The tree's own arrivals are measured, so the OCV derates of the constraints
# are taken off.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */fakeram7_*]

# Parasitics
# A routed layout is extracted, a placed one estimated as the flow does.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    source $root/flow/extract.tcl
    extract_for_timing $::env(SPEF_FILE) {}
    puts "PARASITICS extracted"
} else {
    estimate_parasitics -placement
    puts "PARASITICS estimated"
}

# Pin arrivals are read only from an updated timer, and a report updates it.
report_worst_slack -max
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        puts "SINK $name [get_full_name $pin] $early $late"
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts "MACRO [$inst getName]"
    }
}
puts DONE
