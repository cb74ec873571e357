# Reggiano-SIC sign-off, revision B
include = ["signoff/reggiano.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# The gate-level run of the longest case (long_wrap, 474,000 cycles) needs about 20 minutes on its own
# netlist of 118,686 cells, the default time-out, when other checks share the host.
patience = 2

[vars]
hold_dir = "build/hold_b"
start_def = "build/eco_b/reggiano_b.def"

[files]
synth = "build/flow/1_synth.v"
def = "$hold_dir/final/reggiano.def"
gds = "$hold_dir/final/reggiano.gds"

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

# Revision B of release 1.3 makes LMS_HOLD from the spare cells of release 1.2's revision B, in metal and vias alone
# The kinds are those of revision A: base_layers holds every cell and fill cell of release 1.2's revision B, and
# clock_tree and logic are left out because the three LMS_HOLD flops become clock sinks and registers.
[frozen]
start = "$start_def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = []
reason = "revision B of release 1.3 connects spare cells of release 1.2's revision B in metal and vias, and keeps every cell, fill cell, pin, the outline and the grid's top layers"
