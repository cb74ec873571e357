# Reggiano-SIC sign-off, revision B
include = ["signoff/reggiano.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[vars]
eco_dir = "build/eco_b"
start_def = "build/flow/final/reggiano.def"

[files]
synth = "build/flow/1_synth.v"
def = "$eco_dir/reggiano_b.def"
gds = "$eco_dir/reggiano_b.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_b.sdc"]

# Revision B hold uncertainty
# The data transition of 90 ps and the clock transition of 60 ps stand in the revision B constraints,
# because the included limits already set max_slew_ns.
[[timing.clock]]
name = "clk"
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "aclk"
uncertainty_ns = [0.010, 0.027]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/sram/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/sram/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sram/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Revision B is an ECO on revision A's routed layout
# The clock drivers that the ECO resizes are listed under except, because the clock tree
# kind counts a new size as a change. Take the list from build/eco_b/touched_cells.txt when revision A changes.
[frozen]
start = "$start_def"
keep = ["pins", "pin_order", "outline", "logic", "clock_tree"]
except = ["sram_clock_buffer_0", "sram_clock_buffer_11", "sram_clock_buffer_12"]
reason = "revision B adds hold and transition buffers and resizes clock drivers on revision A's layout, which keeps its floorplan, pins, logic and clock tree"
