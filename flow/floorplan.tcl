# Floorplan of DENC revision A: die, rows, macros, pins, taps and power grid
#
# Stages run in this order, each reading the previous one's database from
# RESULTS_DIR and writing NAME.odb and NAME.def there:
#   floorplan  flow/floorplan.tcl    synthesized netlist -> floorplan, pins.tsv
#   scan       flow/scan_insert.tcl  floorplan -> scan
#   place      flow/place.tcl        scan -> place, place.v, scan_chains.tsv,
#                                    place_timing.rpt, place_summary.rpt
# Environment: PLATFORM_DIR (the kit's asap7 platform), RESULTS_DIR
# (build/denc), NETLIST (RESULTS_DIR/synth.v), FUNC_SDC
# (constraints/denc_func.sdc), THREADS (8).

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl

foreach lef $lef_files {
    read_lef $lef
}
foreach lib $lib_files {
    read_liberty $lib
}
read_verilog [flow_setting NETLIST $results_dir/synth.v]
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

# Die size
# The die is 1.6:1 and the core, 2.16 um inside it, holds the synthesized cells
# and the macros at 41%.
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

set utilization 0.41
set aspect 1.6
set margin 2.16
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {(-2.0 * $margin * ($aspect - 1.0) \
    + sqrt(4.0 * $margin * $margin * ($aspect - 1.0) ** 2 + 4.0 * $aspect * $core_target)) \
    / (2.0 * $aspect)}]
set core_height [snap $core_height 0.27]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [snap [expr {$aspect * $die_height}] 0.054]

# A grade that drops into an earlier grade's place takes that die as given,
# in DIE_WIDTH and DIE_HEIGHT (um); by default the die is sized as above.
set die_width [flow_setting DIE_WIDTH $die_width]
set die_height [flow_setting DIE_HEIGHT $die_height]
set core_height [expr {$die_height - 2 * $margin}]
set core_width [expr {$die_width - 2 * $margin}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "floorplan: utilization %.1f%%, die aspect %.3f" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
source $flow_dir/rc.tcl

# Macros
# Each lane cell is its even bank (MY, pins east), a channel, and its odd bank
# (R0, pins west). Lanes 0 and 1 form the south row, lanes 2 and 3 the north
# row. The index macros stand back to back with the lane cells in two columns
# whose pins face each other across a narrow routing channel that opens north
# to the window and lookup. The channel widths are set from global-route
# congestion. Macro rows stand on a 2.16 um grid from the die's corner, where
# rows (0.27 um) and M4 tracks (0.048 um) meet, so that their pins, all on
# M4, land on tracks; across, the columns follow from the gap and channel
# settings, rounded to the 0.054 um site.
set grid 2.16
set macro_halo 2.16
set west_gap [flow_setting WEST_GAP 5.4]
set lane_channel [flow_setting LANE_CHANNEL 24.0]
set index_channel [flow_setting INDEX_CHANNEL 6.0]
set lane_row_gap [flow_setting LANE_ROW_GAP 15.12]
set east_gap [flow_setting EAST_GAP 21.6]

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

set trace [[find_macro {^u_trace\W+u_trace0\W+u_ram$}] getMaster]
set trace_width [expr {double([$trace getWidth]) / $dbu}]
set trace_height [expr {double([$trace getHeight]) / $dbu}]

# Trace macros stand in a column near the east edge, pins east toward the
# emitter and the operation pins, level with the middle of the lane block.
# TRACE_COLUMN=north-east stacks them instead flush with the core's east and
# north edges, pins west toward the parse, for a die too narrow for rows
# beside them; the emitter and the operation pins then go south of the stack.
set trace_column [flow_setting TRACE_COLUMN middle]
set lanes_top [expr {$north_row_y + $bank_height}]
set lanes_middle [expr {($south_row_y + $lanes_top) / 2}]
switch $trace_column {
    middle {
        set trace_x [snap [expr {$margin + $core_width - $east_gap - $trace_width}] 0.054]
        set trace_south_y [snap [expr {$lanes_middle - $lane_row_gap / 2 - $trace_height}] $grid]
        set trace_north_y [snap_up [expr {$trace_south_y + $trace_height + $lane_row_gap}] $grid]
        set trace_orientation MY
    }
    north-east {
        set core_top [expr {$margin + $core_height}]
        set trace_x [expr {floor(($margin + $core_width - $trace_width) / 0.054 + 1e-9) * 0.054}]
        set trace_north_y [expr {floor(($core_top - $trace_height) / $grid + 1e-9) * $grid}]
        set trace_south_y [expr {floor(($trace_north_y - 2 * $macro_halo - $trace_height) / $grid + 1e-9) * $grid}]
        set trace_orientation R0
    }
    default {
        error "floorplan: unknown TRACE_COLUMN $trace_column"
    }
}
place_macro_at [find_macro {^u_trace\W+u_trace0\W+u_ram$}] $trace_x $trace_south_y $trace_orientation
place_macro_at [find_macro {^u_trace\W+u_trace1\W+u_ram$}] $trace_x $trace_north_y $trace_orientation

# Parity macros
# PARITY_MACROS=mouth stands a lane's two parity macros side by side at the
# mouth of its channel, a halo clear of the banks: the south row's in the row
# gap, the north row's at the foot of the north strip. Their pins face away
# from each other, toward the rows beside the mouth, since the two halos
# between them leave no rows. Their y lies on the M4 track pitch alone, as the
# row gap is too low for the 2.16 um grid.
set parity_macros [flow_setting PARITY_MACROS none]
switch $parity_macros {
    none {}
    mouth {
        set parity [[find_macro {^u_lane0\W+u_parity_even\W+u_ram$}] getMaster]
        set parity_width [expr {double([$parity getWidth]) / $dbu}]
        set parity_height [expr {double([$parity getHeight]) / $dbu}]
        foreach lane {0 1 2 3} {
            set x [expr {$lane % 2 ? $east_lanes_x : $west_lanes_x}]
            set mouth_x [expr {$x + $bank_width + $lane_channel / 2}]
            set row_y [expr {$lane < 2 ? $south_row_y : $north_row_y}]
            set y [snap_up [expr {$row_y + $bank_height + $macro_halo}] 0.048]
            if {$lane < 2 && $y + $parity_height + $macro_halo > $north_row_y + 1e-6} {
                error "floorplan: the parity macros of lane $lane do not fit the row gap"
            }
            set even_x [expr {floor(($mouth_x - $macro_halo - $parity_width) / 0.054 + 1e-9) * 0.054}]
            place_macro_at [find_macro "^u_lane${lane}\\W+u_parity_even\\W+u_ram\$"] $even_x $y R0
            place_macro_at [find_macro "^u_lane${lane}\\W+u_parity_odd\\W+u_ram\$"] \
                [snap_up [expr {$mouth_x + $macro_halo}] 0.054] $y MY
        }
    }
    default {
        error "floorplan: unknown PARITY_MACROS $parity_macros"
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "floorplan: %-28s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}

# Pins
source $flow_dir/pins.tcl

# Taps
# Rows are cut one halo around each macro. Row pieces under 10 um, in the
# index channel and the west strip, are dropped rather than left without a tap.
set tap_cell TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10

# Power grid
source $flow_dir/power_grid.tcl

write_db $results_dir/floorplan.odb
write_def $results_dir/floorplan.def
