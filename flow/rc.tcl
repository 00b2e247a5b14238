# Wire models and routing layers, read by every stage once the design is loaded

source $platform_dir/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops power grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The kit estimates clock wires at 51 ohm/um. The tree is routed on M5 and
# above, so its wires are estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells
