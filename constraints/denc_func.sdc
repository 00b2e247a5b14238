# DENC functional mode, in ps and fF

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1250 -waveform {0 625} [get_ports clk]

# lite_clk is divided from the source of clk outside the block, so its rising
# edges meet every other clk edge and the paths between the two are timed.
create_clock -name lite_clk -period 2500 -waveform {0 1250} [get_ports lite_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Mode
# Functional mode holds the scan muxes and the clock gates' test enable off.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Each delay counts from the mean clock arrival at the registers once the tree
# is built, and from the clock edge before it.
proc port_budget {clock delay ports} {
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $delay $inputs
        set_input_delay {*}$clock -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $delay $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}

set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# Bases, west
port_budget $core 500 {base_tdata[*] base_tvalid base_tlast base_tready}

# Target, north
port_budget $core 560 {target_tdata[*] target_tvalid target_tlast target_tready}

# Operations, east
port_budget $core 625 {ops_tdata[*] ops_tvalid ops_tlast ops_tready}

# Registers and their reset, south
port_budget $lite 1250 {lite_aw* lite_w* lite_b* lite_ar* lite_r*}

# Core reset and scan enable, southwest and south
port_budget $core 500 {rst_n scan_en}

# Scan chains, south
# Chain 15 shifts the lite_clk registers and chains 0 to 14 the clk registers.
for {set chain 0} {$chain < 15} {incr chain} {
    port_budget $core 500 [format {scan_in[%d] scan_out[%d]} $chain $chain]
}
port_budget $lite 500 {scan_in[15] scan_out[15]}
