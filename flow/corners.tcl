# Libraries at the slow and fast corners, read by the stages from the clock
# tree on
#
# Hold is repaired at the fast corner as well as the slow one. The fakeram
# macros have one view, which serves both.

define_corners slow fast
foreach lib $lib_files {
    read_liberty -corner slow $lib
    if {![string match *fakeram* $lib]} {
        set lib [string map {_SS_ _FF_} $lib]
    }
    read_liberty -corner fast $lib
}
