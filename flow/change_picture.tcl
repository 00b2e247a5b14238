# Picture of a metal-only change: the region around the wired spares, with
# the touched nets highlighted over the cells (QT_QPA_PLATFORM=offscreen
# openroad -gui -exit flow/change_picture.tcl). RESULTS_DIR holds the change's
# final.def, touched.txt and spares_used.tsv; PICTURE names the file.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $results_dir/final.def

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false

# Touched nets
set file [open $results_dir/touched.txt]
foreach line [split [read $file] \n] {
    if {$line ne "" && [string index $line 0] ne "#"} {
        gui::highlight_net $line 0
    }
}
close $file

# Region: the spares and 12 um around them
set xs {}
set ys {}
set file [open $results_dir/spares_used.tsv]
foreach line [split [read $file] \n] {
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend xs [lindex [split $line \t] 3]
        lappend ys [lindex [split $line \t] 4]
    }
}
close $file
set margin [flow_setting PICTURE_MARGIN 12]
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
save_image -area $area -width [flow_setting PICTURE_WIDTH 800] [file normalize [flow_setting PICTURE change.png]]
