include = ["signoff/reggiano.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[vars]
switch_def = "build/eco_a/final/reggiano.def"
layout_dir = "build/rev_a/final"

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

# Revision A adds spare cells to release 1.1's revision A, the term switch on release 1.0
# The function is that of release 1.1, so every kind applies: no cell of release 1.1 moves or changes, its
# clock tree and logic stay as they were, and the grid's own layers (M8, M9 and the cuts V7 and V8) are unchanged.
# Under except stand the spare cells, whose names all start with spare_: the clock_tree kind lists every
# spare flop as a new cell with a clock pin, though its clock pin is tied, and the logic kind counts it as a
# new register.
[frozen]
start = "$switch_def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_*"]
reason = "revision A adds spare cells, inputs tied and outputs open, to release 1.1's routed layout, which keeps its floorplan, macros, power grid, pins, logic and clock tree"
