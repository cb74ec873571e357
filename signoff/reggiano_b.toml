# Reggiano-SIC sign-off, revision B
include = ["signoff/reggiano.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# The gate-level run of the longest case (long_wrap, 474,000 cycles) needs about 20 minutes on its own
# netlist of about 103,000 cells, the default time-out, when other checks share the host.
patience = 2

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

# Revision B is an ECO on revision A's routed layout, which holds the spare cells
# The placement kind shows that the macros and every cell of revision A stay where they are, and the
# layers kind that the grid's own layers (M8, M9 and the cuts V7 and V8, which carry no signal) are unchanged.
# The power grid on M1 to M7 shares its layers with signal wires, which the ECO reroutes, so no kind covers it.
# Under except stand the clock drivers that the ECO resized and the cells that it moved, as
# build/eco_b/touched_cells.txt lists them: ten clock drivers resized in place, and no cell moved.
# Data cells that are only resized change none of the kinds kept.
# The spares need no entry, because revision A holds them too and the ECO leaves them as they are.
[frozen]
start = "$start_def"
keep = ["pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
except = ["clkbuf_3_0_0_clk", "clkbuf_7_23_0_clk", "clkbuf_leaf_84_clk", "clkbuf_leaf_299_clk", "clkbuf_leaf_388_clk", "clkbuf_leaf_463_clk", "clkbuf_leaf_466_clk", "sram_clock_buffer_0", "sram_clock_buffer_11", "sram_clock_buffer_12"]
reason = "revision B adds hold and transition buffers and resizes clock drivers on revision A's layout, which keeps its floorplan, macros, power grid, pins, logic and clock tree"
