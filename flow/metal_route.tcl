# Metal-only change, routing: the touched nets alone, in a scratch design in
# which every other net stands as a special net, so that the router routes
# around those wires and moves none of them. The touched nets keep their
# wires, cut back from the pins that left them.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
set top_layer [flow_setting METAL_TOP_LAYER M7]

foreach lef $lef_files {
    read_lef $lef
}
read_def $results_dir/scratch.def

# The held wires carry no guides, so global routing sees only the touched nets
# against the supply and held shapes.
set_routing_layers -signal M2-$top_layer
global_route -verbose

# The scratch design's blockages keep new wire off the upper layers around
# the spares. The router counts each held wire under them as a violation that
# it can't mend; the blockages are gone in the spliced layout, whose final
# check counts the real ones.
detailed_route -output_drc $results_dir/metal_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -verbose 1
write_def $results_dir/routed.def
