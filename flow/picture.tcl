# Picture of a stage from its DEF, drawn by OpenROAD's GUI without a screen
# (QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/picture.tcl). STAGE names
# the DEF in RESULTS_DIR, PICTURE the file to write and PICTURE_WIDTH its
# width in pixels.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl

foreach lef $lef_files {
    read_lef $lef
}
set stage [flow_setting STAGE place]
read_def $results_dir/$stage.def

# Shown layers
# The supply mesh and the signal wires would cover the die. The picture keeps
# the macros, the cells, whose density shows the lane channels, and the
# clock nets.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false

# Small pictures
# Cells are drawn only where a row is at least a pixel high, so a picture
# narrower than about 1,000 pixels shows the placement density instead, on a
# grid of DENSITY_GRID um.
set density_grid [flow_setting DENSITY_GRID ""]
if {$density_grid ne ""} {
    gui::set_heatmap Placement GridX $density_grid
    gui::set_heatmap Placement GridY $density_grid
    gui::set_heatmap Placement rebuild
    gui::set_display_controls "Heat Maps/Placement Density" visible true
}

# Without an explicit area the offscreen window has no size to draw.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set picture [flow_setting PICTURE $results_dir/$stage.png]
save_image -area $area -width [flow_setting PICTURE_WIDTH 1200] [file normalize $picture]
