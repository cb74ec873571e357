# Netlist of a layout DEF

source flow/settings.tcl

# Read the kit and the layout
if {![file exists $::env(NETLIST_DEF)]} {
  puts "netlist: FAIL no layout at $::env(NETLIST_DEF)"
  exit 2
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(NETLIST_DEF)

# Write the netlist without fill or taps
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT)"
