# Routing: global route, timing repair on the routes, detailed route and fill

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $flow_dir/corners.tcl
read_db $results_dir/cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $flow_dir/rc.tcl
source $flow_dir/report.tcl
source $flow_dir/extract.tcl

# Global route
# A quarter of every layer's tracks is held back for the detailed router, as
# the kit's own flow does. Without -allow_congestion the stage stops where a
# gcell edge is short of tracks. Edges that only dip into the quarter held
# back are listed in the congestion report.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $results_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report global_route [list [format "edges into reserve %10d" \
    [report_markers $results_dir/route_congestion.rpt]]]

# Repair on the routes
# The repairs keep to 250 ps of transition and a hold margin of 5 ps, as after
# the tree. The functional
# constraints hold scan_en at 0, and repair leaves a constant net alone, so it
# is freed for repair_design, which mends its tree after the moves since
# placement.
set_max_transition 250 [current_design]
set hold_margin 5
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
stage_report global_route_repaired

# Antennas
# The kit's technology LEF has no antenna rules, so this finds nothing to
# mend, and check_antennas confirms it on the detailed routes.
repair_antennas -jumper_only

# Fill
# The rule deck wants every row filled, and the taps stay. The fill goes in
# ahead of the detailed route, so that the router sees the decaps' metal.
# Each threshold flavour has its own implant, so a gap takes fill of the
# flavour around it.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# Detailed route
detailed_route -output_drc $results_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1

check_placement

write_db $results_dir/route.odb
write_def $results_dir/route.def

# Reports
extract_for_timing $results_dir/route.spef {slow fast}
check_antennas -report_file $results_dir/route_antennas.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $results_dir/route_timing.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -digits 1 >> $results_dir/route_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $results_dir/route_timing.rpt
stage_report route [list [format "router violations  %10d" [report_markers $results_dir/route_drc.rpt]]]
