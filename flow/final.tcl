# Fill and hand-off views

source flow/common.tcl
puts "flow: fill and hand-off views"

read_libraries {slow fast}
read_db $results/7_hold.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Fill the empty sites, then join the new cells to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the supplies of the finished layout
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $results/8_final_$net.rpt
}
puts "flow: supplies connected"

# Write the database, the DEF and the netlist for sign-off
# Write them ahead of extraction, because extraction drops the router's patches.
file mkdir $results/final
write_db $results/final/reggiano.odb
write_def $results/final/reggiano.def
write_verilog -remove_cells $fill_cells $results/final/reggiano.v
puts "flow: wrote $results/final/reggiano.def"
write_stage 8_final

# Extract the routed wires and report timing on them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/8_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/8_final.spef
}
report_corners {slow fast}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_cell_mix
report_checks -path_delay max -group_path_count 100000 -slack_max 0 -format end > $results/8_final_endpoints.rpt
report_checks -path_delay min -group_path_count 100000 -slack_max 0 -format end > $results/8_final_hold.rpt
