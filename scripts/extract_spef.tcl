# Parasitics of a layout DEF

source flow/settings.tcl

# Read the kit and the layout
if {![file exists $::env(EXTRACT_DEF)]} {
  puts "extract: FAIL no layout at $::env(EXTRACT_DEF)"
  exit 2
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)
puts "extract: read $::env(EXTRACT_DEF)"

# Give the vias the platform's resistance in ohms, as the sign-off extraction does
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
