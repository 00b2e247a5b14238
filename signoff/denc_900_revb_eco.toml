# DENC revision B, release 2.1: the stop after a framing error and the revision field, in metal alone on revision B 2.0's layout
include = "signoff/denc_900.limits.toml"
design = "design_900_eco.json"

# The two clocks come from one source, lite_clk rising on every other clk edge.
related_clocks = [["clk", "lite_clk"]]

# Revision B's outline of release 1.0, 254.664 x 176.85 um, to the site
[[goal]]
figure = "die_area_um2"
min = 45037.2
max = 45037.4

# The synthesized netlist is release 2.1's resynthesized RTL, as for revision A.
[files]
synth = "build/release21/synth.v"
def = "build/denc_900_revb_eco/final.def"
gds = "build/denc_900_revb_eco/final.gds"

# A metal-only change: no cell added, removed, resized or moved, and no more
# nets rerouted than the change's plan counts (specification, "Release 2.1",
# "Metal-only change")
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 27

[[mode]]
name = "func"
sdc = ["constraints/denc_func_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/denc_shift.sdc"]

# The kit ships no model of the 64x256 and one of the 256x32 that ORs its writes.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sim/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after the first global placement"

# Ports that the interface description fixes or leaves unused
[[allow]]
what = "constant_output"
names = [
    "lite_bresp[0]", "lite_rresp[0]", "ops_tdata[22]", "ops_tdata[23]", "ops_tdata[24]",
    "ops_tdata[25]", "ops_tdata[26]", "ops_tdata[27]", "ops_tdata[28]", "ops_tdata[29]",
    "ops_tdata[30]", "ops_tdata[31]", "ops_tdata[44]", "ops_tdata[45]", "ops_tdata[46]",
    "ops_tdata[47]", "ops_tdata[48]", "ops_tdata[49]", "ops_tdata[50]", "ops_tdata[51]",
    "ops_tdata[52]", "ops_tdata[53]", "ops_tdata[54]", "ops_tdata[55]", "ops_tdata[56]",
    "ops_tdata[57]", "ops_tdata[58]", "ops_tdata[59]", "ops_tdata[60]", "ops_tdata[61]",
    "ops_tdata[62]"
]
reason = "reserved operation bits are 0 by the operation format, and the AXI4-Lite responses are OKAY or SLVERR, whose low bit is 0"

[[allow]]
what = "unread_input"
names = [
    "lite_araddr[0]", "lite_araddr[1]", "lite_awaddr[0]", "lite_awaddr[1]", "lite_wdata[8]",
    "lite_wdata[9]", "lite_wdata[10]", "lite_wdata[11]", "lite_wdata[12]", "lite_wdata[13]",
    "lite_wdata[14]", "lite_wdata[15]", "lite_wdata[16]", "lite_wdata[17]", "lite_wdata[18]",
    "lite_wdata[19]", "lite_wdata[20]", "lite_wdata[21]", "lite_wdata[22]", "lite_wdata[23]",
    "lite_wdata[24]", "lite_wdata[25]", "lite_wdata[26]", "lite_wdata[27]", "lite_wdata[28]",
    "lite_wdata[29]", "lite_wdata[30]", "lite_wdata[31]", "lite_wstrb[1]", "lite_wstrb[2]",
    "lite_wstrb[3]"
]
reason = "the two low address bits are ignored, and no register has a writable bit above bit 7, so byte lanes 1 to 3 of the write data and their strobes are unused"

# Against revision B 2.0's delivered layout
# A metal-only change: the same cells in the same places, fill included, the
# same ports, pins, outline and clock tree, and the layers that the change
# leaves alone.
[frozen]
start = "build/denc_900_revb/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9"]
reason = "release 2.1 rewires spare cells of revision B 2.0's layout and reroutes only the nets that the change touches"

# The die is fed from above at every M9 strap, every 43.2 um along it. The
# narrower die has 12 VDD and 11 VSS straps.
[power]
sources.VDD = [
    ["M9", 6.16, 23.76], ["M9", 6.16, 66.96], ["M9", 6.16, 110.16], ["M9", 6.16, 153.36],
    ["M9", 27.76, 23.76], ["M9", 27.76, 66.96], ["M9", 27.76, 110.16], ["M9", 27.76, 153.36],
    ["M9", 49.36, 23.76], ["M9", 49.36, 66.96], ["M9", 49.36, 110.16], ["M9", 49.36, 153.36],
    ["M9", 70.96, 23.76], ["M9", 70.96, 66.96], ["M9", 70.96, 110.16], ["M9", 70.96, 153.36],
    ["M9", 92.56, 23.76], ["M9", 92.56, 66.96], ["M9", 92.56, 110.16], ["M9", 92.56, 153.36],
    ["M9", 114.16, 23.76], ["M9", 114.16, 66.96], ["M9", 114.16, 110.16], ["M9", 114.16, 153.36],
    ["M9", 135.76, 23.76], ["M9", 135.76, 66.96], ["M9", 135.76, 110.16], ["M9", 135.76, 153.36],
    ["M9", 157.36, 23.76], ["M9", 157.36, 66.96], ["M9", 157.36, 110.16], ["M9", 157.36, 153.36],
    ["M9", 178.96, 23.76], ["M9", 178.96, 66.96], ["M9", 178.96, 110.16], ["M9", 178.96, 153.36],
    ["M9", 200.56, 23.76], ["M9", 200.56, 66.96], ["M9", 200.56, 110.16], ["M9", 200.56, 153.36],
    ["M9", 222.16, 23.76], ["M9", 222.16, 66.96], ["M9", 222.16, 110.16], ["M9", 222.16, 153.36],
    ["M9", 243.76, 23.76], ["M9", 243.76, 66.96], ["M9", 243.76, 110.16], ["M9", 243.76, 153.36],
]
sources.VSS = [
    ["M9", 16.96, 23.76], ["M9", 16.96, 66.96], ["M9", 16.96, 110.16], ["M9", 16.96, 153.36],
    ["M9", 38.56, 23.76], ["M9", 38.56, 66.96], ["M9", 38.56, 110.16], ["M9", 38.56, 153.36],
    ["M9", 60.16, 23.76], ["M9", 60.16, 66.96], ["M9", 60.16, 110.16], ["M9", 60.16, 153.36],
    ["M9", 81.76, 23.76], ["M9", 81.76, 66.96], ["M9", 81.76, 110.16], ["M9", 81.76, 153.36],
    ["M9", 103.36, 23.76], ["M9", 103.36, 66.96], ["M9", 103.36, 110.16], ["M9", 103.36, 153.36],
    ["M9", 124.96, 23.76], ["M9", 124.96, 66.96], ["M9", 124.96, 110.16], ["M9", 124.96, 153.36],
    ["M9", 146.56, 23.76], ["M9", 146.56, 66.96], ["M9", 146.56, 110.16], ["M9", 146.56, 153.36],
    ["M9", 168.16, 23.76], ["M9", 168.16, 66.96], ["M9", 168.16, 110.16], ["M9", 168.16, 153.36],
    ["M9", 189.76, 23.76], ["M9", 189.76, 66.96], ["M9", 189.76, 110.16], ["M9", 189.76, 153.36],
    ["M9", 211.36, 23.76], ["M9", 211.36, 66.96], ["M9", 211.36, 110.16], ["M9", 211.36, 153.36],
    ["M9", 232.96, 23.76], ["M9", 232.96, 66.96], ["M9", 232.96, 110.16], ["M9", 232.96, 153.36],
]
