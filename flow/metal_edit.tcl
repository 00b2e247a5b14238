# Metal-only change, first step: wire spare cells into the delivered layout
# by the change's gate list, and write the changed connectivity for the
# equivalence check. Nothing is placed or routed here.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
set start_def [flow_setting METAL_START build/denc_900/final.def]
set change_file [flow_setting METAL_CHANGE eco/release21/change_a.tsv]

foreach lef $lef_files {
    read_lef $lef
}
read_def $start_def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Gate list
# A gate line gives a name, a master and its pins' nets; a move line takes a
# cell's pin off its net onto a new one. Names of new nets begin with the
# change's prefix, and every other net must stand in the layout.
set prefix [flow_setting METAL_PREFIX release21_]
set gates {}
set moves {}
set file [open $change_file]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line \t]
    switch [lindex $fields 0] {
        gate {lappend gates [lrange $fields 1 end]}
        move {lappend moves [lrange $fields 1 end]}
        default {error "metal: unread line in $change_file: $line"}
    }
}
close $file
if {[llength $gates] == 0} {
    error "metal: $change_file holds no gate"
}

proc is_new_net {name} {
    return [string match "${::prefix}*" $name]
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "metal: no net $name in the layout"
    }
    return $net
}

proc cell_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells that each new net joins
# A new net's cells are the moved pins' cells, and a gate's are the drivers of
# its nets that stand in the layout and the cells of its new output net.
set new_net_cells {}
foreach move $moves {
    lassign $move pin net_name
    if {![is_new_net $net_name]} {
        error "metal: a move must go onto a new net: $move"
    }
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL" || [$inst findITerm [file tail $pin]] eq "NULL"} {
        error "metal: no pin $pin in the layout"
    }
    dict lappend new_net_cells $net_name $inst
}

# Groups
# Gates joined by new nets form a group, and a group's place is the median of
# the cells that it joins: the drivers of its nets that stand in the layout
# and the cells of its moved pins. The median keeps the group beside most of
# those cells, with one long net to a far cell, rather than half way.
set group_of {}
foreach gate $gates {
    dict set group_of [lindex $gate 0] [lindex $gate 0]
}
proc group_root {name} {
    while {[dict get $::group_of $name] ne $name} {
        set name [dict get $::group_of $name]
    }
    return $name
}
set net_gates {}
foreach gate $gates {
    foreach connection [lrange $gate 2 end] {
        set net_name [lindex [split $connection =] 1]
        if {[is_new_net $net_name]} {
            dict lappend net_gates $net_name [lindex $gate 0]
        }
    }
}
dict for {net_name names} $net_gates {
    set first [group_root [lindex $names 0]]
    foreach name [lrange $names 1 end] {
        dict set group_of [group_root $name] $first
    }
}

set group_cells {}
foreach gate $gates {
    set group [group_root [lindex $gate 0]]
    foreach connection [lrange $gate 2 end] {
        lassign [split $connection =] pin net_name
        if {[is_new_net $net_name]} {
            if {[dict exists $new_net_cells $net_name]} {
                foreach inst [dict get $new_net_cells $net_name] {
                    dict set group_cells $group [$inst getName] $inst
                }
            }
            continue
        }
        foreach iterm [[find_net $net_name] getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set group_cells $group [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count % 2} {
        return [lindex $values [expr {$count / 2}]]
    }
    return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

set group_place {}
dict for {group cells} $group_cells {
    set xs {}
    set ys {}
    dict for {name inst} $cells {
        lassign [cell_point $inst] x y
        lappend xs $x
        lappend ys $y
    }
    dict set group_place $group [list [median $xs] [median $ys]]
    puts [format "metal: group of %s joins %d cells, its place is %.1f %.1f um" $group [dict size $cells] \
        [expr {[median $xs] / $dbu}] [expr {[median $ys] / $dbu}]]
}

# Free spares
# A spare is free while its output drives nothing and each input is on a
# tie net of its cluster.
proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low_* [$net getName]])} {
            return 0
        }
    }
    return 1
}

set free {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match spare_*_tie_* [$inst getName]] \
            && [spare_is_free $inst]} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}

# Each gate takes the free spare of its master nearest to its group's place.
set report [open $results_dir/spares_used.tsv w]
puts $report "# generated by the metal-only change's edit step: the spare taken by each gate\n#\
    gate\tspare\tmaster\tx_um\ty_um\tdistance_um (from the group's place)"
set taken {}
foreach gate $gates {
    set name [lindex $gate 0]
    set master [lindex $gate 1]
    if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
        error "metal: no free spare $master for $name"
    }
    lassign [dict get $group_place [group_root $name]] centre_x centre_y
    set best ""
    set best_distance 0
    foreach inst [dict get $free $master] {
        lassign [cell_point $inst] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best eq "" || $distance < $best_distance \
                || ($distance == $best_distance && [string compare [$inst getName] [$best getName]] < 0)} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    dict set taken $name $best
    lassign [cell_point $best] x y
    puts $report [format "%s\t%s\t%s\t%.3f\t%.3f\t%.1f" $name [$best getName] $master \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$best_distance / $dbu}]]
    puts [format "metal: %s takes %s, %.1f um from its group's place" $name [$best getName] [expr {$best_distance / $dbu}]]
}
close $report

# What stands before the edits
set pin_counts {}
foreach net [$block getNets] {
    dict set pin_counts [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
}

proc net_for {name} {
    if {[is_new_net $name]} {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [ord::get_db_block] $name]
        }
        return $net
    }
    return [find_net $name]
}

# Ties off, gates on
foreach gate $gates {
    set name [lindex $gate 0]
    set inst [dict get $taken $name]
    set named {}
    foreach connection [lrange $gate 2 end] {
        lassign [split $connection =] pin net_name
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "metal: [$inst getMaster] has no pin $pin"
        }
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect [net_for $net_name]
        lappend named $pin
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $named} {
            error "metal: $name leaves pin [[$iterm getMTerm] getName] of [$inst getName] on its tie"
        }
    }
}
set moved_to {}
foreach move $moves {
    lassign $move pin net_name
    dict set moved_to $pin $net_name
    set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
    $iterm disconnect
    $iterm connect [net_for $net_name]
}

# Touched nets
# Every net whose pins changed is routed again. Its wires stay, and the pins
# that left it are listed, so that the scratch design cuts its wires back
# from them. A moved pin takes its own wire onto its new net, and a spare's
# input its via.
set touched [open $results_dir/touched.txt w]
puts $touched "# generated by the metal-only change's edit step: the nets whose pins changed"
set detached [open $results_dir/detached.tsv w]
puts $detached "# generated by the metal-only change's edit step: the pins that left each net\n# net\tcell\tpin\tnew net\tmoved or spare"
set count 0
foreach net [$block getNets] {
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    if {[dict exists $pin_counts $name] && [dict get $pin_counts $name] eq $pins} {
        continue
    }
    if {[dict exists $pin_counts $name]} {
        foreach pin [dict get $pin_counts $name] {
            if {$pin ni $pins} {
                set now [[[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] getNet]
                set kind spare
                if {[dict exists $moved_to [join $pin /]]} {
                    set kind moved
                }
                puts $detached "$name\t[lindex $pin 0]\t[lindex $pin 1]\t[$now getName]\t$kind"
            }
        }
    }
    puts $touched $name
    incr count
}
close $touched
close $detached
puts "metal: [llength $gates] spares wired, [llength $moves] pins moved, $count nets to route"

write_def $results_dir/edit.def
write_verilog -remove_cells {FILLER* DECAP*} $results_dir/edit.v
