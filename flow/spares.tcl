# Spare cells for metal-only changes, sourced by the placement stage after the
# incremental placement that follows scan stitching
#
# A fix found after tapeout can then be made in metal alone, by wiring spare
# gates that already stand in the layout. The cells stand in clusters: one at
# the middle of each unit that a small fix is likeliest to touch (loader,
# window, lookup, lanes, parse, trace, emitter and registers) and one at each
# point of a 3 x 2 grid over the core, so that no part of the block is far
# from one. Each cluster holds the mix that a small fix needs. The kit has no
# two-input multiplexer, so AO22 with a spare inverter stands in for one.
# Every input is tied low by a tie cell of the cluster and every output is
# left open. The gates, the ties and the tie nets are dont_touch, so that
# repair neither sizes, splits nor removes them; the flops are left free,
# since the tree builder stops on a dont_touch flop, and have ties of their
# own. Every
# spare and tie is named spare_*, by which the checks that must treat them
# apart find them.

set spare_mix {
    INVx2_ASAP7_75t_R 4
    BUFx2_ASAP7_75t_R 3
    NAND2x1_ASAP7_75t_R 3
    NOR2x1_ASAP7_75t_R 3
    AOI21x1_ASAP7_75t_R 2
    OAI21x1_ASAP7_75t_R 2
    XOR2x1_ASAP7_75t_R 2
    AO22x1_ASAP7_75t_R 2
    SDFHx1_ASAP7_75t_R 2
}
set spare_tie TIELOx1_ASAP7_75t_R
# Inputs on one tie cell at most
set spare_tie_fanout 12
set spare_units {u_loader u_window u_lookup u_lane0 u_lane1 u_lane2 u_lane3 u_parse u_trace u_emitter u_regs}

proc spare_microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Cluster points: the mean location of each unit's cells, then the grid
set spare_points {}
foreach unit $spare_units {
    set xs 0.0
    set ys 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp "^${unit}\\W" [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lassign [$inst getLocation] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
            incr count
        }
    }
    if {$count == 0} {
        error "spares: no cell of $unit"
    }
    lappend spare_points $unit [list [expr {$xs / $count}] [expr {$ys / $count}]]
}
set core [$block getCoreArea]
foreach column {1 3 5} {
    foreach row {1 3} {
        lappend spare_points grid_${column}_${row} [list \
            [expr {[$core xMin] + $column * [$core dx] / 6.0}] [expr {[$core yMin] + $row * [$core dy] / 4.0}]]
    }
}

# Clusters
set db [ord::get_db]
set spare_cells {}
set spare_ties {}
set spare_flops {}
set cluster 0
foreach {place point} $spare_points {
    lassign $point centre_x centre_y
    set prefix [format "spare_%02d" $cluster]
    set gates {}
    set flops {}
    dict for {master_name count} $spare_mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        set kind [string tolower [lindex [split $master_name _] 0]]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
            if {[string match SDF* $master_name]} {
                lappend flops $inst
            } else {
                lappend gates $inst
            }
        }
    }
    # Cells stand in a small block of rows around the point, five to a row
    set position 0
    foreach inst [concat $gates $flops] {
        set x [expr {int($centre_x + (($position % 5) - 2) * 1500)}]
        set y [expr {int($centre_y + (($position / 5) - 2) * 270)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr position
    }
    # Ties: the gates' inputs share ties of the cluster, the flops have their own
    foreach {group share} [list $gates gates $flops flops] {
        set tie ""
        set tie_count 0
        set loads $spare_tie_fanout
        foreach inst $group {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {$loads >= $spare_tie_fanout} {
                    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie_${share}_$tie_count]
                    $tie setLocation [expr {int($centre_x)}] [expr {int($centre_y + 3 * 270)}]
                    $tie setPlacementStatus PLACED
                    set net [odb::dbNet_create $block ${prefix}_low_${share}_$tie_count]
                    [$tie findITerm L] connect $net
                    lappend spare_ties $tie $share $net
                    incr tie_count
                    set loads 0
                }
                $iterm connect $net
                incr loads
            }
        }
    }
    lappend spare_cells {*}$gates
    lappend spare_flops {*}$flops
    puts [format "spares: %s at %s (%.1f, %.1f um), %d gates and %d flops" $prefix $place \
        [spare_microns $centre_x] [spare_microns $centre_y] [llength $gates] [llength $flops]]
    incr cluster
}
global_connect

# Repair leaves the gates and the gates' ties alone
set_dont_touch [get_cells [lmap inst $spare_cells {$inst getName}]]
foreach {tie share net} $spare_ties {
    set_dont_touch [get_cells [$tie getName]]
    set_dont_touch [get_nets [$net getName]]
}
puts "spares: [llength $spare_cells] gates, [llength $spare_flops] flops and\
    [expr {[llength $spare_ties] / 3}] ties in $cluster clusters"
