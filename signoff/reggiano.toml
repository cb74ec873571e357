include = ["signoff/reggiano.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[vars]
base_def = "build/base/source/build/flow/final/reggiano.def"
layout_dir = "build/eco_a/final"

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

# Revision A is the term switch, a functional ECO on release 1.0's routed layout
# The placement kind shows that every cell and macro of release 1.0 stays where it was, and the layers
# kind that the grid's own layers (M8, M9 and the cuts V7 and V8) are unchanged. The logic kind does not
# apply, because the ECO changes the function; equiv compares the layout with the synthesis of the new RTL.
# Under except stand the new flops, which are new sinks of the clock tree, as build/eco_a/touched_cells.txt lists them.
[frozen]
start = "$base_def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_axi_registers.term_off*", "g_slice*.u_spectrum.lane_enable*"]
reason = "the term switch adds its registers, gates and buffers to release 1.0's routed layout, which keeps its floorplan, macros, power grid, pins and clock tree"

