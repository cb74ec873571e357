include = ["signoff/reggiano.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# The gate-level run of the longest case (long_wrap, 474,000 cycles) needs about 20 minutes on its own
# netlist of 118,686 cells, the default time-out, when other checks share the host.
patience = 2

[vars]
start_def = "build/rev_a/final/reggiano.def"
layout_dir = "build/hold_a/final"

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

# Revision A of release 1.3 makes LMS_HOLD from the spare cells of release 1.2's revision A, in metal and vias alone
# base_layers shows that every cell and fill cell of release 1.2 stands as it stood, with the same master, and the
# layers kind that the grid's own layers (M8, M9 and the cuts V7 and V8) are unchanged. clock_tree and logic are
# left out of keep, because the three LMS_HOLD flops become clock sinks and registers: one except list serves
# every kind, so naming them there would take them out of base_layers as well. eco/lms_hold.tcl checks that
# every clock net keeps its sinks and the AXI leaf gains the three flops, and equiv proves the new function.
[frozen]
start = "$start_def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = []
reason = "revision A of release 1.3 connects spare cells of release 1.2 in metal and vias, and keeps every cell, fill cell, pin, the outline and the grid's top layers"
