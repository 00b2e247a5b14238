# Clock trees of clk and lite_clk: trunks from the southwest corner, the
# register tree below them, and timing repair with propagated clocks

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $flow_dir/corners.tcl
read_db $results_dir/place.odb
read_sdc $func_sdc
source $flow_dir/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_location {pin} {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

# Nearest point in a row, in database units
proc row_point {x y} {
    set best {}
    set best_distance inf
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set row_x [expr {min(max($x, [$box xMin] + 1000), [$box xMax] - 1000)}]
        set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $row_x $row_y]
        }
    }
    return $best
}

proc port_location {port} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {point} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value $point {expr {double($value) / $dbu}}]
}

proc mean_sink_arrival {clock} {
    set total 0.0
    set pins [all_registers -clock $clock -clock_pins]
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Cells
set trunk_cell BUFx16f_ASAP7_75t_SL
set tree_cells {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set macro_clock_cell BUFx8_ASAP7_75t_SL
set delay_cell BUFx4_ASAP7_75t_SL

# SRAM clock pins
# The tree builder would put the 14 macros on a tree of their own, whose
# arrivals spread far from the registers'. Each macro clock pin is driven
# instead by a buffer of its own at the pin, which the builder clusters and
# balances with the registers near it.
#
# With MACRO_CLOCK_GATES=1, a macro whose clock pin is driven by a clock gate
# of its own has that gate moved to the row point nearest the pin, and the
# buffer goes in at the gate's clock input instead, so that the gate drives
# only the pin and the buffer, hung early below, carries the gate's delay.

# The clock gate that drives a macro's clock pin, or none
proc macro_gate {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            return [$driver getInst]
        }
    }
    return ""
}

