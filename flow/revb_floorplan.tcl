# Floorplan of DENC revision B: revision A's final netlist in an outline one
# tenth narrower, with the east edge moved west and every other edge in place

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl

set revision_a [flow_setting REVISION_A build/denc]

foreach lef $lef_files {
    read_lef $lef
}
foreach lib $lib_files {
    read_liberty $lib
}
read_verilog [flow_setting NETLIST $revision_a/final.v]
link_design denc
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# Logic
# Revision B must keep revision A's logic cell for cell, so that only sizes
# and buffers differ. Revision A's repairs after placement rebuilt cones of
# logic, which is why revision B starts from its final netlist, and no step
# of revision B may rebuild or swap pins. The setting is stored in the
# database and binds every later stage.
set_opt_config -keep_logic 1

# Revision A's row cells
# The netlist still holds the taps and end caps of revision A's rows. They go,
# and tapcell puts in those of the new rows under the same names.
set row_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        odb::dbInst_destroy $inst
        incr row_cells
    }
}
puts "floorplan: $row_cells taps and end caps of revision A removed"

# Revision A's clock trees and hold buffers
# Both trees are built anew for the new floorplan, and hold is repaired on
# them, so the buffers of revision A's trees and of its hold repair go. Tree
# buffers are found by following each clock from its port through buffers and
# clock gates. Hold repair names its delay cells hold.
proc tree_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set output [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^BUF} $master]} {
            lappend found [$inst getName]
            set output [[$inst findITerm Y] getNet]
        } else {
            continue
        }
        if {$output ne "NULL" && $output ne ""} {
            lappend found {*}[tree_buffers $output]
        }
    }
    return $found
}

set tree {}
foreach clock [all_clocks] {
    set port [$block findBTerm [get_full_name [get_property $clock sources]]]
    lappend tree {*}[tree_buffers [$port getNet]]
}
set hold {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend hold [$inst getName]
    }
}
if {[llength $tree] == 0} {
    error "floorplan: no clock tree found in the netlist"
}
remove_buffers [concat $tree $hold]
puts "floorplan: [llength $tree] clock tree buffers and [llength $hold] hold buffers of revision A removed"

# Revision A's spare cells
# They would be placed as loose cells; the placement stage puts revision B's
# own in their place, under the same names.
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr spares
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        odb::dbNet_destroy $net
    }
}
if {$spares} {
    puts "floorplan: $spares spare cells of revision A removed"
}

# Die size
# Revision A's die is read from its floorplan. Revision B keeps its height and
# south-west corner and loses a tenth of its width, in whole sites, on the east.
set def_file [open $revision_a/floorplan.def]
set units ""
set die_a ""
while {[gets $def_file line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
        set die_a [list $x1 $y1 $x2 $y2]
        break
    }
}
close $def_file
if {$units eq "" || $die_a eq ""} {
    error "floorplan: no die in $revision_a/floorplan.def"
}
lassign $die_a x1 y1 x2 y2
set die_width_a [expr {double($x2 - $x1) / $units}]
set die_height [expr {double($y2 - $y1) / $units}]

