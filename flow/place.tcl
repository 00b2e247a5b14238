# Placement: global placement, scan stitching, repair and legalization

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl

foreach lib $lib_files {
    read_liberty $lib
}
read_db $results_dir/scan.odb
read_sdc $func_sdc
source $flow_dir/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Global placement
# The cells fill a fifth of the rows. At the default target density of 0.7,
# global route left 9 to 59 gcell edges over capacity in three placements, at
# 0.55 none to 5.
set density 0.55
global_placement -timing_driven -density $density

# Scan chains
source $flow_dir/scan_stitch.tcl

# Incremental placement and repair
# The functional constraints hold scan_en at 0, and repair leaves a constant
# net alone. It is freed for repair_design alone, which then builds its buffer
# tree.
global_placement -incremental -density $density

# Spare cells, where the grade asks for them (SPARE_CELLS=1)
if {[flow_setting SPARE_CELLS 0]} {
    source $flow_dir/spares.tcl
}
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]

# Every switching port gets its own buffer at the pin, which sign-off asks for
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup repair on the final placement, where the grade asks for it
# (PLACE_REPAIR_SETUP=1). The placer's own rebuffering runs at its timing
# iterations and can leave a long chain on a wide select once cells move on.
if {[flow_setting PLACE_REPAIR_SETUP 0]} {
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup
}
detailed_placement
check_placement

write_db $results_dir/place.odb
write_def $results_dir/place.def
write_verilog $results_dir/place.v

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1 > $results_dir/place_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results_dir/place_timing.rpt

set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set lines [list \
    [format "cells            %10.1f um2  %d instances" $cell_area [llength [$block getInsts]]] \
    [format "taps             %10.1f um2" $tap_area] \
    [format "macros           %10.1f um2" $macro_area] \
    [format "core             %10.1f um2" $core_area] \
    [format "utilization      %10.1f %%  cells, taps and macros over the core" \
        [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
    [format "row density      %10.1f %%  cells and taps over the rows" \
        [expr {100.0 * ($cell_area + $tap_area) / $row_area}]] \
    [format "worst slack      %10.1f ps" [sta::worst_slack -max]] \
    [format "total negative   %10.1f ps" [sta::total_negative_slack -max]] \
    [format "worst hold slack %10.1f ps" [sta::worst_slack -min]]]
set summary [open $results_dir/place_summary.rpt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
