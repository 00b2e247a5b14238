# Power grid: M1 and M2 rails, M5 and M6 straps, sparse M7 straps, and an M8
# and M9 mesh whose M9 straps are the block's supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# Straps
# PDN_M5_OFFSET moves the M5 pairs so that two of each net cross every
# 8.36 um macro of a floorplan
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
    -offset [flow_setting PDN_M5_OFFSET 0.3]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M7 straps
# M8 runs parallel to M6, so M7 joins them. A via stack from M8 down to M5
# would leave M6 and M7 pads as tall as the M8 strap, which break the deck's
# M6 width and V7 enclosure rules. One pair every 10.8 um meets every M8 strap
# of its net, keeps M6 within 5.4 um of a feed and takes 12% of the M7 tracks.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078

# Mesh
# At the kit's default cut pitch the V6, V7 and V8 cuts break the deck's spacing.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Narrow macros
# A 64x21 macro's supply bars span 5.41 um, and two straps of one net on the
# core's 5.4 um pitch need 5.52 um, so the masters in PDN_NARROW_MACROS get
# M5 pairs of their own at a 2.16 um pitch, which puts two or three of each
# net on every such macro, tied to the core's M6 straps above them. The grid
# takes no halo: with one, the row gap's top rails beside the banks were left
# without vias over more than two strap pitches.
set narrow_macros [flow_setting PDN_NARROW_MACROS ""]
if {$narrow_macros ne ""} {
    define_pdn_grid -name narrow_macros -macro -cells $narrow_macros -voltage_domains CORE -halo 0
    add_pdn_stripe -grid narrow_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
    add_pdn_connect -grid narrow_macros -layers {M4 M5}
    add_pdn_connect -grid narrow_macros -layers {M5 M6}
}

# Macros
# Their supply pins are M4 bars across the whole width, reached from the M5
# straps that pass over them.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Straps on each macro
# An M5 strap counts on a macro when it lies over the macro's supply bars of
# its net; the vias are the M4-to-M5 cuts of that net inside the macro.
set strap_report [open $results_dir/macro_straps.rpt w]
puts $strap_report "# written by flow/power_grid.tcl"
puts $strap_report "macro\tmaster\tnet\tstraps\tvias"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set mirrored [expr {[$inst getOrient] in {MY R180}}]
    foreach net_name {VDD VSS} {
        set bar_low inf
        set bar_high -inf
        foreach mpin [[$master findMTerm $net_name] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M4"} {
                    continue
                }
                if {$mirrored} {
                    set low [expr {[$box xMax] - [$shape xMax]}]
                    set high [expr {[$box xMax] - [$shape xMin]}]
                } else {
                    set low [expr {[$box xMin] + [$shape xMin]}]
                    set high [expr {[$box xMin] + [$shape xMax]}]
                }
                set bar_low [expr {min($bar_low, $low)}]
                set bar_high [expr {max($bar_high, $high)}]
            }
        }
        set straps {}
        set vias 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    set via [$wire getTechVia]
                    if {$via eq "NULL"} {
                        set via [$wire getBlockVia]
                    }
                    if {[[$via getBottomLayer] getName] eq "M4" && [$wire xMin] >= [$box xMin]
                        && [$wire xMax] <= [$box xMax] && [$wire yMin] >= [$box yMin]
                        && [$wire yMax] <= [$box yMax]} {
                        incr vias
                    }
                    continue
                }
                if {[[$wire getTechLayer] getName] eq "M5" && [$wire xMin] >= $bar_low && [$wire xMax] <= $bar_high
                    && [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} {
                    set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
                    if {$centre ni $straps} {
                        lappend straps $centre
                    }
                }
            }
        }
        puts $strap_report [format "%s\t%s\t%s\t%d\t%d" [string map {\\ ""} [$inst getName]] [$master getName] $net_name \
            [llength $straps] $vias]
    }
}
close $strap_report
