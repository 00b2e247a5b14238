# Final views: database, DEF, netlist, GDS with the kit's cells, and a picture

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $flow_dir/corners.tcl
read_db $results_dir/eco.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $flow_dir/rc.tcl
source $flow_dir/report.tcl
source $flow_dir/extract.tcl

write_db $results_dir/final.odb
write_def $results_dir/final.def
# The netlist leaves out the fill, which carries no logic. Taps stay, as in
# the placed netlist.
write_verilog -remove_cells {FILLER* DECAP*} $results_dir/final.v

# GDS and picture
# KLayout streams the DEF from its own folder with the kit's layer map, and
# puts the kit's cell layouts in place. The fakeram macros have no GDS in the
# kit and keep only their LEF outlines and pin names.
puts [exec klayout -zz -r $flow_dir/gds.py \
    -rd design=[file normalize $results_dir/final.def] \
    -rd gds=[file normalize $results_dir/final.gds] \
    -rd picture=[file normalize $results_dir/final.png] \
    -rd platform=[file normalize $platform_dir] 2>@1]

# Reports
extract_for_timing $results_dir/final.spef {slow fast}
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $results_dir/final_timing.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -digits 1 >> $results_dir/final_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $results_dir/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow \
    > $results_dir/final_electrical.rpt
stage_report final
