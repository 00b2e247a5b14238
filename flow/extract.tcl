# Extraction of a routed layout for the timer, sourced by the stages from
# routing on and by the clock tree check

# The technology LEF gives the cuts no resistance, which leaves clock nets,
# with their many vias, far too fast. The cuts take the platform's via values
# (set_layer_rc -via in its setRC.tcl), in ohms, as sign-off's extraction does.
# Extraction drops the router's patches from the database, so a stage writes
# its database first. The SPEF is read for each corner named.
proc extract_for_timing {spef corners} {
    global platform_dir
    set tech [ord::get_db_tech]
    set rules [open $platform_dir/setRC.tcl]
    foreach line [split [read $rules] \n] {
        if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via resistance]} {
            [$tech findLayer $via] setResistance [expr {$resistance * 1000.0}]
        }
    }
    close $rules

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    if {[llength $corners] == 0} {
        read_spef $spef
    }
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}
