# Fill and hand-off views

source flow/common.tcl
puts "flow: fill and hand-off views"

# Read the layout with its spares
read_libraries {slow fast}
read_db $results/7_spares.odb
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

# Report the area and the cell mix
report_design_area
report_cell_mix

# Write the database, the DEF and the netlist for sign-off
file mkdir $results/final
write_db $results/final/reggiano.odb
write_def $results/final/reggiano.def
write_verilog -remove_cells $fill_cells $results/final/reggiano.v
puts "flow: wrote $results/final/reggiano.def"
write_stage 8_final
