# Hand-off views of the final layout at one corner (VIEW_CORNER: SS, TT or FF)

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl

set corner [flow_setting VIEW_CORNER SS]
set name [flow_setting VIEW_NAME denc]
set views_dir [flow_setting VIEWS_DIR $results_dir/views]
set view_sdc [flow_setting VIEW_SDC $views_dir/${name}_func_model.sdc]
file mkdir $views_dir

# Libraries of the corner
# Each corner gets a session of its own, because with several corners loaded
# the models all take the slow corner's clock to output. The fakeram macros
# have one view, which serves every corner.
foreach lib $lib_files {
    if {![string match *fakeram* $lib]} {
        set lib [string map [list _SS_ _${corner}_] $lib]
    }
    read_liberty $lib
}

# Design and constraints
# The constraints are the functional ones without set_driving_cell, since
# write_timing_model can count the clock port's driver into every arc.
read_db $results_dir/final.odb
set ::clock_tree_built 1
read_sdc $view_sdc
source $flow_dir/extract.tcl

# Parasitics and timing model
# The files and the library take VIEW_NAME, while the cell keeps the
# design's name, denc, in both revisions.
extract_for_timing $views_dir/${name}_$corner.spef {}
write_timing_model -library_name ${name}_$corner $views_dir/${name}_$corner.lib

# Abstract
# The abstract does not depend on the corner, so only the slow session
# writes it. Obstructions follow the drawn shapes, because a blanket one
# would cover the M9 supply pins and bar the top from M8 and M9.
if {$corner eq "SS"} {
    write_abstract_lef $views_dir/$name.lef
}
