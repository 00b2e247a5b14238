# Read-back of the hand-off views in a fresh session: the abstract on the
# kit's technology and the timing model of every corner

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl

set name [flow_setting VIEW_NAME denc]
set views_dir [flow_setting VIEWS_DIR $results_dir/views]
set check_dir [flow_setting VIEWS_CHECK_DIR $results_dir]
set corners {SS TT FF}
set lines {}

# Abstract
read_lef [lindex $lef_files 0]
read_lef $views_dir/$name.lef
set master [[ord::get_db] findMaster denc]
if {$master eq "NULL"} {
    error "$views_dir/$name.lef holds no block denc"
}
set signals {}
set supplies {}
foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] in {POWER GROUND}} {
        set layers {}
        foreach port [$terminal getMPins] {
            foreach box [$port getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        lappend supplies "[$terminal getName] on [lsort -unique $layers]"
    } else {
        lappend signals [$terminal getName]
    }
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
lappend lines [format "abstract   %.2f x %.2f um, %d signal pins, %s" \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
    [llength $signals] [join $supplies ", "]]
if {[lsort $supplies] ne [list "VDD on M9" "VSS on M9"]} {
    error "the abstract's supply pins are not VDD and VSS on M9: $supplies"
}

# Timing models
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $views_dir/${name}_$corner.lib
    set cell [get_lib_cells ${name}_$corner/denc]
    set found 0
    foreach signal $signals {
        if {[llength [get_lib_pins -quiet ${name}_$corner/denc/$signal]] == 1} {
            incr found
        }
    }
    lappend lines [format "model %s   cell %s, %d of the abstract's %d pins" \
        $corner [get_full_name $cell] $found [llength $signals]]
    if {$found != [llength $signals]} {
        error "the model of $corner lacks [expr {[llength $signals] - $found}] pins of the abstract"
    }
}

# Arcs
# A wrapper around one instance times a clock-to-output arc and an input's
# setup and hold at the block's pins, with no delay outside the block.
set wrapper [file normalize $check_dir/views_check.v]
set file [open $wrapper w]
puts $file "module check_views (clk, base_tdata, ops_tdata);"
puts $file "  input clk;"
puts $file "  input \[255:0\] base_tdata;"
puts $file "  output \[63:0\] ops_tdata;"
puts $file "  denc u_denc (.clk(clk), .base_tdata(base_tdata), .ops_tdata(ops_tdata));"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design check_views

set period [flow_setting VIEW_PERIOD 1250]
create_clock -name clk -period $period [get_ports clk]
# An ideal clock would take the block's own tree delay out of its arcs.
set_propagated_clock [get_clocks clk]
set_input_delay 0 -clock clk [get_ports {base_tdata[0]}]
set_output_delay 0 -clock clk [get_ports {ops_tdata[0]}]

# Every external delay is 0, so each figure follows from the slack of its
# path alone.
proc path_slack {args} {
    set ends [find_timing_paths {*}$args]
    if {[llength $ends] == 0} {
        error "no path for $args"
    }
    return [get_property [lindex $ends 0] slack]
}

lappend lines "corner   clk->ops_tdata\[0\] max   min   setup base_tdata\[0\]   hold base_tdata\[0\]   (ps)"
set output [get_ports {ops_tdata[0]}]
set input [get_ports {base_tdata[0]}]
set clock_to_output {}
foreach corner $corners {
    set late [expr {$period - [path_slack -corner $corner -path_delay max -to $output]}]
    set early [path_slack -corner $corner -path_delay min -to $output]
    set setup [expr {$period - [path_slack -corner $corner -path_delay max -from $input]}]
    set hold [expr {-[path_slack -corner $corner -path_delay min -from $input]}]
    lappend lines [format "%-6s   %20.1f %6.1f   %21.1f   %20.1f" $corner $late $early $setup $hold]
    lappend clock_to_output $late
}

set report [open $check_dir/views_check.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# The fast model must be faster than the typical one, and that one faster
# than the slow one, or a session mixed its corners.
lassign $clock_to_output slow typical fast
if {!($fast < $typical && $typical < $slow)} {
    error "clock to output is not ordered FF < TT < SS: $fast, $typical, $slow"
}
