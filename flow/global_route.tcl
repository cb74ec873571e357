# Global routing

source flow/common.tcl
puts "flow: global routing"

read_libraries {slow fast}
read_db $results/5_cts.odb
set ::clock_tree_built 1
read_constraints
release_scan_enable
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Route on a grid, with the kit's usual capacity cut on every signal layer
# The router stops with an error on any overflow, because -allow_congestion is not given.
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -guide_file $results/6_global_route.guide \
  -congestion_report_file $results/6_global_route_congestion.rpt
estimate_parasitics -global_routing

# Report timing on the global routes before repair
report_corners {slow fast}

# Repair setup and hold on the routed estimate, then route the changes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -recover_power 100 -setup_margin $setup_margin
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
puts "flow: hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
detailed_placement
check_placement -verbose
global_route -end_incremental -guide_file $results/6_global_route.guide \
  -congestion_report_file $results/6_global_route_congestion.rpt
estimate_parasitics -global_routing

# Report timing at both corners and the utilization
report_corners {slow fast}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_cell_mix
report_checks -path_delay max -group_path_count 100000 -slack_max 0 -format end > $results/6_global_route_endpoints.rpt
write_endpoint_slack $results/6_global_route_slack.txt

write_stage 6_global_route
