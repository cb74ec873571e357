# Detailed routing

source flow/common.tcl
puts "flow: detailed routing"

read_libraries slow
read_db $results/6_global_route.odb
set block [ord::get_db_block]

# Route on the guides of the global router
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $results/6_global_route.guide
detailed_route -output_drc $results/7_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 0
puts "flow: detailed routing done with [detailed_route_num_drvs] violations"

write_stage 7_route
