# ECO on the routed design: repairs against extracted parasitics, then an
# incremental route of what they touched

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $flow_dir/corners.tcl
read_db $results_dir/route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $flow_dir/rc.tcl
source $flow_dir/report.tcl
source $flow_dir/extract.tcl

set block [ord::get_db_block]

# Parasitics
# Sign-off's own SPEF of a corner can be given in ECO_SPEF_SLOW and
# ECO_SPEF_FAST; otherwise the routes are extracted here.
set slow_spef [flow_setting ECO_SPEF_SLOW ""]
set fast_spef [flow_setting ECO_SPEF_FAST ""]
if {$slow_spef ne "" && $fast_spef ne ""} {
    read_spef -corner slow $slow_spef
    read_spef -corner fast $fast_spef
} else {
    extract_for_timing $results_dir/eco_input.spef {slow fast}
}
stage_report eco_input

# What stands before the edits
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pin_counts {}
foreach net [$block getNets] {
    dict set pin_counts [$net getName] [llength [$net getITerms]]
}

# Edits
remove_fillers
global_route -start_incremental

# Port buffers
# Sign-off wants a buffer or an inverter between every port and its logic.
# A port whose net meets any other cell gets a buffer of its own. Clock ports
# are left as they are.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        set cell [get_lib_cells -of_objects [get_cells [[$iterm getInst] getName]]]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            set bare 1
        }
    }
    if {$bare} {
        lappend port_buffers [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
            -buffer_name port_buffer -net_name port_buffer]
    }
}
puts "eco: [llength $port_buffers] ports get a buffer"

# Repairs
# The repairs keep to 250 ps of transition, and scan_en is freed for
# repair_design, as in the routing stage. Hold is repaired here to 15 ps by
# default, not the 5 ps of the earlier stages: at the top, flat timing reads
# hold inside a block a few ps worse than the block's own run, and with 5 ps
# the fast corner left +9.4 ps (revision A) and +5.9 ps (revision B) on input
# and scan paths. A grade can set its own margin in ECO_HOLD_MARGIN.
set_max_transition 250 [current_design]
set hold_margin [flow_setting ECO_HOLD_MARGIN 15]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Legalization
# Cells that the edits left alone are locked, so that only new and resized
# cells move.
set locked {}
set new_cells 0
set resized_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        incr new_cells
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
        incr resized_cells
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco: $new_cells cells added, $resized_cells resized"

# Touched nets
# Every net with a new, resized or moved cell on it, or with a pin more or
# less, loses its wires, and the router draws it anew. Some repairs take the
# wires off the nets they change themselves; this catches the rest.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]
        && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]]} {
        dict set touched $name $net
    }
}
set rerouted 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: wires taken off $rerouted more nets"
global_route -end_incremental

# Fill and detailed route
# As in the routing stage, the fill goes in ahead of the router.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
detailed_route -output_drc $results_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1
check_placement

write_db $results_dir/eco.odb
write_def $results_dir/eco.def

# Reports
extract_for_timing $results_dir/eco.spef {slow fast}
check_antennas -report_file $results_dir/eco_antennas.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $results_dir/eco_timing.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -digits 1 >> $results_dir/eco_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $results_dir/eco_timing.rpt
stage_report eco [list [format "router violations  %10d" [report_markers $results_dir/eco_drc.rpt]] \
    [format "wires taken off    %10d nets" $rerouted]]
