# Outline route: a global route of a new floorplan before the first
# placement trial
#
# The scan netlist is placed globally at the placement stage's density,
# without timing or repair, and routed with the routing stage's reserve. The
# router's log gives each layer's usage and overflow, and the zones of the
# floorplan (the lane channels, the index channel, the row gap, the north
# strip, the east column, the passage between lane 3 and the trace column,
# the east strip south of the trace column, the west gap and any channel
# mouth that holds parity macros) are written out, so that
# scripts/outline_zones.py can report each zone's use of its tracks and its
# gcells that dip into the reserve; a channel is then never narrowed below
# what routing needs. Nothing is written back to the database. The placement
# goes to outline.def, for the picture of the congestion report.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl

foreach lib $lib_files {
    read_liberty $lib
}
# OUTLINE_STAGE=place routes a placed layout as it stands instead.
set outline_stage [flow_setting OUTLINE_STAGE scan]
read_db $results_dir/$outline_stage.odb
read_sdc $func_sdc
source $flow_dir/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$outline_stage eq "scan"} {
    global_placement -density 0.55
    write_def $results_dir/outline.def
}
set_global_routing_layer_adjustment M2-M7 0.25
set prefix [expr {$outline_stage eq "scan" ? "outline" : "${outline_stage}_route"}]
global_route -allow_congestion -congestion_report_file $results_dir/${prefix}_congestion.rpt \
    -guide_file $results_dir/$prefix.guide -verbose

# Zones, from the macros' places: each is a box in um
proc macro_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            set box [$inst getBBox]
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    error "outline route: no macro matches $pattern"
}

set core [$block getCoreArea]
set core_box [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
lassign $core_box cx0 cy0 cx1 cy1
set zones {}
foreach lane {0 1 2 3} {
    lassign [macro_box "^u_lane${lane}\\W+u_bank_even\\W"] ex0 ey0 ex1 ey1
    lassign [macro_box "^u_lane${lane}\\W+u_bank_odd\\W"] ox0 oy0 ox1 oy1
    lappend zones "lane $lane channel" [list $ex1 $ey0 $ox0 $ey1]
}
lassign [macro_box {^u_lookup\W+u_index0\W}] ix0 iy0 ix1 iy1
lassign [macro_box {^u_lookup\W+u_index1\W}] jx0 jy0 jx1 jy1
lassign [macro_box {^u_lookup\W+u_index3\W}] kx0 ky0 kx1 ky1
lappend zones "index channel" [list $ix1 $iy0 $jx0 $ky1]
lassign [macro_box {^u_lane0\W+u_bank_even\W}] ax0 ay0 ax1 ay1
lassign [macro_box {^u_lane2\W+u_bank_even\W}] bx0 by0 bx1 by1
lassign [macro_box {^u_lane3\W+u_bank_odd\W}] dx0 dy0 dx1 dy1
lassign [macro_box {^u_trace\W+u_trace0\W}] tx0 ty0 tx1 ty1
lappend zones "row gap" [list $cx0 $ay1 $dx1 $by0]
lappend zones "north strip" [list $cx0 $by1 $tx0 $cy1]
lappend zones "east column" [list $dx1 $cy0 $cx1 $cy1]
lappend zones "lane 3 passage" [list $dx1 $dy0 $tx0 $dy1]
lappend zones "east strip south" [list $dx1 $cy0 $cx1 $ty0]
lappend zones "west gap" [list $cx0 $cy0 $ax0 $by1]

# Channel mouths that hold parity macros: the channel's width, from its
# banks' edge to the parity macros' north halo
foreach lane {0 1 2 3} {
    set parity {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^u_lane${lane}\\W+u_parity_" [$inst getName]]} {
            lappend parity $inst
        }
    }
    if {[llength $parity] == 0} {
        continue
    }
    lassign [macro_box "^u_lane${lane}\\W+u_bank_even\\W"] ex0 ey0 ex1 ey1
    lassign [macro_box "^u_lane${lane}\\W+u_bank_odd\\W"] ox0 oy0 ox1 oy1
    set top [expr {[tcl::mathfunc::max {*}[lmap inst $parity {expr {double([[$inst getBBox] yMax]) / $dbu}}]] + 2.16}]
    lappend zones "lane $lane mouth" [list $ex1 $ey1 $ox0 $top]
}

# Zones, for scripts/outline_zones.py, which reads them with the congestion
# report and the guides
set zone_file [open $results_dir/${prefix}_zones.tsv w]
puts $zone_file "# written by flow/outline_route.tcl"
puts $zone_file "zone\tx0_um\ty0_um\tx1_um\ty1_um"
foreach {name box} $zones {
    puts $zone_file [join [concat [list $name] [lmap value $box {format %.3f $value}]] \t]
}
close $zone_file