set site_width 0.054
set margin 2.16
set die_width [expr {$die_width_a - [snap [expr {0.1 * $die_width_a}] $site_width]}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um (revision A %.2f wide)" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height $die_width_a]
puts [format "floorplan: utilization %.1f%%, die aspect %.3f" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
source $flow_dir/rc.tcl

# Lane and index macros
# The lane block and the index columns stand exactly where revision A has
# them, since the base pins on the west and the target pins on the north are
# level with them and stay. The settings are revision A's.
set grid 2.16
set macro_halo 2.16
set west_gap [flow_setting WEST_GAP 5.4]
set lane_channel [flow_setting LANE_CHANNEL 24.0]
set index_channel [flow_setting INDEX_CHANNEL 6.0]
set lane_row_gap [flow_setting LANE_ROW_GAP 15.12]

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

proc place_macro_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

set bank [[find_macro {^u_lane0\W+u_bank_even\W+u_ram$}] getMaster]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set small [[find_macro {^u_lookup\W+u_index0\W+u_ram$}] getMaster]
set small_width [expr {double([$small getWidth]) / $dbu}]
set small_height [expr {double([$small getHeight]) / $dbu}]

set lane_cell_width [expr {2 * $bank_width + $lane_channel}]
set west_lanes_x [expr {$margin + $west_gap}]
set west_index_x [expr {$west_lanes_x + $lane_cell_width + 2 * $macro_halo}]
set east_index_x [expr {$west_index_x + $small_width + $index_channel}]
set east_lanes_x [expr {$east_index_x + $small_width + 2 * $macro_halo}]
set south_row_y $margin
set north_row_y [snap_up [expr {$south_row_y + $bank_height + $lane_row_gap}] $grid]
set index_offset [snap [expr {($bank_height - $small_height) / 2}] $grid]

foreach lane {0 1 2 3} {
    set x [expr {$lane % 2 ? $east_lanes_x : $west_lanes_x}]
    set y [expr {$lane < 2 ? $south_row_y : $north_row_y}]
    place_macro_at [find_macro "^u_lane${lane}\\W+u_bank_even\\W+u_ram\$"] \
        [snap $x 0.054] $y MY
    place_macro_at [find_macro "^u_lane${lane}\\W+u_bank_odd\\W+u_ram\$"] \
        [snap [expr {$x + $bank_width + $lane_channel}] 0.054] $y R0
    set index [find_macro "^u_lookup\\W+u_index${lane}\\W+u_ram\$"]
    if {$lane % 2} {
        place_macro_at $index [snap $east_index_x 0.054] [expr {$y + $index_offset}] R0
    } else {
        place_macro_at $index [snap $west_index_x 0.054] [expr {$y + $index_offset}] MY
    }
}

# Trace macros
# Revision A's column between the east lanes and the operation pins does not
# fit the narrower east zone. The two macros stand instead in a column in the
# north-east corner, flush with the core's east and north edges and pins west
# (R0). The parse north of lane 3 writes them from the west, and the emitter
# fills the strip between them, lane 3 and the operation pins, which are
# left clear of macros.
set trace_x [snap_down [expr {$core_right - $small_width}] 0.054]
set trace_north_y [snap_down [expr {$core_top - $small_height}] $grid]
set trace_south_y [snap_down [expr {$trace_north_y - 2 * $macro_halo - $small_height}] $grid]
place_macro_at [find_macro {^u_trace\W+u_trace0\W+u_ram$}] $trace_x $trace_south_y R0
place_macro_at [find_macro {^u_trace\W+u_trace1\W+u_ram$}] $trace_x $trace_north_y R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "floorplan: %-28s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}

# Pins
# Revision A's pin file gives every pin's edge, layer and centre. West, north
# and south pins are placed at that centre, and east pins at the same height
# and the same distance from the new east edge, so that they keep their order.
# Shapes follow revision A's rule: the layer's width by 0.084 um.
set pin_length 0.084
set tech [ord::get_db_tech]
set pin_file [open $revision_a/pins.tsv]
set placed 0
while {[gets $pin_file line] >= 0} {
    if {[string match "#*" $line] || [string match "edge\t*" $line] || [string trim $line] eq ""} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        error "floorplan: unreadable line in $revision_a/pins.tsv: $line"
    }
    lassign $fields edge order port layer x y
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    switch $edge {
        west - north - south {}
        east {set x [expr {$die_width - ($die_width_a - $x)}]}
        default {error "floorplan: $port is on an unknown edge $edge"}
    }
    if {$edge in {west east}} {
        set size [list $pin_length $width]
    } else {
        set size [list $width $pin_length]
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
    incr placed
}
close $pin_file

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports not in revision A's pin file: $unplaced"
}
puts "floorplan: $placed pins placed from revision A's pin file"

# East pin order
# The top level takes the operation pins from this file.
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box xMax] == round($die_width * $dbu)} {
        lappend rows [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$bterm getName] \
            [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
    }
}
set east_file [open $results_dir/east_pins.tsv w]
puts $east_file "# generated by flow/revb_floorplan.tcl"
puts $east_file "edge\torder\tport\tlayer\tx_um\ty_um"
set order 0
foreach row [lsort -real -index 0 $rows] {
    lassign $row y name layer x
    puts $east_file [format "east\t%d\t%s\t%s\t%.3f\t%.3f" $order $name $layer $x $y]
    incr order
}
close $east_file

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10

# Power grid
source $flow_dir/power_grid.tcl

write_db $results_dir/floorplan.odb
write_def $results_dir/floorplan.def
