# Picture of an outline's routing congestion, drawn by OpenROAD's GUI without
# a screen from the outline route's placement (outline.def in RESULTS_DIR)
#
# OpenROAD's own global router routes that placement again with the outline
# route's reserve, since the GUI cannot read the routing stage's database. Its
# figures are the picture's alone; the zone report keeps the flow's.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl

foreach lef $lef_files {
    read_lef $lef
}
foreach lib $lib_files {
    read_liberty $lib
}
read_def $results_dir/outline.def
source $flow_dir/rc.tcl

set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_heatmap Routing rebuild
gui::set_display_controls "Heat Maps/Routing Congestion" visible true

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set picture [flow_setting PICTURE $results_dir/outline_congestion.png]
save_image -area $area -width [flow_setting PICTURE_WIDTH 1200] [file normalize $picture]
