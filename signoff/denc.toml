# DENC revision A
include = "signoff/denc.limits.toml"
design = "design.json"

# The two clocks come from one source, lite_clk rising on every other clk edge.
related_clocks = [["clk", "lite_clk"]]

[files]
synth = "build/denc/synth.v"
def = "build/denc/final.def"
gds = "build/denc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/denc_func.sdc"]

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

# The die is fed from above at every M9 strap, every 43.2 um along it.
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
    ["M9", 265.36, 23.76], ["M9", 265.36, 66.96], ["M9", 265.36, 110.16], ["M9", 265.36, 153.36],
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
    ["M9", 254.56, 23.76], ["M9", 254.56, 66.96], ["M9", 254.56, 110.16], ["M9", 254.56, 153.36],
    ["M9", 276.16, 23.76], ["M9", 276.16, 66.96], ["M9", 276.16, 110.16], ["M9", 276.16, 153.36],
]
