# Scan flops in place of the synthesized flops, on the floorplan
#
# Synthesis maps every register to DFFHQN. Each is replaced by the SDFH of the
# same drive and flavour, whose QN is !D in function and !SI in shift, so the
# chains invert at every flop. SE goes to scan_en, SI is left open until the
# chains are stitched after the first global placement.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl

foreach lib $lib_files {
    read_liberty $lib
}
read_db $results_dir/floorplan.odb
read_sdc $func_sdc
source $flow_dir/rc.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Registers that scan can't take
set others {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDF)} $name] && ![regexp {^DFFHQNx[123]_} $name]} {
        lappend others "[$inst getName] ($name)"
    }
}
if {[llength $others]} {
    error "scan: [llength $others] registers have no scan twin, such as [lindex $others 0]"
}

# Swap
set swapped 0
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQN(x[123]_ASAP7_75t_[A-Z]+)$} [$old_master getName] -> suffix]} {
        continue
    }
    set new_master [$db findMaster SDFH$suffix]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL" && $net ne ""} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped for scan flops"

write_db $results_dir/scan.odb
write_def $results_dir/scan.def
