# Clock trees of clk and lite_clk, first cut

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl

foreach lib $lib_files {
    read_liberty $lib
}
read_db $results_dir/place.odb

# The constraints count port delays from the mean clock arrival once the tree
# is built.
set ::clock_tree_built 1
read_sdc $func_sdc
source $flow_dir/rc.tcl

# Tree
# Both clocks enter at the southwest corner, about 345 um of wire from the
# farthest registers. The tree is built of the fastest flavour, which kept the
# insertion of clk under the specification's 350 ps where RVT buffers did not.
set tree_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list $tree_buffers \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40
set_propagated_clock [all_clocks]
detailed_placement
check_placement

write_db $results_dir/cts.odb
write_def $results_dir/cts.def

# Reports
estimate_parasitics -placement
report_clock_latency -digits 1 > $results_dir/cts_clock.rpt
report_clock_skew -digits 1 >> $results_dir/cts_clock.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $results_dir/cts_timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $results_dir/cts_timing.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
