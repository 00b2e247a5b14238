# Pin placement of revision A, sourced by the floorplan
#
# Every pin is placed by coordinate, so that revision B can take the west,
# north and south pins over exactly. Bases enter on the west, each base level
# with its lane cell, the target on the north above the index channel, the
# operations on the east level with the trace macros, and the AXI4-Lite and
# scan ports on the south. North and south pins stay in the western 85% of
# their edge, which revision B keeps.

proc bus {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Ports spread evenly over a stretch of an edge, each on the nearest track
proc place_pin_row {ports edge from to layer} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set width [expr {double([$tech_layer getWidth]) / $dbu}]
    set length 0.084
    set inset [expr {$length / 2}]
    if {$edge in {west east}} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]

    set step [expr {double($to - $from) / [llength $ports]}]
    set position [expr {$from + $step / 2}]
    foreach port $ports {
        set track [expr {($first + round(($position * $dbu - $first) / $pitch) * $pitch) / double($dbu)}]
        switch $edge {
            west {set location [list $inset $track]}
            east {set location [list [expr {$::die_width - $inset}] $track]}
            south {set location [list $track $inset]}
            north {set location [list $track [expr {$::die_height - $inset}]]}
        }
        if {$edge in {west east}} {
            set size [list $length $width]
        } else {
            set size [list $width $length]
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        set position [expr {$position + $step}]
    }
}

# Pins of an earlier layout
# A grade that drops into an earlier grade's place keeps its pins: with
# PINS_FROM naming that layout's pins.tsv, every pin is placed at the centre
# and on the layer that the file gives, with the size that place_pin_row
# gives it, after the rows below have placed them by formula. PINS_FROM_EDGES
# limits this to some edges, for a die of another size that keeps the pins'
# places along those edges: north pins then stand on the new north edge.
proc place_pins_from {path {edges {west north east south}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set file [open $path]
    set placed 0
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string match "#*" $line] || [string match "edge\t*" $line]} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 6} {
            error "floorplan: unreadable line in $path: $line"
        }
        lassign $fields edge order port layer x y
        if {$edge ni $edges} {
            continue
        }
        if {$edge eq "north" && [llength $edges] < 4} {
            set y [expr {$::die_height - 0.042}]
        }
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        set width [expr {double([$tech_layer getWidth]) / $dbu}]
        if {$edge in {west east}} {
            set size [list 0.084 $width]
        } else {
            set size [list $width 0.084]
        }
        place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
        incr placed
    }
    close $file
    puts "floorplan: $placed pins placed from $path"
    return $placed
}

set side_limit [expr {0.85 * $die_width}]
set pin_step 0.48

# West: bases
# Lanes 0 and 1 share the south row and lanes 2 and 3 the north row, so each
# base takes half the height of its row.
foreach base {0 1 2 3} {
    set row_y [expr {$base < 2 ? $south_row_y : $north_row_y}]
    set band [expr {$bank_height / 2}]
    set from [expr {$row_y + ($base % 2) * $band}]
    place_pin_row [bus base_tdata [expr {64 * $base}] [expr {64 * $base + 63}]] \
        west $from [expr {$from + $band}] M4
}
set gap_y [expr {($south_row_y + $bank_height + $north_row_y) / 2}]
place_pin_row {base_tvalid base_tlast base_tready} west \
    [expr {$gap_y - 1.5 * $pin_step}] [expr {$gap_y + 1.5 * $pin_step}] M4

# North: target
set target_ports [concat [bus target_tdata 0 63] target_tvalid target_tlast target_tready]
set target_x [expr {$west_index_x + $small_width + $index_channel / 2}]
set target_span [expr {[llength $target_ports] * $pin_step}]
place_pin_row $target_ports north \
    [expr {$target_x - $target_span / 2}] [expr {$target_x + $target_span / 2}] M5

# East: operations, level with the trace macros, or south of them where
# the trace column stands in the north-east corner
set ops_ports [concat [bus ops_tdata 0 63] ops_tvalid ops_tlast ops_tready]
if {$trace_column eq "north-east"} {
    set ops_y [expr {($margin + $trace_south_y - $macro_halo) / 2}]
} else {
    set ops_y [expr {($trace_south_y + $trace_north_y + $small_height) / 2}]
}
set ops_span [expr {[llength $ops_ports] * $pin_step}]
place_pin_row $ops_ports east \
    [expr {$ops_y - $ops_span / 2}] [expr {$ops_y + $ops_span / 2}] M4

# South: clocks and core reset at the southwest corner
place_pin_row {clk lite_clk rst_n} south $margin [expr {$margin + 3.0}] M5

# South: scan, one pair per chain, with the enable in the middle
set scan_ports {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    if {$chain == 7} {
        lappend scan_ports scan_en
    }
}
place_pin_row $scan_ports south [expr {0.05 * $die_width}] [expr {0.45 * $die_width}] M5

# South: AXI4-Lite
set lite_ports {}
foreach port [get_ports lite_*] {
    if {[get_full_name $port] ne "lite_clk"} {
        lappend lite_ports [get_full_name $port]
    }
}
set lite_ports [lsort -dictionary $lite_ports]
place_pin_row $lite_ports south [expr {0.50 * $die_width}] [expr {$side_limit - 1.0}] M5

set pins_from [flow_setting PINS_FROM ""]
if {$pins_from ne ""} {
    place_pins_from $pins_from [flow_setting PINS_FROM_EDGES {west north east south}]
}

# Pin file
# Revision B reads the west, north and south pins back at these coordinates,
# and the east pins in this order.
set unplaced {}
set rows {}
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength $bpins] == 0} {
        lappend unplaced [$bterm getName]
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box xMin] == 0} {
        set edge west
        set along $y
    } elseif {[$box xMax] == round($die_width * $dbu)} {
        set edge east
        set along $y
    } elseif {[$box yMin] == 0} {
        set edge south
        set along $x
    } else {
        set edge north
        set along $x
    }
    lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
}
if {[llength $unplaced]} {
    error "floorplan: ports without a pin: $unplaced"
}

set pin_file [open $results_dir/pins.tsv w]
puts $pin_file "# generated by flow/floorplan.tcl"
puts $pin_file "edge\torder\tport\tlayer\tx_um\ty_um"
foreach edge {west north east south} {
    set order 0
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row edge along name layer x y
        puts $pin_file [format "%s\t%d\t%s\t%s\t%.3f\t%.3f" $edge $order $name $layer $x $y]
        incr order
    }
}
close $pin_file
