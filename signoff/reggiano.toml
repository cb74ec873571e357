include = ["signoff/reggiano.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# The gate-level run of the longest case (long_wrap, 474,000 cycles) needs about 20 minutes on its own
# netlist of about 103,000 cells, the default time-out, when other checks share the host.
patience = 2

[vars]
start_def = "build/base/source/build/flow/final/reggiano.def"
layout_dir = "build/flow/final"

[files]
synth = "build/flow/1_synth.v"
def = "$layout_dir/reggiano.def"
gds = "$layout_dir/reggiano.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# Revision A is laid out anew on release 1.0's floorplan, so its interface is held to release 1.0's final layout
# pins, pin_order and outline hold the die, the core and every pin's shape, edge and order, and the layers kind
# shows the grid's own layers (M8, M9 and the cuts V7 and V8, which carry no signal) unchanged. Every cell and the
# wires on M1 to M7 are new, so placement, logic, clock_tree and base_layers do not apply.
[frozen]
start = "$start_def"
keep = ["pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = []
reason = "releases from 2.0 on lay the design out anew on release 1.0's floorplan, and keep its pins, pin order, outline and the grid's top layers"