# Places an instance in the row nearest a point, centred on it
proc place_at_row {inst x y} {
    set best ""
    set best_distance inf
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$x < [$box xMin]} {
            set distance [expr {$distance + [$box xMin] - $x}]
        } elseif {$x > [$box xMax]} {
            set distance [expr {$distance + $x - [$box xMax]}]
        }
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $row
        }
    }
    set box [$best getBBox]
    set site [[$best getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set left [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set left [expr {[$box xMin] + (($left - [$box xMin]) / $site) * $site}]
    $inst setOrient [$best getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus PLACED
}

# The netlist's ICGx1 took 190 ps into a macro's 25 fF clock pin at SS, so
# each macro's gate is swapped for a stronger one of the same function.
set macro_clock_gates [flow_setting MACRO_CLOCK_GATES 0]
set macro_gate_cell ICGx4_ASAP7_75t_SL
set macro_clock_buffers {}
set moved_gates 0
foreach pin [all_registers -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {![[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    set load $pin
    if {$macro_clock_gates} {
        set gate [macro_gate $iterm]
        if {$gate ne ""} {
            replace_cell [get_cells [$gate getName]] $macro_gate_cell
            place_at_row $gate {*}[pin_location $pin]
            set_dont_touch [get_nets -of_objects [get_pins "[$gate getName]/GCLK"]]
            set load [get_pins "[$gate getName]/CLK"]
            incr moved_gates
        }
    }
    set location [microns [pin_location $load]]
    lappend macro_clock_buffers [insert_buffer -buffer_cell $macro_clock_cell -load_pins $load \
        -location $location -buffer_name macro_clock -net_name macro_clock]
}
set_dont_touch $macro_clock_buffers
set_dont_touch [get_nets -of_objects [get_pins -of_objects $macro_clock_buffers -filter "direction == output"]]
puts "cts: [llength $macro_clock_buffers] macro clock pins behind their own buffers, $moved_gates through their gates"

# Trunks
# Each clock runs from its port to the middle of the box around its registers
# and macros, with a buffer about every 120 um of the way. Points that fall on
# a macro or a halo move to the nearest row. Buffers are inserted from the far
# end back, each one right behind the port.
set trunk_spacing 120.0
set trunk_buffers {}
set trunk_ends {}
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set port [lindex [get_property $clock sources] 0]
    lassign [port_location $port] port_x port_y

    set xs {}
    set ys {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        lassign [pin_location $pin] x y
        lappend xs $x
        lappend ys $y
    }
    set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set length [expr {(abs($middle_x - $port_x) + abs($middle_y - $port_y)) / double($dbu)}]
    set stages [expr {max(1, int(ceil($length / $trunk_spacing)))}]

    set port_net [get_nets -of_objects $port]
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set share [expr {double($stage) / $stages}]
        set point [row_point [expr {$port_x + $share * ($middle_x - $port_x)}] \
            [expr {$port_y + $share * ($middle_y - $port_y)}]]
        set buffer [insert_buffer -buffer_cell $trunk_cell -net $port_net -location [microns $point] \
            -buffer_name ${name}_trunk_$stage -net_name ${name}_trunk_$stage]
        lappend trunk_buffers $buffer
        if {$stage == $stages} {
            dict set trunk_ends $name $buffer
        }
    }
    puts [format "cts: %s trunk of %.0f um in %d stages, ends at %.1f %.1f" $name $length $stages \
        {*}[microns [row_point $middle_x $middle_y]]]
}
set_dont_touch $trunk_buffers

# Tree
# The builder keeps the trunks and grows one tree from the end of each. Gated
# branches are balanced with the rest. The skew limit leaves the tree's own
# reserve for routing inside the specification's 80 ps.
clock_tree_synthesis -root_buf $trunk_cell -buf_list $tree_cells \
    -sink_clustering_size 16 -sink_clustering_max_diameter 30 -max_skew 50
set_propagated_clock [all_clocks]

# lite_clk delay
# Paths between the clocks are timed, so lite_clk, whose 76 registers lie near
# its port, is delayed at the end of its trunk, one buffer at a time, while
# its mean arrival trails that of clk by more than half a buffer.
estimate_parasitics -placement
set lite_trunk_end [dict get $trunk_ends lite_clk]
set lite_input [get_pins -of_objects $lite_trunk_end -filter "direction == input"]
set lite_location [microns [pin_location $lite_input]]
unset_dont_touch $trunk_buffers
set delay_buffers {}
set lag [expr {[mean_sink_arrival clk] - [mean_sink_arrival lite_clk]}]
set step 0.0
while {$lag > max(10.0, $step / 2.0) && [llength $delay_buffers] < 12} {
    lappend delay_buffers [insert_buffer -buffer_cell $delay_cell -load_pins $lite_input \
        -location $lite_location -buffer_name lite_clk_delay -net_name lite_clk_delay]
    estimate_parasitics -placement
    set remaining [expr {[mean_sink_arrival clk] - [mean_sink_arrival lite_clk]}]
    set step [expr {$lag - $remaining}]
    set lag $remaining
}
set_dont_touch [concat $trunk_buffers $delay_buffers]
puts [format "cts: lite_clk delayed by %d buffers, %.1f ps behind clk on average" [llength $delay_buffers] \
    [expr {[mean_sink_arrival lite_clk] - [mean_sink_arrival clk]}]]

# Macro clock pins ahead of their registers
# With MACRO_CLOCK_EARLY=1, each macro clock buffer is hung again from the
# ungated tree net whose arrival, with the buffer's own delay, comes closest
# to the earliest clock arrival of the registers that capture the macro's
# worst read paths, without passing it by more than MACRO_CLOCK_WINDOW, so
# that the macros stay inside the skew bound. The lead is bounded by the
# setup slack of the paths into the macro, less a reserve, and a move that
# lands outside the window is undone.
proc ungated_clock_net {net port} {
    for {set depth 0} {$depth < 24} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc pin_arrival {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}

proc worst_slack_of {paths} {
    set worst inf
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

if {[flow_setting MACRO_CLOCK_EARLY 0]} {
    set macro_reach [expr {[flow_setting MACRO_CLOCK_REACH 60.0] * $dbu}]
    set macro_reserve [flow_setting MACRO_CLOCK_RESERVE 30.0]
    set macro_lead [flow_setting MACRO_CLOCK_LEAD 0.0]
    set macro_window [flow_setting MACRO_CLOCK_WINDOW 20.0]
    estimate_parasitics -placement

    # Ungated nets of the clk tree, with their drivers' places
    set tree_nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match macro_clock* $name]} {
            continue
        }
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net ne "NULL" && [ungated_clock_net $net clk]} {
            lassign [$output getAvgXY] found x y
            lappend tree_nets [list $net "$name/Y" $x $y]
        }
    }
    puts "cts: [llength $tree_nets] ungated tree nets for the macro clock buffers"

    foreach buffer $macro_clock_buffers {
        set buffer_name [get_full_name $buffer]
        set inst [$block findInst $buffer_name]
        set input [$inst findITerm A]
        if {![ungated_clock_net [$input getNet] clk]} {
            puts "cts: $buffer_name is on a gated or other clock, kept"
            continue
        }
        set clock_pin [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $buffer_name/Y]] \
            -filter "direction == input"] 0]
        # Through the macro's own gate, whose delay the buffer's then counts
        set gate_enable {}
        if {[string match ICG* [get_property [get_cells -of_objects $clock_pin] ref_name]]} {
            set gate [get_full_name [get_cells -of_objects $clock_pin]]
            set gate_enable [get_pins $gate/ENA]
            set clock_pin [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $gate/GCLK]] \
                -filter "direction == input"] 0]
        }
        set macro [get_name [get_cells -of_objects $clock_pin]]
        set macro_arrival [pin_arrival [get_full_name $clock_pin]]
        set buffer_delay [expr {$macro_arrival - [pin_arrival $buffer_name/A]}]

        set outgoing [find_timing_paths -from [get_cells $macro] -path_delay max -group_path_count 20 \
            -endpoint_path_count 1]
        set incoming [find_timing_paths -to [get_cells $macro] -path_delay max -group_path_count 20 \
            -endpoint_path_count 1]
        if {$gate_enable ne {}} {
            lappend incoming {*}[find_timing_paths -to $gate_enable -path_delay max -group_path_count 1]
        }
        if {[llength $outgoing] == 0} {
            continue
        }
        set target inf
        foreach path $outgoing {
            set capture [get_property $path endpoint_clock_pin]
            if {$capture ne "" && ![string match fakeram* [get_property [get_cells -of_objects $capture] ref_name]]} {
                set target [expr {min($target, [pin_arrival [get_full_name $capture]])}]
            }
        }
        set lead_limit [expr {[worst_slack_of $incoming] - $macro_reserve}]
        set target [expr {max($target - $macro_lead, $macro_arrival - max(0.0, $lead_limit))}]
        if {$target == inf || $macro_arrival <= $target} {
            puts [format "cts: %s clocked at %.1f ps, target %.1f ps, lead limit %.1f ps, kept" $macro \
                $macro_arrival $target $lead_limit]
            continue
        }

        lassign [$input getAvgXY] found buffer_x buffer_y
        set old_net [$input getNet]
        set candidates {}
        foreach candidate $tree_nets {
            lassign $candidate net driver x y
            if {$net eq $old_net || abs($x - $buffer_x) + abs($y - $buffer_y) > $macro_reach} {
                continue
            }
            set estimate [expr {[pin_arrival $driver] + $buffer_delay}]
            if {$estimate <= $target} {
                lappend candidates [list $net $estimate]
            }
        }
        set floor [expr {$macro_arrival - max(0.0, $lead_limit)}]
        set moved 0
        foreach candidate [lrange [lsort -real -decreasing -index 1 $candidates] 0 5] {
            set net [lindex $candidate 0]
            unset_dont_touch $buffer
            $input disconnect
            $input connect $net
            set_dont_touch $buffer
            estimate_parasitics -placement
            set new_arrival [pin_arrival [get_full_name $clock_pin]]
            if {$new_arrival <= $target + 2.0 && $new_arrival >= max($floor, $target - $macro_window)} {
                puts [format "cts: %s clocked at %.1f ps, now %.1f ps from %s, target %.1f ps" $macro \
                    $macro_arrival $new_arrival [$net getName] $target]
                set moved 1
                break
            }
        }
        if {!$moved} {
            unset_dont_touch $buffer
            $input disconnect
            $input connect $old_net
            set_dont_touch $buffer
            estimate_parasitics -placement
            puts [format "cts: %s clocked at %.1f ps, target %.1f ps, none of %d tree nets within reach served" \
                $macro $macro_arrival $target [llength $candidates]]
        }
    }
}

# Constraints with the tree
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
puts "cts: before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Repair
# Hold repair keeps to a transition limit set in the constraints, but not to
# the libraries' own 320 ps, and left its delay cells up to 395 ps on long
# wires. The repairs get a limit of their own, with room for the routes. Hold
# is repaired again on the global routes and once more on the extracted
# routes, so a small margin serves: at 15 ps the design took 550 more delay
# cells than at 5 ps, most of them on scan inputs.
set_max_transition 250 [current_design]
set hold_margin 5
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

write_db $results_dir/cts.odb
write_def $results_dir/cts.def

# Reports
source $flow_dir/report.tcl
estimate_parasitics -placement
report_clock_latency -scenes slow -digits 1 > $results_dir/cts_clock.rpt
report_clock_skew -scenes slow -digits 1 >> $results_dir/cts_clock.rpt
report_clock_latency -scenes fast -digits 1 >> $results_dir/cts_clock.rpt
report_clock_skew -scenes fast -digits 1 >> $results_dir/cts_clock.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $results_dir/cts_timing.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -digits 1 >> $results_dir/cts_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $results_dir/cts_timing.rpt
stage_report cts
