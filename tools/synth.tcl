# DENC synthesis at the slow corner
# gatesyn tools/synth.tcl OUT THREADS MATCH_LEN SDC[,SDC..] RTL..
# Several constraint files, separated by commas, are read in their order.
lassign $argv out threads match_len sdc
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count $threads

# Libraries
# The first file sets the units (ps, fF). The fakeram views are in ns and pF,
# so they come last.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram7_256x34.lib
read_liberty $lib_dir/fakeram7_64x21.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram7_256x34.lef
read_lef $platform/lef/fakeram7_64x21.lef
flow_source $platform/setRC.tcl

# Port delays count from the mean clock arrival at the registers, so a port
# path gains nothing from the depth of the clock tree.
set_layout_estimate -figures {latency 0}

# Cells kept out of synthesis
# The project bars the weakest drives, the hold buffers, and the flops and
# latches that have no scan twin. Synthesis also bars the scan flops, which
# layout puts in place of every DFFHQN after the floorplan.
set_dont_use {
    *xp33_ASAP7_75t_* *xp25_ASAP7_75t_* *xp2_ASAP7_75t_*
    HB*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_* DFFL*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_*
    DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
    SDF*_ASAP7_75t_*
}

# Design
set_flatten_separator /
read_rtl -top denc -parameter MATCH_LEN=$match_len -ignore_assertions $sources

# Registers
# Every register of the RTL keeps its cell and its polarity, so that the
# checks that pair registers by name can follow the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
foreach file [split $sdc ,] {
    read_sdc -read_dir /opt/signoff $file
}

# Clock gates
# The RTL's gates stay as written, one that is always open too. Synthesis adds
# none, since its own gates would not take scan_en on their test pin.
set_dont_touch [get_cells -hierarchical */u_icg]
set_clock_gating -off

# Build
synthesize -effort medium -stages $out/synth_stages
write_netlist $out/synth.v
write_register_record $out/synth_registers.tsv

# Reports
report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_cell_usage -flat > $out/synth_cells.txt

# Figures
# Logic cells leave out the macros, buffers and ties, as sign-off counts them.
# The SLVT share is taken over the standard cells.
set cells 0
set logic 0
set registers 0
set slvt 0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[string match fakeram* $name]} {
        continue
    }
    incr cells
    if {![regexp {^(BUF|TIE)} $name]} {
        incr logic
    }
    if {[string match DFF* $name]} {
        incr registers
    }
    if {[string match *_SL $name]} {
        incr slvt
    }
}
set figures [open $out/synth_figures.txt w]
puts $figures "standard cells $cells"
puts $figures "logic cells $logic"
puts $figures "flip-flops $registers"
puts $figures [format "slvt share %.1f%%" [expr {100.0 * $slvt / $cells}]]
close $figures
