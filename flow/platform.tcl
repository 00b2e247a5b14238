# Kit files and run settings common to every layout stage

proc flow_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set platform_dir [flow_setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set results_dir [flow_setting RESULTS_DIR build/denc]
set func_sdc [flow_setting FUNC_SDC constraints/denc_func.sdc]
file mkdir $results_dir

set_thread_count [flow_setting THREADS 8]

# Kit files
# The netlist may mix the three threshold flavours, so every stage reads all of
# them, at the slow corner.
set flavours {R L SL}
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour $flavours {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
# Every memory of any release: the banks, the 32-bit index and trace macros,
# and revision D's parity macros and 34-bit index macros
set macro_masters {fakeram7_64x256 fakeram7_256x32 fakeram7_64x21 fakeram7_256x34}
foreach master $macro_masters {
    lappend lef_files $platform_dir/lef/$master.lef
}

set lib_dir $platform_dir/lib/NLDM
set lib_files {}
foreach flavour {RVT LVT SLVT} {
    lappend lib_files \
        $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach master $macro_masters {
    lappend lib_files $lib_dir/$master.lib
}

# Cells that repair may not add
# Scan flops and clock gates come only from the netlist and the scan stage, and
# DFFHQx4 has no scan twin.
set dont_use_cells {
    SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN*
    *xp33_ASAP7* *xp25_ASAP7* *xp2_ASAP7*
}
