# Functional ECO on a routed release 1.0 database: the loader gate's new
# enable cone in place of the old one, then an incremental route

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $flow_dir/corners.tcl
set start_dir [flow_setting ECO_START build/denc]
set cone_file [flow_setting ECO_CONE build/eco/loader_gate_cone.tsv]
set gate_pin [flow_setting ECO_PIN u_loader/u_clock_gate/u_icg/ENA]
read_db $start_dir/final.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $flow_dir/rc.tcl
source $flow_dir/report.tcl
source $flow_dir/extract.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing before the change, on the start's own parasitics
read_spef -corner slow $start_dir/final.spef
read_spef -corner fast $start_dir/final.spef
stage_report eco_before
set before_gate_slack [get_property [get_pins $gate_pin] slack_max]
report_checks -to [get_pins $gate_pin] -path_delay max -corner slow -digits 1 > $results_dir/eco_gate_before.rpt

# What stands before the edits
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pin_counts {}
foreach net [$block getNets] {
    dict set pin_counts [$net getName] [llength [$net getITerms]]
}

# Cone
# Each line of the cone file is a root, a leaf (register output, input or
# output port) or a cell with its pin-to-net connections. Registers keep
# their names from synthesis to layout; gates and nets don't, so only the
# leaves are looked up in the database.
set root ""
set leaves {}
set cone_cells {}
set cone [open $cone_file]
foreach line [split [read $cone] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line \t]
    switch [lindex $fields 0] {
        root {set root [lindex $fields 1]}
        leaf {dict set leaves [lindex $fields 1] [lrange $fields 2 end]}
        cell {lappend cone_cells [lrange $fields 1 end]}
        default {error "eco: unread line in $cone_file: $line"}
    }
}
close $cone
if {$root eq "" || [llength $cone_cells] == 0} {
    error "eco: $cone_file holds no cone"
}

proc is_plain_buffer {inst} {
    set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
    return [expr {[get_property $cell is_buffer] && ![get_property $cell is_inverter]}]
}

# Leaves in the database
# An input port's logic hangs behind its port buffer, and an output port's
# logic stands in front of its port buffer, so the cone joins those nets.
set nets {}
dict for {name leaf} $leaves {
    lassign $leaf kind object pin
    switch $kind {
        register {
            set inst [$block findInst $object]
            if {$inst eq "NULL"} {
                error "eco: no register $object in the database"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco: register $object has no net on $pin"
            }
            set net [$iterm getNet]
        }
        input {
            set net [[$block findBTerm $object] getNet]
            set buffered {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [is_plain_buffer [$iterm getInst]]} {
                    lappend buffered [$iterm getInst]
                }
            }
            if {[llength $buffered] > 0} {
                set buffer [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                    $buffered] 0]
                foreach iterm [$buffer getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set net [$iterm getNet]
                    }
                }
            }
        }
        output {
            set net [[$block findBTerm $object] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [is_plain_buffer [$iterm getInst]]} {
                    foreach input [[$iterm getInst] getITerms] {
                        if {[$input isInputSignal]} {
                            set net [$input getNet]
                        }
                    }
                }
            }
        }
        default {error "eco: leaf $name of kind $kind"}
    }
    puts "eco: leaf $name ($kind $object $pin) is net [$net getName]"
    dict set nets $name $net
}

# The fill comes out ahead of the edits, and the router keeps its guides for
# the nets that stay.
remove_fillers
global_route -start_incremental

# New cells and nets
set added {}
set index 0
foreach cone_cell $cone_cells {
    set master_name [lindex $cone_cell 1]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master eco_loader_gate_$index]
    incr index
    lappend added $inst
    foreach connection [lrange $cone_cell 2 end] {
        lassign [split $connection =] pin net_name
        if {![dict exists $nets $net_name]} {
            dict set nets $net_name [odb::dbNet_create $block eco_loader_gate_net_[dict size $nets]]
        }
        [$inst findITerm $pin] connect [dict get $nets $net_name]
    }
}

# The gate's enable moves to the new root
set gate_inst [$block findInst [file dirname $gate_pin]]
set enable [$gate_inst findITerm [file tail $gate_pin]]
set old_net [$enable getNet]
$enable disconnect
$enable connect [dict get $nets $root]

# Dead gates
# A combinational cell whose outputs drive nothing any more goes, with its
# output nets, and its inputs are looked at in turn.
set removed {}
set work [list $old_net]
while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
        continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            foreach load [$other getITerms] {
                if {![$load isOutputSignal]} {
                    error "eco: [$driver getName] still drives [$other getName]"
                }
            }
        } else {
            lappend inputs $other
        }
    }
    lappend removed "[$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
    lappend work {*}$inputs
}
puts "eco: [llength $added] cells added, [llength $removed] removed"
foreach line $removed {
    puts "eco: removed $line"
}

# Placement
# The new cells start at the centre of the pins they join, and the placer
# moves only them, every other cell locked. The fill then goes back with the
# same masters as the routing stage, so it is the same wherever no new cell
# stands.
foreach inst $added {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [[$other getInst] getPlacementStatus] ne "NONE"} {
                lassign [[$other getInst] getLocation] other_x other_y
                incr x $other_x
                incr y $other_y
                incr count
            }
        }
    }
    if {$count == 0} {
        lassign [$gate_inst getLocation] x y
        set count 1
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "eco: placed %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Touched nets
# Every net with a new cell on it, or with a pin more or less, loses its
# wires and is routed anew.
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: rerouting $name"
}
global_route -end_incremental

filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# Detailed route
detailed_route -output_drc $results_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1
check_placement

write_db $results_dir/eco.odb
write_def $results_dir/eco.def

# What changed
set changes [open $results_dir/eco_changes.tsv w]
puts $changes "# generated by the ECO stage: cells added, removed, moved or resized, and nets routed anew"
set now {}
foreach inst [$block getInsts] {
    dict set now [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
dict for {name was} $cells {
    if {![dict exists $now $name]} {
        puts $changes "removed\t$name\t[lindex $was 0]"
    } elseif {[lindex [dict get $now $name] 0] ne [lindex $was 0]} {
        puts $changes "resized\t$name\t[lindex $was 0]\t[lindex [dict get $now $name] 0]"
    } elseif {[lrange [dict get $now $name] 1 2] ne [lrange $was 1 2]} {
        puts $changes "moved\t$name\t[lindex $was 0]"
    }
}
dict for {name is} $now {
    if {![dict exists $cells $name]} {
        puts $changes "added\t$name\t[lindex $is 0]"
    }
}
foreach name [lsort [dict keys $touched]] {
    puts $changes "rerouted\t$name"
}
close $changes

# Reports
extract_for_timing $results_dir/eco.spef {slow fast}
check_antennas -report_file $results_dir/eco_antennas.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $results_dir/eco_timing.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -digits 1 >> $results_dir/eco_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $results_dir/eco_timing.rpt
report_checks -to [get_pins $gate_pin] -path_delay max -corner slow -digits 1 > $results_dir/eco_gate.rpt
report_checks -to [get_pins $gate_pin] -path_delay min -corner fast -digits 1 >> $results_dir/eco_gate.rpt
# What the change could break
# The new gates drive only the gate's enable, and each leaf net gained a
# load. Repair would move cells that the frozen placement keeps, so the stage
# stops instead where the enable's checks, any path at either corner, or the
# slew and load limits miss.
set broken {}
if {[get_property [get_pins $gate_pin] slack_max] < 0 || [get_property [get_pins $gate_pin] slack_min] < 0} {
    lappend broken "the gate's enable"
}
if {[sta::worst_slack -max -corner slow] < 0} {
    lappend broken "setup at the slow corner"
}
foreach corner {slow fast} {
    if {[sta::worst_slack -min -corner $corner] < 0} {
        lappend broken "hold at the $corner corner"
    }
}
foreach check {-max_slew -max_capacitance} {
    with_output_to_variable text {report_check_types $check -violators -corner slow}
    if {[llength [lsearch -all [split $text \n] *VIOLATED*]] > 0} {
        lappend broken "the $check limit"
    }
}

stage_report eco [list \
    [format "router violations  %10d" [report_markers $results_dir/eco_drc.rpt]] \
    [format "cells added        %10d" [llength $added]] \
    [format "cells removed      %10d" [llength $removed]] \
    [format "nets rerouted      %10d" [dict size $touched]] \
    [format "enable slack was   %10.1f ps" $before_gate_slack] \
    [format "enable slack now   %10.1f ps" [get_property [get_pins $gate_pin] slack_max]]]
if {[llength $broken] > 0} {
    error "eco: the change breaks [join $broken {, }]; it needs a repair step"
}
